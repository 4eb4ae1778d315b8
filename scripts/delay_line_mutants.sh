#!/bin/bash
# Delay line mutants

set -euo pipefail

usage="usage: scripts/delay_line_mutants.sh BENCH [SOURCE] [WORK] [DESIGN] [NUMBER ...]"
bench=$(realpath "${1:?$usage}")
source_dir=$(realpath "${2:-.}")
work=${3:-build/delay_line_mutants}
design=${4:-design.json}
shift $(( $# < 4 ? $# : 4 ))
mkdir -p "$work"
work=$(realpath "$work")
jobs=${JOBS:-1}
make_jobs=${MAKE_JOBS:-2}
run_seconds=${RUN_SECONDS:-300}

# Check the bench check's command lines and the copy that they built
for file in build.log.cmd compile.log.cmd; do
  test -f "$bench/$file" || { echo "delay_line_mutants: $bench/$file is missing"; exit 1; }
done
test -d "$source_dir/rtl" || { echo "delay_line_mutants: $source_dir/rtl is missing"; exit 1; }
grep -q "$source_dir/rtl/pkda_delay_line.sv" "$bench/build.log.cmd" \
  || { echo "delay_line_mutants: $bench/build.log.cmd does not build $source_dir/rtl"; exit 1; }

# Name the runs in the order of the design file, as the bench check names them
mapfile -t runs < <(python3 -c '
import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(",".join(word.lstrip("+") for word in entry.split()))
' "$design")
[ ${#runs[@]} -gt 0 ] || { echo "delay_line_mutants: $design names no bench run"; exit 1; }
for run in "${runs[@]}"; do
  test -f "$bench/run.$run.log.cmd" || { echo "delay_line_mutants: $bench/run.$run.log.cmd is missing"; exit 1; }
done

# Change one copy of rtl/ as the mutant's row says
# Every text must occur exactly once in its file, or the mutant is not drawn.
draw() {
  python3 - "$1" "$2" <<'EOF'
import pathlib, sys

number, rtl = int(sys.argv[1]), pathlib.Path(sys.argv[2])
line = "pkda_delay_line.sv"
interp = "pkda_interp.sv"
wrapper = "pkda_ram_2p_256x32.sv"
read_rule = "  assign read_next = !newest_staged && newest[8:1] != read_addr;\n"
carry_load = "    end else if (load_read) begin\n      carry <= word_odd;\n"
staging = ("    end else if (!sample_count[0]) begin\n"
           "      stage_even <= pu_sample;\n"
           "      stage_held <= stage_even;\n"
           "    end\n")
mutants = {
    0: ("the copy unchanged", []),
    1: ("tap 0 from the wrong half of the read register (odd and even swapped)",
        [(line, "    end else if (odd_now) begin\n", "    end else if (!odd_now) begin\n")]),
    2: ("tap 1 from the odd half at a falling step with x[m] odd, in place of the even half",
        [(line, "      tap_second = word_even;\n", "      tap_second = word_odd;\n")]),
    3: ("carry never loaded (load enable stuck low)",
        [(line, carry_load, carry_load.replace("(load_read)", "(1'b0)"))]),
    4: ("carry loaded one edge after the read register changes, from the new word",
        [(line, "  logic [13:0] carry;\n", "  logic [13:0] carry;\n  logic        carry_late;\n"),
         (line, "      carry <= '0;\n" + carry_load + "    end\n",
          "      carry <= '0;\n"
          "      carry_late <= 1'b0;\n"
          "    end else begin\n"
          "      carry_late <= load_read;\n"
          "      if (carry_late) begin\n"
          "        carry <= word_odd;\n"
          "      end\n"
          "    end\n")]),
    5: ("carry loaded from the even half of the read register",
        [(line, carry_load, carry_load.replace("carry <= word_odd", "carry <= word_even"))]),
    6: ("no second staging register at c = 0: word k read at its write edge, tap 0 from its even half",
        [(line, "  assign newest_staged = coarse == 8'd0 && !newest[0];\n", "  assign newest_staged = 1'b0;\n")]),
    7: ("read skipped for the first window after a falling step",
        [(line, read_rule, read_rule.replace(" != read_addr;", " != read_addr && !fall;"))]),
    8: ("read of the word before the one needed (address off by one)",
        [(line, "        read_addr <= newest[8:1];\n", "        read_addr <= newest[8:1] - 8'd1;\n")]),
    9: ("one sample in place of two at a falling step (tap_skip stuck low at the tap line)",
        [(interp, "    end else if (tap_skip) begin\n", "    end else if (1'b0) begin\n")]),
    10: ("tap 1 from the tap line in the window of a falling step (tap_pair stuck low)",
         [(interp, "    window[1] = tap_pair ? tap_second : tap_line[1];\n", "    window[1] = tap_line[1];\n")]),
    11: ("rising step does not hold the tap line (tap_hold stuck low)",
         [(interp, "    end else if (tap_hold) begin\n", "    end else if (1'b0) begin\n")]),
    12: ("port A writes at every edge (write_en stuck high)",
         [(line, "  assign write_en = sample_count[0];\n", "  assign write_en = 1'b1;\n")]),
    13: ("port B enabled at every edge (B_MEN and B_REN stuck high)",
         [(wrapper, "    .B_MEN(read_en),\n", "    .B_MEN(1'b1),\n"),
          (wrapper, "    .B_REN(read_en),\n", "    .B_REN(1'b1),\n")]),
    14: ("sample count resets to 1",
         [(line, "      sample_count <= '0;\n", "      sample_count <= 9'd1;\n")]),
    15: ("read address resets to word 0",
         [(line, "      read_addr <= '1;\n", "      read_addr <= '0;\n")]),
    16: ("tap 1 from the even half at a falling step to c = 0 with x[m] even",
         [(line, "      second_odd_issue <= !newest[0] && coarse == 8'd0;\n", "      second_odd_issue <= 1'b0;\n")]),
    17: ("tap 1 from the carry also at a falling step to c = 0 with x[m] even",
         [(line, "      carry_issue <= !newest[0] && coarse != 8'd0;\n", "      carry_issue <= !newest[0];\n")]),
    18: ("carry loaded one edge early, at the read",
         [(line, carry_load, carry_load.replace("(load_read)", "(load_issue)"))]),
    19: ("rising step holds taps 1 to 7 from the tap line, not from the window",
         [(interp, "        tap_line[k] <= window[k];\n", "        tap_line[k] <= tap_line[k];\n")]),
    20: ("taps 3 to 7 shift by one at a falling step",
         [(interp, "        tap_line[k] <= window[k-2];\n", "        tap_line[k] <= window[k-1];\n")]),
    21: ("tap 2 loaded from tap 1 of the window at a falling step",
         [(interp, "      tap_line[2] <= window[0];\n", "      tap_line[2] <= window[1];\n")]),
    22: ("tap line register 1 loaded from tap 1 of the window at a falling step",
         [(interp, "      tap_line[1] <= window[0];\n", "      tap_line[1] <= window[1];\n")]),
    23: ("word read again while the read register holds it (read address compare removed)",
         [(line, read_rule, "  assign read_next = !newest_staged;\n")]),
    24: ("second staging register loaded at every edge",
         [(line, staging,
           "    end else begin\n"
           "      if (!sample_count[0]) begin\n"
           "        stage_even <= pu_sample;\n"
           "      end\n"
           "      stage_held <= stage_even;\n"
           "    end\n")]),
    25: ("falling step flagged at phase 15 in place of phase 0",
         [(line, "      fall <= delay_now > target && delay_now[3:0] == 4'd0;\n",
           "      fall <= delay_now > target && delay_now[3:0] == 4'd15;\n")]),
}

if number not in mutants:
    sys.exit("delay_line_mutants: no mutant %d" % number)
what, changes = mutants[number]
places = []
originals = {}
for name, old, new in changes:
    path = rtl / name
    text = path.read_text()
    original = originals.setdefault(name, text)
    if original.count(old) != 1 or text.count(old) != 1:
        sys.exit("delay_line_mutants: mutant %d: %d matches in %s" % (number, original.count(old), name))
    places.append("%s:%d" % (name, original[:original.index(old)].count("\n") + 1))
    path.write_text(text.replace(old, new))
print("%s\t%s" % (" ".join(dict.fromkeys(places)) or "-", what))
EOF
}

# Record one verdict
result() {
  printf "%s\t%s\t%s\n" "$1" "$2" "$3" >> "$work/results.tsv"
  echo "mutant $1: $3"
}

# Build one mutant and repeat the runs until one fails
run_mutant() {
  local number=$1 folder="$work/$1" place run verdict status started
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r "$source_dir/rtl" "$folder/rtl"
  if ! place=$(draw "$number" "$folder/rtl" 2> "$folder/draw.log"); then
    result "$number" "-" "not drawn: $(cat "$folder/draw.log")"
    return 0
  fi
  echo "mutant $number: drawn at ${place%%$'\t'*}, building"

  sed -e "s#$source_dir/rtl#$folder/rtl#g" -e "s#--Mdir $bench/obj#--Mdir $folder/obj#" \
    "$bench/build.log.cmd" > "$folder/build.cmd"
  # Compile at -O0, because the bench's long test process takes minutes at -O1
  sed -e "s#cd $bench#cd $folder#" -e "s#-j [0-9]*#-j $make_jobs#" -e "s#OPT_FAST=-O[0-9s]*#OPT_FAST=-O0#" \
    "$bench/compile.log.cmd" > "$folder/compile.cmd"
  if ! bash "$folder/build.cmd" > "$folder/build.log" 2>&1 \
    || ! bash "$folder/compile.cmd" > "$folder/compile.log" 2>&1 \
    || ! test -x "$folder/obj/bench"; then
    result "$number" "$place" "not built"
    return 0
  fi

  verdict="survives"
  for run in "${runs[@]}"; do
    sed -e "s#$bench/obj/bench#$folder/obj/bench#" "$bench/run.$run.log.cmd" > "$folder/run.$run.cmd"
    grep -q "$folder/obj/bench" "$folder/run.$run.cmd" || { result "$number" "$place" "not run: $run"; return 0; }
    echo "mutant $number: run $run"
    started=$SECONDS
    status=0
    timeout "$run_seconds" bash "$folder/run.$run.cmd" > "$folder/run.$run.log" 2>&1 || status=$?
    echo "$run $(( SECONDS - started ))" >> "$folder/seconds"
    if [ "$status" = 124 ]; then
      verdict="caught, $run: runs past $run_seconds s"
    elif [ "$status" = 126 ] || [ "$status" = 127 ]; then
      result "$number" "$place" "not run: $run"
      return 0
    elif [ "$status" != 0 ] || ! grep -q "^BENCH PASS" "$folder/run.$run.log" \
      || grep -q "BENCH FAIL\|%Error\|Assertion failed" "$folder/run.$run.log"; then
      verdict="caught, $run: $(grep -m 1 " FAIL \|%Error\|Assertion failed\|BENCH FAIL" "$folder/run.$run.log" \
        | sed 's/^ *//' || true)"
    fi
    [ "$verdict" = survives ] || break
  done
  if [ "$number" = 0 ]; then
    [ "$verdict" = survives ] && verdict="every run passes" || verdict="unchanged copy fails: ${verdict#caught, }"
  fi
  result "$number" "$place" "$verdict"
}

numbers=("$@")
[ ${#numbers[@]} -gt 0 ] || numbers=($(seq 0 25))
rm -f "$work/results.tsv"
touch "$work/results.tsv"
echo "delay_line_mutants: ${#numbers[@]} mutants, ${#runs[@]} runs each, $jobs at a time"
for number in "${numbers[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  run_mutant "$number" &
done
wait
sort -n -o "$work/results.tsv" "$work/results.tsv"
echo "delay_line_mutants: results in $work/results.tsv"
echo "delay_line_mutants: $(grep -c $'\tcaught' "$work/results.tsv" || true) caught," \
  "$(grep -c $'\tsurvives' "$work/results.tsv" || true) survive"

# Fail on a mutant that was not judged, and on an unchanged copy that fails
if [ "$(wc -l < "$work/results.tsv")" != ${#numbers[@]} ] \
  || grep -q $'\tnot drawn\|\tnot built\|\tnot run\|\tunchanged copy fails' "$work/results.tsv"; then
  echo "delay_line_mutants: a mutant was not drawn, built or run, or the unchanged copy fails"
  exit 1
fi
