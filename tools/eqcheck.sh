#!/bin/sh
set -u

database=""
macro_dir=""
out=""
threads=4
wall=600
edit=""
expect=equivalent
job=""
golden_database=""
netlist=""
golden_netlist=""
scan_mode=0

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
        --job) job=$2; shift 2 ;;
        --golden-database) golden_database=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --golden-netlist) golden_netlist=$2; shift 2 ;;
        --scan-mode) scan_mode=$2; shift 2 ;;
        -*) fail "unknown option $1" ;;
        *) break ;;
    esac
done
tools=$(dirname "$0")
macro=sky130_sram_1kbyte_1rw1r_32x256_8
job=${job:-$tools/eqcheck_job.yaml}

[ $# -gt 0 ] || fail "no RTL given"
[ -n "$database" ] || [ -n "$netlist" ] || fail "--database or --netlist is required"
[ -z "$database" ] || [ -z "$netlist" ] || fail "--database and --netlist exclude each other"
[ -z "$golden_database" ] || [ -z "$golden_netlist" ] || fail "--golden-database and --golden-netlist exclude each other"
[ -n "$macro_dir" ] && [ -n "$out" ] || fail "--macro-dir and --out are required"
for input in ${database:+"$database"} ${netlist:+"$netlist"} "$macro_dir/$macro.v" "$job" ${edit:+"$edit"} \
    ${golden_database:+"$golden_database"} ${golden_netlist:+"$golden_netlist"}; do
    [ -e "$input" ] || fail "missing input $input"
done
case $scan_mode in
    0|1) ;;
    *) fail "--scan-mode takes 0 (functional) or 1 (capture), not $scan_mode" ;;
esac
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

# netlist of a database without power pins, its scan outputs kept as wires so that the chain ends still load their nets
export_netlist() {
    printf 'write_verilog %s\n' "$root/in/$2_written.v" \
        | laypnr -no_init -no_splash -exit -threads "$threads" -db "$(realpath "$1")" \
            -log "$root/export_$2.log" /dev/stdin > /dev/null \
        || fail "laypnr could not write the netlist of $1 (see $root/export_$2.log)"
    [ -s "$root/in/$2_written.v" ] || fail "laypnr wrote no netlist of $1"

    sed -e '/^    scan_out,$/d' -e 's/^ output \[7:0\] scan_out;$/ wire [7:0] scan_out;/' \
        "$root/in/$2_written.v" > "$root/in/$2.v"
    if grep -q 'output .*scan_out' "$root/in/$2.v" || grep -q '^ *scan_out[,)]' "$root/in/$2.v" \
        || ! grep -q '^ wire \[7:0\] scan_out;$' "$root/in/$2.v"; then
        fail "the scan outputs were not taken off the netlist of $1; its port list has another form"
    fi
}

# a netlist that gatesyn wrote, its scan outputs kept as wires in the same way
take_netlist() {
    sed -e 's/, scan_out);$/);/' -e 's/^  output \[7:0\] scan_out;$/  wire [7:0] scan_out;/' "$1" > "$root/in/$2.v" \
        || fail "could not copy $1"
    if grep -q 'output .*scan_out' "$root/in/$2.v" || grep -q ' scan_out[,)]' "$root/in/$2.v" \
        || ! grep -q '^ *wire \[7:0\] scan_out;$' "$root/in/$2.v"; then
        fail "the scan outputs were not taken off the netlist $1; its port list has another form"
    fi
}

if [ -n "$netlist" ]; then
    take_netlist "$netlist" net
else
    export_netlist "$database" net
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

# a netlist as the golden side, which still takes the box of the reference
golden="the RTL"
if [ -n "$golden_database" ]; then
    export_netlist "$golden_database" golden
    golden="the netlist of $golden_database"
elif [ -n "$golden_netlist" ]; then
    take_netlist "$golden_netlist" golden
    golden="the netlist $golden_netlist"
fi

sed -e "s|@CELL_LIBERTY@|$cell_liberty|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" -e "s|@SCAN_MODE@|$scan_mode|" \
    "$job" > "$root/job.yaml"

(cd "$root" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
seconds=$(($(date +%s) - start))
grep -h "Verdict:" "$root/run.log" | sed 's/^.*\[eqcheck\] //'

case $status in
    0) verdict=equivalent; reason="the netlist is equivalent to $golden" ;;
    1) verdict=different; reason="the netlist differs from $golden (see $root/eqcheck.log)" ;;
    2) verdict=open; reason="no answer within $wall s or undecided, which is no pass" ;;
    3) verdict=refused; reason="eqcheck refused the netlist" ;;
    4) verdict=refused; reason="eqcheck refused the job, a library or the reference" ;;
    5) verdict=error; reason="eqcheck could not run" ;;
    *) verdict=error; reason="eqcheck ended with the unknown status $status" ;;
esac

grep -h "Found difference for" "$root/eqcheck.log" 2>/dev/null | head -3 | sed 's/^.*\[eqcheck\] //'

# a difference found beside unpaired copies of clock gates ends as exit 2 with its points in the report
if [ "$expect" = different ] && [ "$status" -eq 2 ] && python3 -c \
    'import json, sys; sys.exit(0 if json.load(open(sys.argv[1]))["diagnosis"]["failing"] else 1)' \
    "$root/report.json" 2> /dev/null; then
    verdict=different
    echo "eqcheck found points that differ but left the verdict open (exit 2)"
fi

if [ "$expect" = different ]; then
    [ "$verdict" = different ] || fail "the changed netlist was not found different: exit $status, $reason, $seconds s"
    echo "equivalence self-test PASS: the changed netlist was found different (exit $status), $seconds s"
    exit 0
fi
[ "$verdict" = equivalent ] || { tail -5 "$root/run.log"; fail "exit $status, $reason, $seconds s"; }
echo "equivalence PASS: $reason (exit 0), $seconds s"
