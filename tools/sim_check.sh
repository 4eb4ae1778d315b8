#!/usr/bin/env bash
# Short checks in the simulator
#
# tools/sim_check.sh xcheck|clock_phase rtl
# tools/sim_check.sh xcheck|clock_phase netlist NETLIST
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BENCH=${1:-}
MODE=${2:-}
POPPY=${POPPY:-poppy}
THREADS=${THREADS:-2}
TIMEOUT_S=${TIMEOUT_S:-1800}
WORK_DIR=${WORK_DIR:-$ROOT/build/pkda/${BENCH}_$MODE}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
DESIGN_FILE=$ROOT/design.json

fail() {
  echo "$BENCH: ERROR $*"
  exit 2
}

case $BENCH in
  xcheck | clock_phase) ;;
  *) fail "usage: $0 xcheck|clock_phase rtl|netlist [NETLIST]" ;;
esac

# List the design files
mkdir -p "$WORK_DIR"
FILES=$WORK_DIR/files.f
DEFINES=()
case $MODE in
  rtl)
    python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[2]))["files"]))' \
      "$ROOT" "$DESIGN_FILE" > "$FILES"
    ;;
  netlist)
    NETLIST=$(realpath "${3:-}" 2> /dev/null) || fail "no netlist given"
    [[ -f $NETLIST ]] || fail "netlist ${3:-} not found"
    echo "$NETLIST" > "$FILES"
    DEFINES=(+define+NETLIST)
    ;;
  *)
    fail "usage: $0 xcheck|clock_phase rtl|netlist [NETLIST]"
    ;;
esac

# Find the divided clocks of the netlist by their clock muxes
if [[ $BENCH == clock_phase && $MODE == netlist ]]; then
  for mux in u_clocks.u_half_mux.u_cell u_clocks.u_q_mux.u_cell; do
    grep -qF "\\$mux " "$NETLIST" || fail "the netlist has no clock mux $mux"
  done
fi

# Add the cells' and memories' models and the bench
{
  echo "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  for macro in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$DESIGN_FILE"); do
    echo "$KIT/sg13g2_sram/verilog/$macro.v"
  done
  echo "$ROOT/tests/$BENCH/${BENCH}_tb.sv"
} >> "$FILES"
while read -r file; do
  [[ -f $file ]] || fail "$file not found"
done < "$FILES"

# Choose the start states
# Every bench runs from an unknown start, which shows what the resets alone
# set. The clock phase bench runs the netlist from two random starts as well,
# so that no start state leaves the divider out of phase. The RTL gets no
# random start, since an internal reset that starts low gives its registers
# no falling edge, so they would keep a random state that the cells'
# level-sensitive reset clears.
STARTS=("four-state")
if [[ $BENCH == clock_phase && $MODE == netlist ]]; then
  STARTS+=("random:11" "random:23")
fi

# Run the bench from each start
for start in "${STARTS[@]}"; do
  LOG=$WORK_DIR/${start/:/_}.log
  OPTIONS=()
  if [[ $start == random:* ]]; then
    OPTIONS=(--two-state="$start" --two-state-module pkda)
  fi
  echo "$BENCH: $MODE from a $start start, log $LOG"
  STATUS=0
  timeout "$TIMEOUT_S" nice "$POPPY" sim -f "$FILES" --top "${BENCH}_tb" --seed 1 -nospecify \
    --threads "$THREADS" "${DEFINES[@]}" "${OPTIONS[@]}" > "$LOG" 2>&1 || STATUS=$?
  grep "^$BENCH:" "$LOG" | tail -n 4 || true
  if [[ $STATUS -ne 0 ]] || ! grep -q "^$BENCH: PASS" "$LOG"; then
    grep -i "error" "$LOG" | head -n 10 || true
    echo "$BENCH: FAIL ($MODE, $start start, exit $STATUS)"
    exit 1
  fi
done
echo "$BENCH: PASS ($MODE)"
