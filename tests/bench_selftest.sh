#!/bin/bash
# bench_selftest.sh [WORK]: the ingress reset run passes on the RTL and fails on a copy in which the core-side copy
# of the ingress reset leaves reset one clk edge early, with the bench's message on the rise of ing_ready; the
# saturation run passes the STATUS cycle check and fails it with the expected cycle counts shifted up; and the buffer
# order scene passes on the RTL and fails on a copy whose parser starts the later of two waiting blocks first
set -uo pipefail
cd "$(dirname "$0")/.."
export TOP=${TOP:-$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')}
work=${1:-build/$TOP/bench_selftest}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
rm -rf "$work"
mkdir -p "$work/rtl"

# sources in the order of the top's design description, behind the kit's cell and SRAM models
models=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
for macro in 1P_256x48_c2_bm_bist 2P_256x32_c2_bm_bist 1P_256x64_c2_bm_bist 1P_256x32_c2_bm_bist \
  1P_core_behavioral_bm_bist 2P_core_behavioral_bm_bist_ideal; do
  models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_$macro.v")
done
describe() {
  python3 -c "import sys; sys.path.insert(0, 'scripts'); import gate_netlist; design = gate_netlist.design_description(); $1"
}
mapfile -t rtl < <(describe 'print(*design["files"], sep="\n")')
bench_top=$(describe 'print(design["bench"]["top"])')
mapfile -t bench < <(describe 'print(*design["bench"]["files"], sep="\n")')
mapfile -t defines < <(describe 'sys.stdout.write("".join(f"+define+{name}={value}\n" for name, value in design["bench"].get("defines", {}).items()))')
period=$(describe 'print(*(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"))')
if [ ${#rtl[@]} -eq 0 ] || [ -z "$bench_top" ] || [ ${#bench[@]} -eq 0 ] || [ -z "$period" ]; then
  echo "bench_selftest: FAIL no design description of $TOP"
  exit 1
fi
run=("${defines[@]}" +test=ingress_reset +seed=1 +period_ns=$period)
schedule_run=("${defines[@]}" +test=saturation +seed=1 +period_ns=$period)
order_run=("${defines[@]}" +test=buffer_order +seed=1 +period_ns=$period)

# the mutated copy: u_ingress_reset_core alone takes an aligned synchronizer that releases from its second stage
cp rtl/*.sv "$work/rtl/"
sed -e 's/^module reset_sync #(/module reset_sync_early #(/' \
  -e 's/^      \.A0 (third_stage),/      .A0 (second_stage),/' \
  rtl/reset_sync.sv >> "$work/rtl/reset_sync.sv"
sed -i "s/^  reset_sync #(.ALIGNED(1'b1)) u_ingress_reset_core (/  reset_sync_early #(.ALIGNED(1'b1)) u_ingress_reset_core (/" \
  "$work/rtl/vetchling.sv"
if [ "$(grep -c '^      \.A0 (third_stage),' "$work/rtl/reset_sync.sv")" != 1 ] \
  || [ "$(grep -c '^module reset_sync_early #(' "$work/rtl/reset_sync.sv")" != 1 ] \
  || [ "$(grep -c "^  reset_sync_early #(.ALIGNED(1'b1)) u_ingress_reset_core (" "$work/rtl/vetchling.sv")" != 1 ]; then
  echo "bench_selftest: FAIL the mutated copy was not written"
  exit 1
fi
mutated=("${rtl[@]/#rtl\//$work/rtl/}")

# the second mutated copy: the parser's line that marks the other input buffer as waiting tests for any other state,
# so that of two waiting blocks the one that arrived later starts first
mkdir -p "$work/order_rtl"
cp rtl/*.sv "$work/order_rtl/"
order_line='      other_waiting[b] = (buffer_state[1-b] == BUFFER_WAITING) & ~start_taken[1-b];'
if [ "$(grep -cxF "$order_line" rtl/packet_parser.sv)" != 1 ]; then
  echo "bench_selftest: FAIL the parser's waiting-buffer line was not found once"
  exit 1
fi
sed -i 's/^\(      other_waiting\[b\] = (buffer_state\[1-b\] \)==\( BUFFER_WAITING) & ~start_taken\[1-b\];\)$/\1!=\2/' \
  "$work/order_rtl/packet_parser.sv"
if [ "$(grep -cxF "${order_line/==/!=}" "$work/order_rtl/packet_parser.sv")" != 1 ] \
  || [ "$(diff rtl/packet_parser.sv "$work/order_rtl/packet_parser.sv" | grep -c '^[<>]')" != 2 ]; then
  echo "bench_selftest: FAIL the second mutated copy was not written"
  exit 1
fi
reordered=("${rtl[@]/#rtl\//$work/order_rtl/}")

failures=0

tools/gate_sim "$work/good" "$bench_top" "${models[@]}" "${rtl[@]}" "${bench[@]}" "${run[@]}" > "$work/good.log" 2>&1
status=$?
if [ $status -eq 0 ] && [ "$(grep -v '^\s*$' "$work/good.log" | tail -1)" = "BENCH PASS" ]; then
  echo "bench_selftest: the RTL passes test=ingress_reset,seed=1"
  grep "rises of ing_ready" "$work/good.log" | sed 's/^/  /'
else
  echo "bench_selftest: FAIL the RTL ended test=ingress_reset,seed=1 with exit code $status"
  tail -8 "$work/good.log" | sed 's/^/  /'
  failures=$((failures + 1))
fi

tools/gate_sim "$work/early" "$bench_top" "${models[@]}" "${mutated[@]}" "${bench[@]}" "${run[@]}" > "$work/early.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "ing_ready rose on ing_clk edge 11 after the reset release at .* expected edge 12" "$work/early.log"; then
  echo "bench_selftest: the early release fails as it should, with exit code $status"
  grep "ERROR" "$work/early.log" | head -3 | sed 's/^/  /'
else
  echo "bench_selftest: FAIL the early release ended with exit code $status, without the expected message"
  tail -8 "$work/early.log" | sed 's/^/  /'
  failures=$((failures + 1))
fi

# the STATUS cycle check, which must be seen to check blocks both exactly and against the lower bound
tools/gate_sim "$work/schedule" "$bench_top" "${models[@]}" "${rtl[@]}" "${bench[@]}" "${schedule_run[@]}" \
  +cycle_check_offset=0 > "$work/schedule.log" 2>&1
status=$?
if [ $status -eq 0 ] && [ "$(grep -v '^\s*$' "$work/schedule.log" | tail -1)" = "BENCH PASS" ] \
  && grep -q "^STATUS cycle checks: [1-9][0-9]* exact, [1-9][0-9]* against the lower bound" "$work/schedule.log"; then
  echo "bench_selftest: the RTL passes the STATUS cycle check in test=saturation,seed=1"
  grep "STATUS cycle checks" "$work/schedule.log" | sed 's/^/  /'
else
  echo "bench_selftest: FAIL the RTL ended test=saturation,seed=1 with exit code $status, or checked no cycle count"
  tail -8 "$work/schedule.log" | sed 's/^/  /'
  failures=$((failures + 1))
fi

# 1000 cycles is above the margin of every voice block of this run, so both kinds of check must fail
tools/gate_sim "$work/shifted" "$bench_top" "${models[@]}" "${rtl[@]}" "${bench[@]}" "${schedule_run[@]}" \
  +cycle_check_offset=1000 > "$work/shifted.log" 2>&1
status=$?
if [ $status -ne 0 ] \
  && grep -q "STATUS of block [0-9]* reports [0-9]* cycles, the schedule gives exactly [0-9]*" "$work/shifted.log" \
  && grep -q "STATUS of block [0-9]* reports [0-9]* cycles, the schedule gives at least [0-9]*" "$work/shifted.log"; then
  echo "bench_selftest: the shifted cycle counts fail as they should, with exit code $status"
  grep "STATUS of block" "$work/shifted.log" | head -3 | sed 's/^/  /'
else
  echo "bench_selftest: FAIL the shifted cycle counts ended with exit code $status, without both expected messages"
  tail -8 "$work/shifted.log" | sed 's/^/  /'
  failures=$((failures + 1))
fi

# the buffer order scene, which must reach both rounds on the RTL
tools/gate_sim "$work/order" "$bench_top" "${models[@]}" "${rtl[@]}" "${bench[@]}" "${order_run[@]}" > "$work/order.log" 2>&1
status=$?
if [ $status -eq 0 ] && [ "$(grep -v '^\s*$' "$work/order.log" | tail -1)" = "BENCH PASS" ] \
  && [ "$(grep -c "^buffer order round [01]: egress held until" "$work/order.log")" = 2 ]; then
  echo "bench_selftest: the RTL passes test=buffer_order,seed=1"
  grep "^buffer order round" "$work/order.log" | sed 's/^/  /'
else
  echo "bench_selftest: FAIL the RTL ended test=buffer_order,seed=1 with exit code $status, or without both rounds"
  tail -8 "$work/order.log" | sed 's/^/  /'
  failures=$((failures + 1))
fi

tools/gate_sim "$work/reordered" "$bench_top" "${models[@]}" "${reordered[@]}" "${bench[@]}" "${order_run[@]}" \
  > "$work/reordered.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "buffer order round 0: block [0-9]* did not run" "$work/reordered.log"; then
  echo "bench_selftest: the later block started first fails as it should, with exit code $status"
  grep "ERROR" "$work/reordered.log" | head -3 | sed 's/^/  /'
else
  echo "bench_selftest: FAIL the later block started first ended with exit code $status, without the expected message"
  tail -8 "$work/reordered.log" | sed 's/^/  /'
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "bench_selftest: FAIL $failures of 6 cases"
  exit 1
fi
echo "bench_selftest: PASS"
