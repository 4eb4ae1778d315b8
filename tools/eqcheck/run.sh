#!/bin/bash
# Equivalence of a netlist with the RTL

set -euo pipefail

netlist=$1
work=$2
here=$(dirname "$0")

# Work in the real folder, with the inputs one folder below
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Cells and memories at the slow corner
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
             RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
  libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
lib_words=()
for lib in "${libs[@]}"; do
  lib_words+=(--lib "$lib")
done

# Compare functional mode alone once the chains are stitched
removed=()
constants=""
if [ "$SCAN" = 1 ]; then
  removed=(--remove-port scan_out)
  constants="scan_en: 0"
fi

# Read the spare list first
# Without a list no register is taken for a spare.
if [ -n "${SPARES:-}" ] && [ ! -f "$SPARES" ]; then
  echo "eqcheck: FAIL, no spare list $SPARES"
  exit 1
fi

# Write the reference
echo "eqcheck: reference from the RTL"
$GATESYN ref --top "$TOP" "${lib_words[@]}" "${removed[@]}" --threads "$THREADS" \
  -o "$work/in/ref.v" --findings "$work/in/ref.found" $RTL_FILES > "$work/ref.log" 2>&1 \
  || { tail -n 20 "$work/ref.log"; exit 1; }

# Copy the netlist and the synthesis stages beside it
echo "eqcheck: netlist $netlist"
python3 "$here/drop_port.py" "$netlist" "$work/in/net.v" "${removed[@]:1}"
cp -r "$STAGES" "$work/in/stages"

# Write the job
quoted=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|${quoted%, }|" -e "s|@CONSTANTS@|$constants|" \
  -e "s|@THREADS@|$THREADS|" "$here/job.yaml" > "$work/job.yaml"

# Check the hints
# The hints of inferred clock gates ask for clock_gates: as_enables, which
# lets a gate stand for an enable. The proof holds with the gates read as
# cells, the stricter reading, so the job keeps that.
hints="$work/in/stages/hints.lec"
if [ ! -f "$hints" ]; then
  echo "eqcheck: FAIL, no hints in $STAGES"
  exit 1
fi
sed -n 's/^# /eqcheck: the hints say: /p' "$hints"

# Prove
echo "eqcheck: proving"
status=0
(cd "$work" && $EQCHECK --config job.yaml > run.log 2>&1) || status=$?
tail -n 5 "$work/run.log"
if [ "$status" -ne 0 ]; then
  echo "eqcheck: FAIL (exit $status), see $work/run.log"
  exit 1
fi

# Check the spares
# The job keeps unread: refuse, since unread: spare wants a resets rule and
# plain controls, which the lockup latches' clocks and the registers without
# a reset fail. The spare flops are held to the spare rules instead and
# looked up in eqcheck's own listing of the netlist's storage cells, where no
# port may show them.
if [ -z "${SPARES:-}" ]; then
  echo "eqcheck: no spare list, no register is taken for a spare"
else
  echo "eqcheck: spares of $SPARES"
  rules=0
  python3 "$here/../../scripts/spares.py" --netlist "$netlist" --spares "$SPARES" > "$work/spares.log" 2>&1 \
    || rules=$?
  sed 's/^/eqcheck: /' "$work/spares.log"
  if [ "$rules" -ne 0 ]; then
    echo "eqcheck: FAIL, the listed spares break their rules, see $work/spares.log"
    exit 1
  fi
  (cd "$work" && $EQCHECK resets --config job.yaml --design 2 > registers.txt 2> registers.log) \
    || { echo "eqcheck: FAIL, eqcheck resets ended with an error, see $work/registers.log"; exit 1; }
  python3 "$here/unseen.py" "$work/registers.txt" "$work/report.json" "$SPARES" || exit 1
fi
echo "eqcheck: PASS"
