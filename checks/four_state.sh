#!/usr/bin/env bash
# Four-state reset and idle simulation in Icarus, on the RTL or on gate-level netlists
#   checks/four_state.sh [--top csb_top|csb_slice]
#   checks/four_state.sh --top csb_slice --netlist build/slice/results/asap7/csb_slice/base/1_2_yosys.v
# Give --netlist once for each file (the top's netlist needs the slice's too). Run from the project's root.
set -u -o pipefail

top=csb_top
netlists=()
out=build/checks/four_state
while [ $# -gt 0 ]; do
    case $1 in
        --top) top=$2; shift 2 ;;
        --netlist) netlists+=("$2"); shift 2 ;;
        --out) out=$2; shift 2 ;;
        *) echo "four_state: unknown argument $1" >&2; exit 2 ;;
    esac
done

fail() {
    echo "four_state: FAIL: $*" >&2
    exit 1
}

case $top in
    csb_top) bench=four_state_top_tb ;;
    csb_slice) bench=four_state_slice_tb ;;
    *) fail "no bench for top $top" ;;
esac

command -v iverilog >/dev/null || fail "iverilog is not on PATH"
command -v vvp >/dev/null || fail "vvp is not on PATH"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_seq=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$kit_seq" ] || fail "missing $kit_seq"
mkdir -p "$out"

# design sources
macros=(models/fakeregfile_128x64.v models/fakeregfile_32x46.v)
for file in "${macros[@]}"; do
    [ -f "$file" ] || fail "missing macro model $file"
done
defines=()
if [ ${#netlists[@]} -eq 0 ]; then
    mode=rtl
    design=designs/$top.json
    [ -f "$design" ] || fail "missing $design"
    mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
        || fail "cannot read the files list of $design"
    [ ${#sources[@]} -gt 0 ] || fail "$design lists no files"
    sources+=("${macros[@]}" "$kit_seq")
    [ "$top" = csb_top ] && defines+=(-DFOUR_STATE_RTL)
else
    mode=netlist
    for file in "${netlists[@]}"; do
        [ -f "$file" ] || fail "missing netlist $file"
    done
    python3 checks/netlist_prep.py --kit-seq "$kit_seq" --out "$out/netlist.v" --wrappers "$out/delayed_cells.v" \
        "${netlists[@]}" || fail "cannot prepare the netlists"
    kit=("$cells"/asap7sc7p5t_*.v "$cells/empty.v")
    sources=("$out/netlist.v" "$out/delayed_cells.v" "${macros[@]}" "${kit[@]}")
fi
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing source $file"
done

# build and run
log=$out/$top.$mode.log
echo "four_state: $top, $mode, ${#sources[@]} files, log $log"
iverilog -g2012 -gsupported-assertions "${defines[@]}" -s "$bench" -o "$out/$top.$mode.vvp" \
    checks/four_state_tb.sv "${sources[@]}" >"$out/$top.$mode.compile.log" 2>&1
status=$?
grep -v -e 'ifnone with an edge-sensitive path' -e 'Timing checks are not supported' \
    -e 'constant selects in always_\* processes' -e 'cannot be synthesized in an always_ff' \
    "$out/$top.$mode.compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog stopped (exit $status); see $out/$top.$mode.compile.log"

timeout 1200 vvp -n "$out/$top.$mode.vvp" >"$log" 2>&1
status=$?
grep -e '^FOUR-STATE' -e 'ERROR' -e 'Error' "$log" | head -60
[ $status -eq 0 ] || fail "vvp ended with exit $status"
grep -q "^FOUR-STATE PASS $top" "$log" || fail "$top has unknown control outputs after reset, or the bench did not finish"
echo "four_state: PASS $top ($mode)"
