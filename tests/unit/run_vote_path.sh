#!/bin/bash
# Vote path unit benches: bank controller, vote unit and both together
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
kit_sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$root"

bank_rtl="rtl/crete_sll_bank_ctrl.sv rtl/crete_sll_sram_2p.sv rtl/crete_sll_clock_gate.sv"
vote_rtl="rtl/crete_sll_vote_unit.sv rtl/crete_sll_vote_lane.sv rtl/crete_sll_crossbar.sv rtl/crete_sll_theta_table.sv rtl/crete_sll_clock_gate.sv"
cell_model="tests/unit/sg13g2_slgcp_1.sv"
own_sram="tests/unit/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"
kit_sram_files="$kit_sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $kit_sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
failures=0

# Build one bench and run it; it passes only on a last line of BENCH PASS
run_bench() {
  local name=$1
  local top=$2
  shift 2
  echo "run_vote_path: building $name"
  if ! verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps --top "$top" \
      -Mdir "$build/$name" -o bench "$@" > "$build/$name.build.log" 2>&1; then
    echo "run_vote_path: $name FAILED to build, see $build/$name.build.log"
    failures=$((failures + 1))
    return
  fi
  echo "run_vote_path: running $name"
  "$build/$name/bench" > "$build/$name.log" 2>&1
  if [ "$(grep -E 'BENCH (PASS|FAIL)' "$build/$name.log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E 'ERROR|Assertion failed' "$build/$name.log"; then
    echo "run_vote_path: $name passed"
  else
    echo "run_vote_path: $name FAILED, see $build/$name.log"
    failures=$((failures + 1))
  fi
}

mkdir -p "$build"

run_bench bank_ctrl bank_ctrl_tb $bank_rtl $cell_model $own_sram tests/unit/bank_ctrl_tb.sv
run_bench bank_ctrl_kit bank_ctrl_tb +define+FUNCTIONAL +define+KIT_SRAM $bank_rtl $cell_model $kit_sram_files tests/unit/bank_ctrl_tb.sv
for lanes in 2 3 4 8; do
  run_bench vote_unit_$lanes vote_unit_tb -GLANES=$lanes $vote_rtl $cell_model tests/unit/vote_unit_tb.sv
done
run_bench vote_path vote_path_tb $vote_rtl rtl/crete_sll_bank_ctrl.sv rtl/crete_sll_sram_2p.sv $cell_model $own_sram tests/unit/vote_path_tb.sv
run_bench vote_path_kit vote_path_tb +define+FUNCTIONAL $vote_rtl rtl/crete_sll_bank_ctrl.sv rtl/crete_sll_sram_2p.sv $cell_model $kit_sram_files tests/unit/vote_path_tb.sv

if [ "$failures" -ne 0 ]; then
  echo "run_vote_path: $failures bench(es) failed"
  exit 1
fi
echo "run_vote_path: all benches passed"
