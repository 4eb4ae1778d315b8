#!/usr/bin/env bash
# Scan shift in the simulator
#
# NETLIST=FILE CHAIN_FILE=FILE WORK_DIR=DIR tools/scan_shift.sh
# scripts/scan_shift.py traces the chains, compares them with the chain list
# and writes the bench's chain lengths. The bench then shifts a pattern through
# every chain from an unknown start.
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
POPPY=${POPPY:-poppy}
PYTHON=${PYTHON_EXE:-python3}
THREADS=${THREADS:-2}
TIMEOUT_S=${TIMEOUT_S:-1800}
export WORK_DIR=${WORK_DIR:-$ROOT/build/pkda/scan_shift}

command -v "$POPPY" > /dev/null || {
  echo "scan_shift: ERROR $POPPY not found"
  exit 2
}

# Trace the chains and write the bench
listed=0
"$PYTHON" "$ROOT/scripts/scan_shift.py" bench || listed=$?
[[ $listed -le 1 ]] || exit 2

# Shift through every chain
LOG=$WORK_DIR/simulation.log
echo "scan_shift: simulating, log $LOG"
status=0
timeout "$TIMEOUT_S" nice "$POPPY" sim -f "$WORK_DIR/files.f" -I"$WORK_DIR" --top scan_shift_tb --seed 7 \
  -nospecify --threads "$THREADS" > "$LOG" 2>&1 || status=$?
if [[ $status -ne 0 ]]; then
  grep -i "error" "$LOG" | head -n 10
  echo "scan_shift: ERROR the simulation ended with exit $status"
  exit 2
fi

# Read the verdict
shifted=0
"$PYTHON" "$ROOT/scripts/scan_shift.py" verdict "$LOG" || shifted=$?
[[ $shifted -le 1 ]] || exit 2
if [[ $listed -ne 0 || $shifted -ne 0 ]]; then
  echo "scan_shift: FAIL"
  exit 1
fi
echo "scan_shift: PASS"
