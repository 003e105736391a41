#!/bin/sh
set -u

database=""
macro_dir=""
out=""
threads=4
wall=600
edit=""
expect=equivalent

fail() {
    echo "equivalence FAIL: $*"
    exit 1
}

while [ $# -gt 0 ]; do
    case $1 in
        --database) database=$2; shift 2 ;;
        --macro-dir) macro_dir=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --wall) wall=$2; shift 2 ;;
        --edit) edit=$2; shift 2 ;;
        --expect) expect=$2; shift 2 ;;
        -*) fail "unknown option $1" ;;
        *) break ;;
    esac
done
tools=$(dirname "$0")
macro=sky130_sram_1kbyte_1rw1r_32x256_8

[ $# -gt 0 ] || fail "no RTL given"
[ -n "$database" ] && [ -n "$macro_dir" ] && [ -n "$out" ] || fail "--database, --macro-dir and --out are required"
for input in "$database" "$macro_dir/$macro.v" "$tools/eqcheck_job.yaml" ${edit:+"$edit"}; do
    [ -e "$input" ] || fail "missing input $input"
done
case $expect in
    equivalent|different) ;;
    *) fail "--expect takes equivalent or different, not $expect" ;;
esac

# eqcheck refuses symbolic links on its paths and inputs in its own folder
mkdir -p "$out" || fail "cannot make $out"
root=$(realpath "$out")
rm -rf "$root/in" "$root/job.yaml" "$root/eqcheck.log" "$root/report.json" "$root/run.log" "$root"/eqcheck.work.*
mkdir "$root/in"
cell_liberty=$(realpath -e "${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib") \
    || fail "no slow cell Liberty under ${PDK_ROOT:-an unset PDK_ROOT}"
start=$(date +%s)

# netlist of the placed database, without power pins
printf 'write_verilog %s\n' "$root/in/placed.v" \
    | laypnr -no_init -no_splash -exit -threads "$threads" -db "$(realpath "$database")" \
        -log "$root/export.log" /dev/stdin > /dev/null \
    || fail "laypnr could not write the netlist of $database (see $root/export.log)"
[ -s "$root/in/placed.v" ] || fail "laypnr wrote no netlist"

# scan outputs off a copy, kept as wires so that the chain ends still load their nets
sed -e '/^    scan_out,$/d' -e 's/^ output \[7:0\] scan_out;$/ wire [7:0] scan_out;/' \
    "$root/in/placed.v" > "$root/in/net.v"
if grep -q 'output .*scan_out' "$root/in/net.v" || grep -q '^ *scan_out[,)]' "$root/in/net.v" \
    || ! grep -q '^ wire \[7:0\] scan_out;$' "$root/in/net.v"; then
    fail "the scan outputs were not taken off the netlist; its port list has another form"
fi

if [ -n "$edit" ]; then
    sed -f "$edit" "$root/in/net.v" > "$root/in/edited.v" || fail "sed could not apply $edit"
    changed=$(diff "$root/in/net.v" "$root/in/edited.v" | grep -c '^>')
    [ "$changed" -eq 1 ] || fail "$edit changed $changed lines of the netlist, not one"
    diff "$root/in/net.v" "$root/in/edited.v" | grep '^[<>]'
    mv "$root/in/edited.v" "$root/in/net.v"
fi

# reference from the RTL, the SRAM a box with the pins of its model
gatesyn ref --top nlc --lib "$cell_liberty" --blackbox "$macro" --remove-port scan_out \
    --findings "$root/in/ref.findings" --threads "$threads" -o "$root/in/ref.v" \
    "$macro_dir/$macro.v" "$@" > "$root/ref.log" 2>&1 \
    || { tail -20 "$root/ref.log"; fail "gatesyn could not write the reference"; }
grep -q "^box $macro$" "$root/in/ref.findings" || fail "the reference has no box $macro"

sed -e "s|@CELL_LIBERTY@|$cell_liberty|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
    "$tools/eqcheck_job.yaml" > "$root/job.yaml"

(cd "$root" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
seconds=$(($(date +%s) - start))
grep -h "Verdict:" "$root/run.log" | sed 's/^.*\[eqcheck\] //'

case $status in
    0) verdict=equivalent; reason="the netlist is equivalent to the RTL" ;;
    1) verdict=different; reason="the netlist differs from the RTL (see $root/eqcheck.log)" ;;
    2) verdict=open; reason="no answer within $wall s or undecided, which is no pass" ;;
    3) verdict=refused; reason="eqcheck refused the netlist" ;;
    4) verdict=refused; reason="eqcheck refused the job, a library or the reference" ;;
    5) verdict=error; reason="eqcheck could not run" ;;
    *) verdict=error; reason="eqcheck ended with the unknown status $status" ;;
esac

grep -h "Found difference for" "$root/eqcheck.log" 2>/dev/null | head -3 | sed 's/^.*\[eqcheck\] //'

if [ "$expect" = different ]; then
    [ "$verdict" = different ] || fail "the changed netlist was not found different: exit $status, $reason, $seconds s"
    echo "equivalence self-test PASS: the changed netlist was found different (exit 1), $seconds s"
    exit 0
fi
[ "$verdict" = equivalent ] || { tail -5 "$root/run.log"; fail "exit $status, $reason, $seconds s"; }
echo "equivalence PASS: $reason (exit 0), $seconds s"
