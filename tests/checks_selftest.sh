#!/bin/bash
# checks_selftest.sh [STITCHED] [SYNTHESIZED] [WORK]: scan_shift and reset_xcheck pass on the given netlists and
# fail, each with its own message, on broken copies of them
set -uo pipefail
cd "$(dirname "$0")/.."
export TOP=${TOP:-$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')}
stitched=${1:-build/$TOP/dft/scan_stitch.v}
synthesized=${2:-build/$TOP/synth.v}
work=${3:-build/$TOP/dft/selftest}
mkdir -p "$work"
failures=0

run() {
  local name=$1 expected=$2 message=$3
  shift 3
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ "$expected" = pass ] && [ $status -eq 0 ]; then
    echo "checks_selftest: $name passes"
    grep -E "PASS|simulation [0-9]+ s" "$work/$name.log" | sed 's/^/  /'
  elif [ "$expected" = fail ] && [ $status -ne 0 ] && grep -q -F -- "$message" "$work/$name.log"; then
    echo "checks_selftest: $name fails as it should, with exit code $status"
    grep -E "^(break_netlist|scan_shift|reset_xcheck): .*(FAIL|without|tied|moved|held)" "$work/$name.log" | head -6 | sed 's/^/  /'
  else
    echo "checks_selftest: FAIL $name ended with exit code $status, where it should $expected"
    tail -8 "$work/$name.log" | sed 's/^/  /'
    failures=$((failures + 1))
  fi
}

broken() {
  local name=$1
  shift
  if ! tests/break_netlist "$@" > "$work/$name.break.log" 2>&1; then
    echo "checks_selftest: FAIL could not write $name"
    cat "$work/$name.break.log"
    failures=$((failures + 1))
    return 1
  fi
  cat "$work/$name.break.log"
}

# good netlists
run scan_shift_good pass "" scripts/scan_shift --work "$work/scan_shift_good" "$stitched"
run reset_xcheck_good pass "" scripts/reset_xcheck --work "$work/reset_xcheck_good" "$synthesized"

# broken copies: a cut chain, a flop held in reset, a flop on the other clock, an output from an unreset register
broken cut_chain cut-chain --chain 5 "$stitched" "$work/cut_chain.v" &&
  run scan_shift_cut_chain fail "FAIL chain 5 breaks" \
    scripts/scan_shift --work "$work/scan_shift_cut_chain" "$work/cut_chain.v"
broken chain_in_reset chain-in-reset --chain 9 "$stitched" "$work/chain_in_reset.v" &&
  run scan_shift_chain_in_reset fail "FAIL chain 9:" \
    scripts/scan_shift --work "$work/scan_shift_chain_in_reset" "$work/chain_in_reset.v"
broken wrong_clock wrong-clock --chain 15 "$stitched" "$work/wrong_clock.v" &&
  run scan_shift_wrong_clock fail "FAIL chain 15 should be on ing_clk" \
    scripts/scan_shift --work "$work/scan_shift_wrong_clock" "$work/wrong_clock.v"
broken unreset_output unreset-output --port egr_valid "$synthesized" "$work/unreset_output.v" &&
  run reset_xcheck_unreset_output fail "egr_valid=x" \
    scripts/reset_xcheck --work "$work/reset_xcheck_unreset_output" "$work/unreset_output.v"

rm -f "$work"/*.v
if [ $failures -ne 0 ]; then
  echo "checks_selftest: FAIL $failures of 6 cases"
  exit 1
fi
echo "checks_selftest: PASS the good netlists pass and all four broken copies fail"
