#!/usr/bin/env bash
set -uo pipefail

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "ci: step $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: step $name passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: step $name FAILED"
    fi
}

step tools make tools-present
step function signoff run signoff/nlc.toml --only lock,design,bench,coverage,mutants --out build/ci/function
step flow make ci-flow
step equivalence make eqcheck eqcheck-selftest
step early signoff run signoff/nlc.toml --early build/flow/4_place.def --out build/ci/early
step checks make scan-sim scan-sim-selftest xprop-sim xprop-sim-selftest latency-check latency-check-selftest

if [ "$failed" -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
