#!/usr/bin/env bash
# Register port unit testbench in the simulator, at both clock grades
#
# tools/regs_unit.sh [RTL_DIR]
# RTL_DIR holds the design's sources, rtl/ of the checkout unless you name a
# copy. The check passes when the bench prints "regs_unit: PASS" and the
# simulator exits 0 at every period of PERIODS, which also needs every
# assertion of the RTL to hold.
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
RTL_DIR=$(realpath "${1:-$ROOT/rtl}" 2> /dev/null)
POPPY=${POPPY:-poppy}
THREADS=${THREADS:-1}
TIMEOUT_S=${TIMEOUT_S:-1800}
WORK_DIR=${WORK_DIR:-$ROOT/build/pkda/regs_unit}
KIT=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
DESIGN_FILE=$ROOT/design.json

fail() {
  echo "regs_unit: ERROR $*"
  exit 2
}

[[ -d $RTL_DIR ]] || fail "RTL folder ${1:-$ROOT/rtl} not found"
[[ -n ${PDK_ROOT:-} && -d $KIT/sg13g2_sram/verilog ]] || fail "PDK_ROOT does not hold the memory models"
command -v "$POPPY" > /dev/null || fail "$POPPY not found"

# Take the 115.2 MHz period from the design description
PERIOD_115=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  "$DESIGN_FILE") || fail "cannot read $DESIGN_FILE"
PERIODS=${PERIODS:-$PERIOD_115 6.944}
[[ -n ${PERIODS// /} ]] || fail "no period to run"

# List the design's sources from the RTL folder, the models and the bench
mkdir -p "$WORK_DIR"
FILES=$WORK_DIR/files.f
python3 -c 'import json, os, sys; print("\n".join(os.path.join(sys.argv[1], os.path.basename(f))
  for f in json.load(open(sys.argv[2]))["files"]))' "$RTL_DIR" "$DESIGN_FILE" > "$FILES" \
  || fail "cannot read $DESIGN_FILE"
{
  echo "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for macro in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$DESIGN_FILE"); do
    echo "$KIT/sg13g2_sram/verilog/$macro.v"
  done
  echo "$ROOT/tests/regs/regs_tb.sv"
} >> "$FILES"
while read -r file; do
  [[ -f $file ]] || fail "$file not found"
done < "$FILES"

# Run the bench at each period from an unknown start
echo "regs_unit: sources from $RTL_DIR, periods $PERIODS ns"
SUMMARY=()
FAILURES=()
for period in $PERIODS; do
  LOG=$WORK_DIR/regs_unit_$period.log
  echo "regs_unit: $period ns, log $LOG"
  START=$SECONDS
  timeout "$TIMEOUT_S" nice "$POPPY" sim -f "$FILES" --top regs_tb --seed 1 --threads "$THREADS" \
    -DFUNCTIONAL "+period_ns=$period" > "$LOG" 2>&1
  STATUS=$?
  grep "^regs_unit:" "$LOG" | grep -vE "^regs_unit: (PASS|FAIL)" || true
  echo "regs_unit: $period ns took $((SECONDS - START)) s"
  if [[ $STATUS -eq 124 ]]; then
    fail "timed out after $TIMEOUT_S s at $period ns"
  fi
  VERDICT=$(grep -E "^regs_unit: (PASS|FAIL)" "$LOG" | tail -n 1)
  if [[ -z $VERDICT ]]; then
    grep -iE "error|assert" "$LOG" | head -n 12 || true
    fail "the bench gave no verdict at $period ns (exit $STATUS, log $LOG)"
  fi
  if [[ $STATUS -ne 0 || $VERDICT != "regs_unit: PASS"* ]]; then
    grep -iE "error|assert" "$LOG" | head -n 12 || true
    if [[ $VERDICT == "regs_unit: FAIL"* ]]; then
      FAILURES+=("${VERDICT#regs_unit: FAIL, } (exit $STATUS)")
    else
      FAILURES+=("the simulator exited $STATUS at $period ns after the bench passed")
    fi
    continue
  fi
  echo "regs_unit: $period ns passed, ${VERDICT#regs_unit: PASS, }"
  SUMMARY+=("$(sed -E 's/^regs_unit: PASS, ([0-9]+) cases at ([0-9.]+) ns.*/\1 cases at \2 ns/' <<< "$VERDICT")")
done

# Give one verdict for both periods
if [[ ${#FAILURES[@]} -gt 0 ]]; then
  printf -v REASON '%s, ' "${FAILURES[@]}"
  echo "regs_unit: FAIL, ${REASON%, }"
  exit 1
fi
printf -v CASES '%s and ' "${SUMMARY[@]}"
echo "regs_unit: PASS, ${CASES% and }"
