#!/usr/bin/env bash
# Analysis chain harness
#
# tests/analysis/run.sh [CASE...]
# Without arguments every tests/cases/analysis_*.txt runs. A case passes when
# every intermediate of the correlator and the analyzer equals the model's.
# tests/cases/bad_analysis_lock.txt holds two wrong values and must fail.
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
THREADS=${THREADS:-2}
WORK_DIR=${WORK_DIR:-$ROOT/build/pkda/analysis}
KIT=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

fail() {
  echo "analysis: ERROR $*"
  exit 2
}

# Find the cases
if [[ $# -gt 0 ]]; then
  CASES=("$@")
else
  CASES=("$ROOT"/tests/cases/analysis_*.txt)
fi
for case in "${CASES[@]}"; do
  [[ -f $case ]] || fail "case $case not found"
done
[[ -n ${PDK_ROOT:-} && -d $KIT/sg13g2_sram/verilog ]] || fail "PDK_ROOT does not hold the memory models"
command -v verilator > /dev/null || fail "verilator not found"

# Build the harness
mkdir -p "$WORK_DIR"
FILES=()
for unit in pkda_pkg pkda_ram_2p_512x16 pkda_ram_1p_64x64 pkda_ram_1p_256x32 pkda_sine_table pkda_snapshot \
  pkda_lag_mac pkda_banks pkda_dft pkda_correlator pkda_cordic pkda_divider pkda_analyzer; do
  FILES+=("$ROOT/rtl/$unit.sv")
done
for model in RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
  FILES+=("$KIT/sg13g2_sram/verilog/$model.v")
done
FILES+=("$ROOT/tests/analysis/analysis_tb.sv")
echo "analysis: building the harness in $WORK_DIR"
rm -rf "$WORK_DIR/obj"
if ! nice verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps -DFUNCTIONAL --Mdir "$WORK_DIR/obj" --top-module analysis_tb -o analysis_tb \
  "${FILES[@]}" > "$WORK_DIR/build.log" 2>&1; then
  grep "%Error" "$WORK_DIR/build.log" | head -n 20
  fail "the build failed, see $WORK_DIR/build.log"
fi

# Run every case
MISSES=()
for case in "${CASES[@]}"; do
  name=$(basename "$case" .txt)
  log=$WORK_DIR/$name.log
  echo "analysis: $name"
  nice "$WORK_DIR/obj/analysis_tb" +case="$(realpath "$case")" 2>&1 | tee "$log" | grep --line-buffered "^analysis:"
  status=${PIPESTATUS[0]}
  if [[ $status -eq 0 ]] && grep -q "^analysis: RESULT PASS" "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (exit $status, log $log)"
    MISSES+=("$name")
  fi
done

# Sum up
if [[ ${#MISSES[@]} -gt 0 ]]; then
  echo "analysis: ${#MISSES[@]} of ${#CASES[@]} cases failed: ${MISSES[*]}"
  exit 1
fi
echo "analysis: all ${#CASES[@]} cases passed"
