#!/bin/bash
# Enable mutants

set -euo pipefail

usage="usage: scripts/enable_mutants.sh BENCH [SOURCE] [WORK] [DESIGN] [NUMBER ...]"
bench=$(realpath "${1:?$usage}")
source_dir=$(realpath "${2:-.}")
work=${3:-build/enable_mutants}
design=${4:-design.json}
shift $(( $# < 4 ? $# : 4 ))
mkdir -p "$work"
work=$(realpath "$work")
jobs=${JOBS:-1}
make_jobs=${MAKE_JOBS:-2}
unit_threads=${UNIT_THREADS:-2}
run_seconds=${RUN_SECONDS:-300}

# Check the bench check's command lines and the copy that they built
for file in build.log.cmd compile.log.cmd; do
  test -f "$bench/$file" || { echo "enable_mutants: $bench/$file is missing"; exit 1; }
done
test -d "$source_dir/rtl" || { echo "enable_mutants: $source_dir/rtl is missing"; exit 1; }
test -f "$source_dir/tools/realtime.sh" || { echo "enable_mutants: $source_dir/tools/realtime.sh is missing"; exit 1; }
grep -q "$source_dir/rtl/pkda_interp.sv" "$bench/build.log.cmd" \
  || { echo "enable_mutants: $bench/build.log.cmd does not build $source_dir/rtl"; exit 1; }

# Name the runs in the order of the design file, as the bench check names them
mapfile -t runs < <(python3 -c '
import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(",".join(word.lstrip("+") for word in entry.split()))
' "$design")
[ ${#runs[@]} -gt 0 ] || { echo "enable_mutants: $design names no bench run"; exit 1; }
for run in "${runs[@]}"; do
  test -f "$bench/run.$run.log.cmd" || { echo "enable_mutants: $bench/run.$run.log.cmd is missing"; exit 1; }
done

# Change one copy of rtl/ as the mutant's row says
# Every text must occur exactly once in its file, or the mutant is not drawn.
draw() {
  python3 - "$1" "$2" <<'EOF'
import pathlib, sys

number, rtl = int(sys.argv[1]), pathlib.Path(sys.argv[2])
line = "pkda_delay_line.sv"
interp = "pkda_interp.sv"
bank = "pkda_ram_1p_64x64.sv"
store = "pkda_ram_1p_256x32.sv"
gate_enable = "    .enable(tap_change),\n"
test_enable = "    .test_enable(scan_en),\n"
change_load = "      tap_change <= change_issue;\n"
change_reset = "      tap_change <= 1'b1;\n"
moving = "      moving <= delay_now != target;\n"
issue = "      change_issue <= moving;\n"
read_enable = "    .A_REN(enable & ~write),\n"
mutants = {
    0: ("the copy unchanged", []),
    1: ("coefficient gate shut (enable stuck low)",
        [(interp, gate_enable, "    .enable(1'b0),\n")]),
    2: ("coefficient gate open (enable stuck high)",
        [(interp, gate_enable, "    .enable(1'b1),\n")]),
    3: ("coefficient gate's test enable stuck low",
        [(interp, test_enable, "    .test_enable(1'b0),\n")]),
    4: ("coefficient gate's test enable stuck high",
        [(interp, test_enable, "    .test_enable(1'b1),\n")]),
    5: ("tap_change stuck low after reset",
        [(line, change_load, "      tap_change <= 1'b0;\n")]),
    6: ("tap_change stuck high",
        [(line, change_load, "      tap_change <= 1'b1;\n")]),
    7: ("tap_change resets to 0",
        [(line, change_reset, "      tap_change <= 1'b0;\n")]),
    8: ("moving stuck low",
        [(line, moving, "      moving <= 1'b0;\n")]),
    9: ("moving stuck high",
        [(line, moving, "      moving <= 1'b1;\n")]),
    10: ("change_issue stuck low",
         [(line, issue, "      change_issue <= 1'b0;\n")]),
    11: ("change_issue stuck high",
         [(line, issue, "      change_issue <= 1'b1;\n")]),
    12: ("moving from the next delay in place of the present one",
         [(line, moving, "      moving <= delay_next != target;\n")]),
    13: ("tap_change one edge early (loaded from moving)",
         [(line, change_load, "      tap_change <= moving;\n")]),
    14: ("tap_change one edge late (one more register after moving)",
         [(line, "  logic        change_issue;\n", "  logic        change_issue;\n  logic        moving_late;\n"),
          (line, "      change_issue <= 1'b0;\n", "      change_issue <= 1'b0;\n      moving_late <= 1'b0;\n"),
          (line, issue, "      moving_late <= moving;\n      change_issue <= moving_late;\n")]),
    15: ("coefficient gate open only at coarse steps (tap_hold or tap_skip)",
         [(interp, gate_enable, "    .enable(tap_hold | tap_skip),\n")]),
    16: ("tap_change from a change of phase bit 1 only",
         [(line, change_load, "      tap_change <= phase_issue[1] != tap_select[1];\n")]),
    17: ("tap_change from a change of phase bit 0 only",
         [(line, change_load, "      tap_change <= phase_issue[0] != tap_select[0];\n")]),
    18: ("bank A_REN high on idle edges (release 3.0's ~write)",
         [(bank, read_enable, "    .A_REN(~write),\n")]),
    19: ("bank A_REN high at writes too (enable)",
         [(bank, read_enable, "    .A_REN(enable),\n")]),
    20: ("bank A_REN stuck low",
         [(bank, read_enable, "    .A_REN(1'b0),\n")]),
    21: ("harmonic store A_REN high on idle edges (release 3.0's ~write)",
         [(store, read_enable, "    .A_REN(~write),\n")]),
    22: ("harmonic store A_REN high at writes too (enable)",
         [(store, read_enable, "    .A_REN(enable),\n")]),
    23: ("harmonic store A_REN stuck low",
         [(store, read_enable, "    .A_REN(1'b0),\n")]),
}

if number not in mutants:
    sys.exit("enable_mutants: no mutant %d" % number)
what, changes = mutants[number]
places = []
originals = {}
for name, old, new in changes:
    path = rtl / name
    text = path.read_text()
    original = originals.setdefault(name, text)
    if original.count(old) != 1 or text.count(old) != 1:
        sys.exit("enable_mutants: mutant %d: %d matches in %s" % (number, original.count(old), name))
    places.append("%s:%d" % (name, original[:original.index(old)].count("\n") + 1))
    path.write_text(text.replace(old, new))
print("%s\t%s" % (" ".join(dict.fromkeys(places)) or "-", what))
EOF
}

# Record one verdict
result() {
  printf "%s\t%s\t%s\t%s\n" "$1" "$2" "$3" "$4" >> "$work/results.tsv"
  echo "mutant $1: bench $3, unit $4"
}

# Build one mutant, make every bench run and then the unit testbench
run_mutant() {
  local number=$1 folder="$work/$1" place run caught="" bench_verdict unit_verdict status started
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r "$source_dir/rtl" "$folder/rtl"
  if ! place=$(draw "$number" "$folder/rtl" 2> "$folder/draw.log"); then
    result "$number" "-" "not drawn: $(cat "$folder/draw.log")" "not run"
    return 0
  fi
  place=${place%%$'\t'*}
  echo "mutant $number: drawn at $place, building"

  sed -e "s#$source_dir/rtl#$folder/rtl#g" -e "s#--Mdir $bench/obj#--Mdir $folder/obj#" \
    "$bench/build.log.cmd" > "$folder/build.cmd"
  # Compile at -O0, because the bench's long test process takes minutes at -O1
  sed -e "s#cd $bench#cd $folder#" -e "s#-j [0-9]*#-j $make_jobs#" -e "s#OPT_FAST=-O[0-9s]*#OPT_FAST=-O0#" \
    "$bench/compile.log.cmd" > "$folder/compile.cmd"
  if ! bash "$folder/build.cmd" > "$folder/build.log" 2>&1 \
    || ! bash "$folder/compile.cmd" > "$folder/compile.log" 2>&1 \
    || ! test -x "$folder/obj/bench"; then
    result "$number" "$place" "not built" "not run"
    return 0
  fi

  # Make every run, so that the record names each run that catches the mutant
  : > "$folder/first_lines"
  for run in "${runs[@]}"; do
    sed -e "s#$bench/obj/bench#$folder/obj/bench#" "$bench/run.$run.log.cmd" > "$folder/run.$run.cmd"
    grep -q "$folder/obj/bench" "$folder/run.$run.cmd" || { result "$number" "$place" "not run: $run" "not run"; return 0; }
    echo "mutant $number: run $run"
    started=$SECONDS
    status=0
    timeout "$run_seconds" bash "$folder/run.$run.cmd" > "$folder/run.$run.log" 2>&1 || status=$?
    echo "$run $(( SECONDS - started ))" >> "$folder/seconds"
    if [ "$status" = 124 ]; then
      caught+="${caught:+ }$run"
      echo "$run: runs past $run_seconds s" >> "$folder/first_lines"
    elif [ "$status" = 126 ] || [ "$status" = 127 ]; then
      result "$number" "$place" "not run: $run" "not run"
      return 0
    elif [ "$status" != 0 ] || ! grep -q "^BENCH PASS" "$folder/run.$run.log" \
      || grep -q "BENCH FAIL\|%Error\|Assertion failed" "$folder/run.$run.log"; then
      caught+="${caught:+ }$run"
      echo "$run: $(grep -m 1 " FAIL \|%Error\|Assertion failed\|BENCH FAIL" "$folder/run.$run.log" \
        | sed 's/^ *//' || true)" >> "$folder/first_lines"
    fi
  done
  bench_verdict=${caught:+caught: $caught}
  bench_verdict=${bench_verdict:-every run passes}

  # Run the unit testbench of the real-time path on the copy
  echo "mutant $number: unit testbench"
  status=0
  WORK_DIR="$folder/unit" THREADS="$unit_threads" TIMEOUT_S="$run_seconds" \
    bash "$source_dir/tools/realtime.sh" "$folder/rtl" > "$folder/unit.log" 2>&1 || status=$?
  case $status in
    0) unit_verdict="passes" ;;
    1) unit_verdict="caught"
       echo "unit: $(grep -m 1 "MISS\|FAIL" "$folder/unit.log" | sed 's/^ *//' || true)" >> "$folder/first_lines" ;;
    *) unit_verdict="not run: $(grep -m 1 "ERROR" "$folder/unit.log" || echo "exit $status")" ;;
  esac
  if [ "$status" = 2 ] && grep -q "ERROR timed out" "$folder/unit.log"; then
    unit_verdict="caught"
    echo "unit: runs past $run_seconds s" >> "$folder/first_lines"
  fi

  if [ "$number" = 0 ] && { [ -n "$caught" ] || [ "$unit_verdict" != passes ]; }; then
    bench_verdict="unchanged copy fails: $bench_verdict"
  fi
  result "$number" "$place" "$bench_verdict" "$unit_verdict"
}

numbers=("$@")
[ ${#numbers[@]} -gt 0 ] || numbers=($(seq 0 23))
rm -f "$work/results.tsv"
touch "$work/results.tsv"
echo "enable_mutants: ${#numbers[@]} mutants, ${#runs[@]} bench runs and the unit testbench each, $jobs at a time"
for number in "${numbers[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  run_mutant "$number" &
done
wait
sort -n -o "$work/results.tsv" "$work/results.tsv"
echo "enable_mutants: results in $work/results.tsv"
echo "enable_mutants: $(grep -c $'\tcaught' "$work/results.tsv" || true) caught," \
  "$(grep -c $'\tevery run passes\tpasses$' "$work/results.tsv" || true) pass every run"

# Fail on a mutant that was not judged, and on an unchanged copy that fails
if [ "$(wc -l < "$work/results.tsv")" != ${#numbers[@]} ] \
  || grep -q $'\tnot drawn\|\tnot built\|\tnot run\|\tunchanged copy fails' "$work/results.tsv"; then
  echo "enable_mutants: a mutant was not drawn, built or run, or the unchanged copy fails"
  exit 1
fi
