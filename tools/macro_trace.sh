#!/usr/bin/env bash
# Memory macro trace of the workload run
#
# tools/macro_trace.sh rtl
# tools/macro_trace.sh netlist NETLIST
# Writes WORK_DIR/macro_trace.vcd and the bench's log WORK_DIR/workload.log.
# SOURCE_ROOT and DESIGN_FILE run the trace on another checkout's sources.
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
MODE=${1:-}
POPPY=${POPPY:-poppy}
THREADS=${THREADS:-2}
TIMEOUT_S=${TIMEOUT_S:-1800}
PERIOD_NS=${PERIOD_NS:-8.68}
WORK_DIR=$(realpath -m "${WORK_DIR:-$ROOT/build/pkda/macro_trace_$MODE}")
KIT=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
SOURCE_ROOT=$(realpath "${SOURCE_ROOT:-$ROOT}")
DESIGN_FILE=$(realpath "${DESIGN_FILE:-$SOURCE_ROOT/design.json}")

fail() {
  echo "macro_trace: ERROR $*"
  exit 2
}

[[ -n ${PDK_ROOT:-} && -d $KIT/sg13g2_sram/verilog ]] || fail "PDK_ROOT does not hold the memory models"
[[ -f $DESIGN_FILE ]] || fail "design file $DESIGN_FILE not found"
command -v "$POPPY" > /dev/null || fail "$POPPY not found"

# List the design files
mkdir -p "$WORK_DIR"
FILES=$WORK_DIR/files.f
DEFINES=()
design_list() {
  python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[2]))[sys.argv[3]]))' \
    "$SOURCE_ROOT" "$DESIGN_FILE" "$1"
}
bench_list() {
  python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[2]))["bench"]["files"]))' \
    "$SOURCE_ROOT" "$DESIGN_FILE"
}
case $MODE in
  rtl)
    design_list files > "$FILES"
    ;;
  netlist)
    NETLIST=$(realpath "${2:-}" 2> /dev/null) || fail "no netlist given"
    [[ -f $NETLIST ]] || fail "netlist ${2:-} not found"
    echo "$NETLIST" > "$FILES"
    DEFINES=(+define+NETLIST)
    ;;
  *)
    fail "usage: $0 rtl|netlist [NETLIST]"
    ;;
esac

# Add the cells' and memories' models, the bench and the trace
{
  echo "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  for macro in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$DESIGN_FILE"); do
    echo "$KIT/sg13g2_sram/verilog/$macro.v"
  done
  bench_list
  echo "$ROOT/tests/power/macro_trace.sv"
} >> "$FILES"
while read -r file; do
  [[ -f $file ]] || fail "$file not found"
done < "$FILES"

# Run the workload with the trace beside the bench
# The bench reads its cases from the checkout, so it runs from there.
TRACE=$WORK_DIR/macro_trace.vcd
LOG=$WORK_DIR/workload.log
rm -f "$TRACE"
echo "macro_trace: $MODE workload at $PERIOD_NS ns, log $LOG"
STATUS=0
START=$(date +%s)
(cd "$SOURCE_ROOT" && timeout "$TIMEOUT_S" nice "$POPPY" sim -f "$FILES" --top pkda_tb --top macro_trace --seed 1 \
  -nospecify --threads "$THREADS" "${DEFINES[@]}" +test=workload +period_ns="$PERIOD_NS" +trace="$TRACE") \
  > "$LOG" 2>&1 || STATUS=$?
echo "macro_trace: run took $(( $(date +%s) - START )) s"
grep -E "test workload finished|BENCH" "$LOG" || true
if [[ $STATUS -ne 0 ]] || ! grep -q "^BENCH PASS" "$LOG"; then
  grep -i "error" "$LOG" | head -n 10 || true
  echo "macro_trace: FAIL ($MODE workload, exit $STATUS)"
  exit 1
fi
[[ -s $TRACE ]] || fail "no trace written"
echo "macro_trace: PASS ($MODE, trace $TRACE)"
