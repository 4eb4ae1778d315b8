#!/usr/bin/env bash
# Real-time path unit testbench in the simulator
#
# tools/realtime.sh [RTL_DIR]
# RTL_DIR holds the design's sources, rtl/ of the checkout unless you name a
# copy. The bench passes when it prints "realtime: PASS" and the simulator
# exits 0, which also needs every assertion of the RTL to hold.
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
RTL_DIR=$(realpath "${1:-$ROOT/rtl}" 2> /dev/null)
POPPY=${POPPY:-poppy}
THREADS=${THREADS:-2}
TIMEOUT_S=${TIMEOUT_S:-1800}
WORK_DIR=${WORK_DIR:-$ROOT/build/pkda/realtime}
KIT=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
DESIGN_FILE=$ROOT/design.json

fail() {
  echo "realtime: ERROR $*"
  exit 2
}

[[ -d $RTL_DIR ]] || fail "RTL folder ${1:-$ROOT/rtl} not found"
[[ -n ${PDK_ROOT:-} && -d $KIT/sg13g2_sram/verilog ]] || fail "PDK_ROOT does not hold the memory models"
command -v "$POPPY" > /dev/null || fail "$POPPY not found"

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
  echo "$ROOT/tests/realtime/realtime_tb.sv"
} >> "$FILES"
while read -r file; do
  [[ -f $file ]] || fail "$file not found"
done < "$FILES"

# Run the bench from an unknown start
LOG=$WORK_DIR/realtime.log
echo "realtime: sources from $RTL_DIR, log $LOG"
START=$SECONDS
timeout "$TIMEOUT_S" nice "$POPPY" sim -f "$FILES" --top realtime_tb --seed 1 --threads "$THREADS" \
  -DFUNCTIONAL > "$LOG" 2>&1
STATUS=$?
grep "^realtime:" "$LOG" | grep -vE "^realtime: (PASS|FAIL)" || true
echo "realtime: simulation took $((SECONDS - START)) s"
if [[ $STATUS -eq 124 ]]; then
  fail "timed out after $TIMEOUT_S s"
fi
VERDICT=$(grep -E "^realtime: (PASS|FAIL)" "$LOG" | tail -n 1)
if [[ -z $VERDICT ]]; then
  grep -iE "error|assert" "$LOG" | head -n 12 || true
  fail "the bench gave no verdict (exit $STATUS, log $LOG)"
fi
if [[ $STATUS -ne 0 || $VERDICT != "realtime: PASS"* ]]; then
  grep -iE "error|assert" "$LOG" | head -n 12 || true
  if [[ $VERDICT == "realtime: FAIL"* ]]; then
    echo "realtime: FAIL, ${VERDICT#realtime: FAIL, } (exit $STATUS, log $LOG)"
  else
    echo "realtime: FAIL, the simulator exited $STATUS after the bench passed (log $LOG)"
  fi
  exit 1
fi
echo "$VERDICT"
