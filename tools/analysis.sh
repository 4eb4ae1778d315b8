#!/usr/bin/env bash
# Analysis chain harness in the simulator
#
# tools/analysis.sh [CASE...]
# Without arguments every tests/cases/analysis_*.txt runs. A case passes when
# every intermediate of the correlator and the analyzer equals the model's.
# tests/cases/bad_analysis_lock.txt holds two wrong values and must fail.
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
POPPY=${POPPY:-poppy}
THREADS=${THREADS:-2}
TIMEOUT_S=${TIMEOUT_S:-1800}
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
command -v "$POPPY" > /dev/null || fail "$POPPY not found"

# List the units, the memory and cell models and the harness
mkdir -p "$WORK_DIR"
FILES=$WORK_DIR/files.f
: > "$FILES"
for unit in pkda_pkg pkda_clock_gate pkda_ram_2p_512x16 pkda_ram_1p_64x64 pkda_ram_1p_256x32 pkda_sine_table \
  pkda_snapshot pkda_lag_mac pkda_banks pkda_dft pkda_correlator pkda_cordic pkda_divider pkda_analyzer; do
  echo "$ROOT/rtl/$unit.sv" >> "$FILES"
done
echo "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" >> "$FILES"
echo "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" >> "$FILES"
for model in RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
  echo "$KIT/sg13g2_sram/verilog/$model.v" >> "$FILES"
done
echo "$ROOT/tests/analysis/analysis_tb.sv" >> "$FILES"
while read -r file; do
  [[ -f $file ]] || fail "$file not found"
done < "$FILES"

# Run every case
MISSES=()
for case in "${CASES[@]}"; do
  name=$(basename "$case" .txt)
  log=$WORK_DIR/$name.log
  echo "analysis: case $name, log $log"
  timeout "$TIMEOUT_S" nice "$POPPY" sim -f "$FILES" --top analysis_tb --seed 1 --threads "$THREADS" \
    -DFUNCTIONAL --timescale 1ns/1ps +case="$(realpath "$case")" > "$log" 2>&1
  status=$?
  grep "^analysis:" "$log"
  if [[ $status -eq 0 ]] && grep -q "^analysis: RESULT PASS" "$log"; then
    echo "analysis: case $name passed"
  else
    grep -iE "error|warning" "$log" | grep -v "^analysis:" | head -n 10
    echo "analysis: MISS case $name failed (exit $status, log $log)"
    MISSES+=("$name")
  fi
done

# Sum up
if [[ ${#MISSES[@]} -gt 0 ]]; then
  echo "analysis: FAIL, ${#MISSES[@]} of ${#CASES[@]} cases failed: ${MISSES[*]}"
  exit 1
fi
echo "analysis: PASS, all ${#CASES[@]} cases"
