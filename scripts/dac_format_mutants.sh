#!/bin/bash
# DAC format mutants
#
# Usage, from the project's root:
#   scripts/dac_format_mutants.sh BENCH [SOURCE] [WORK] [DESIGN] [NUMBER ...]
# BENCH is the bench folder of a sign-off run on the patched design, which
# holds the bench check's command lines (build.log.cmd, compile.log.cmd and
# run.*.log.cmd). SOURCE is the patched copy that the run built (default
# build/pkda/dac_format/source), WORK a folder for the mutants (default
# build/pkda/dac_format/mutants) and DESIGN the design file whose bench runs
# are repeated in order (default eco/design.json). Mutant 0 is the copy
# unchanged, and every run must pass on it. JOBS mutants are built and run at
# a time (default 1), each build with MAKE_JOBS threads (default 2).
set -euo pipefail

bench=$(realpath "${1:?usage: scripts/dac_format_mutants.sh BENCH [SOURCE] [WORK] [DESIGN] [NUMBER ...]}")
source_dir=$(realpath "${2:-build/pkda/dac_format/source}")
work=${3:-build/pkda/dac_format/mutants}
design=${4:-eco/design.json}
shift $(( $# < 4 ? $# : 4 ))
mkdir -p "$work"
work=$(realpath "$work")
jobs=${JOBS:-1}
make_jobs=${MAKE_JOBS:-2}
run_seconds=${RUN_SECONDS:-300}

for file in build.log.cmd compile.log.cmd; do
  test -f "$bench/$file" || { echo "dac_format_mutants: $bench/$file is missing"; exit 1; }
done
test -d "$source_dir/rtl" || { echo "dac_format_mutants: $source_dir/rtl is missing"; exit 1; }

# Name the runs in the order of the design file, as the bench check names them
mapfile -t runs < <(python3 -c '
import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(",".join(word.lstrip("+") for word in entry.split()))
' "$design")
for run in "${runs[@]}"; do
  test -f "$bench/run.$run.log.cmd" || { echo "dac_format_mutants: $bench/run.$run.log.cmd is missing"; exit 1; }
done

# Change one copy of rtl/ as the mutant's table row says
# Every text must occur exactly once in its file, or the mutant is not drawn.
draw() {
  python3 - "$1" "$2" <<'EOF'
import pathlib, sys

number, rtl = int(sys.argv[1]), pathlib.Path(sys.argv[2])
regs_write = "            dac_twos <= access_wdata[3];\n"
gate = "assign dac_data = {dac_word[15] ~^ dac_twos_smp, dac_word[14:0]};"
read = "8'h02: register_value = {12'd0, dac_twos, integrate, frame_enable, steer_enable};"
smp_reset = "      dac_twos_smp <= 1'b0;\n"
smp_load = "      dac_twos_smp <= dac_twos;\n"
smp_block = ("always_ff @(posedge clk_smp or negedge rst_smp_n_sync) begin\n"
             "    if (!rst_smp_n_sync) begin\n"
             "      dac_twos_smp <= 1'b0;\n")
mutants = {
    0: ("the copy unchanged", []),
    1: ("format bit inverted at the gate",
        [("pkda.sv", gate, gate.replace("~^", "^"))]),
    2: ("format bit stuck at 0 at the gate",
        [("pkda.sv", gate, gate.replace("~^ dac_twos_smp", "~^ 1'b0"))]),
    3: ("format bit stuck at 1 at the gate",
        [("pkda.sv", gate, gate.replace("~^ dac_twos_smp", "~^ 1'b1"))]),
    4: ("format on bit 14 in place of bit 15",
        [("pkda.sv", gate, "assign dac_data = {dac_word[15], dac_word[14] ~^ dac_twos_smp, dac_word[13:0]};")]),
    5: ("reset value of dac_twos turned to 1",
        [("pkda_regs.sv", "      dac_twos <= 1'b0;\n", "      dac_twos <= 1'b1;\n")]),
    6: ("dac_twos without reset",
        [("pkda_regs.sv", "      dac_twos <= 1'b0;\n", "")]),
    7: ("dac_twos written at 0x03 in place of 0x02",
        [("pkda_regs.sv", regs_write, ""),
         ("pkda_regs.sv", "            clear_counts <= access_wdata[1];\n",
          "            clear_counts <= access_wdata[1];\n" + regs_write)]),
    8: ("dac_twos written on every write",
        [("pkda_regs.sv", regs_write, ""),
         ("pkda_regs.sv", "      if (access_start && access_write) begin\n",
          "      if (access_start && access_write) begin\n        dac_twos <= access_wdata[3];\n")]),
    9: ("dac_twos written from bit 2",
        [("pkda_regs.sv", regs_write, regs_write.replace("[3]", "[2]"))]),
    10: ("dac_twos set by a write and never cleared",
         [("pkda_regs.sv", regs_write, "            dac_twos <= dac_twos | access_wdata[3];\n")]),
    11: ("dac_twos written from bit 3 of the limited delay value",
         [("pkda_regs.sv", regs_write, "            dac_twos <= wdata_limited[3];\n")]),
    12: ("read-back of dac_twos missing",
         [("pkda_regs.sv", read, "8'h02: register_value = {13'd0, integrate, frame_enable, steer_enable};")]),
    13: ("read-back of dac_twos on bit 4",
         [("pkda_regs.sv", read, "8'h02: register_value = {11'd0, dac_twos, 1'b0, integrate, frame_enable, steer_enable};")]),
    14: ("read-back of dac_twos inverted",
         [("pkda_regs.sv", read, read.replace(" dac_twos,", " ~dac_twos,"))]),
    15: ("format gate before the output register, which resets to 0",
         [("pkda.sv", gate, "assign dac_data = dac_word;"),
          ("pkda.sv", "    .dac_data(dac_word),\n", "    .dac_data(dac_word),\n    .dac_twos(dac_twos_smp),\n"),
          ("pkda_realtime.sv", "  output logic [15:0] dac_data,\n",
           "  output logic [15:0] dac_data,\n  input  logic        dac_twos,\n"),
          ("pkda_realtime.sv", "    .dac_data(dac_data)\n", "    .dac_data(dac_data),\n    .dac_twos(dac_twos)\n"),
          ("pkda_interp.sv", "  output logic [15:0] dac_data\n",
           "  output logic [15:0] dac_data,\n  input  logic        dac_twos\n"),
          ("pkda_interp.sv", "      dac_data <= startup[4] ? transport : '0;\n",
           "      dac_data <= startup[4] ? {transport[15] ~^ dac_twos, transport[14:0]} : {~dac_twos, 15'd0};\n")]),
    16: ("clk_smp register of the format bit bypassed",
         [("pkda.sv", gate, gate.replace("dac_twos_smp", "dac_twos"))]),
    17: ("format bit delayed by one clk_q cycle before the clk_smp register",
         [("pkda.sv", "  logic        dac_twos_smp;\n", "  logic        dac_twos_smp;\n  logic        dac_twos_late;\n"),
          ("pkda.sv", smp_load, "      dac_twos_smp <= dac_twos_late;\n"),
          ("pkda.sv", gate,
           "always_ff @(posedge clk_q or negedge rst_q_n)\n"
           "    if (!rst_q_n) dac_twos_late <= 1'b0;\n"
           "    else dac_twos_late <= dac_twos;\n"
           "  " + gate)]),
    18: ("format held at offset binary while the port side is in reset",
         [("pkda.sv", gate, gate.replace("dac_twos_smp", "(dac_twos_smp & rst_cfg_n_sync)"))]),
    19: ("dac_twos written while the access request stands, in place of the access's first cycle",
         [("pkda_regs.sv", regs_write, ""),
          ("pkda_regs.sv", "      if (access_start && access_write) begin\n",
           "      if (access_request && access_write && access_addr == 8'h02) dac_twos <= access_wdata[3];\n"
           "      if (access_start && access_write) begin\n")]),
    20: ("reset value of dac_twos_smp turned to 1",
         [("pkda.sv", smp_reset, "      dac_twos_smp <= 1'b1;\n")]),
    21: ("dac_twos_smp without reset",
         [("pkda.sv", smp_reset, "")]),
    22: ("dac_twos_smp reset by rst_q_n in place of rst_smp_n_sync",
         [("pkda.sv", smp_block, smp_block.replace("rst_smp_n_sync", "rst_q_n"))]),
    23: ("input of dac_twos_smp inverted",
         [("pkda.sv", smp_load, "      dac_twos_smp <= ~dac_twos;\n")]),
}

if number not in mutants:
    sys.exit("dac_format_mutants: no mutant %d" % number)
what, changes = mutants[number]
places = []
originals = {}
for name, old, new in changes:
    path = rtl / name
    text = path.read_text()
    original = originals.setdefault(name, text)
    if text.count(old) != 1:
        sys.exit("dac_format_mutants: mutant %d: %d matches in %s" % (number, text.count(old), name))
    places.append("%s:%d" % (name, original[:original.index(old)].count("\n") + 1))
    path.write_text(text.replace(old, new))
print("%s\t%s" % (" ".join(dict.fromkeys(places)) or "-", what))
EOF
}

# Build one mutant and repeat the runs until one fails
run_mutant() {
  local number=$1 folder="$work/$1" place run verdict status
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r "$source_dir/rtl" "$folder/rtl"
  if ! place=$(draw "$number" "$folder/rtl"); then
    printf "%s\t-\tnot drawn\n" "$number" >> "$work/results.tsv"
    echo "mutant $number: not drawn"
    return 0
  fi
  echo "mutant $number: $place"

  sed -e "s#$source_dir/rtl#$folder/rtl#g" -e "s#--Mdir $bench/obj#--Mdir $folder/obj#" \
    "$bench/build.log.cmd" > "$folder/build.cmd"
  # Compile at -O0, because the bench's one long test process takes minutes at -O1
  sed -e "s#cd $bench#cd $folder#" -e "s#-j [0-9]*#-j $make_jobs#" -e "s#OPT_FAST=-O[0-9s]*#OPT_FAST=-O0#" \
    "$bench/compile.log.cmd" > "$folder/compile.cmd"
  if ! bash "$folder/build.cmd" > "$folder/build.log" 2>&1 || ! bash "$folder/compile.cmd" > "$folder/compile.log" 2>&1; then
    verdict="does not build"
    printf "%s\t%s\t%s\n" "$number" "$place" "$verdict" >> "$work/results.tsv"
    echo "mutant $number: $verdict"
    return 0
  fi

  verdict="survives"
  for run in "${runs[@]}"; do
    sed -e "s#$bench/obj/bench#$folder/obj/bench#" "$bench/run.$run.log.cmd" > "$folder/run.$run.cmd"
    status=0
    timeout "$run_seconds" bash "$folder/run.$run.cmd" > "$folder/run.$run.log" 2>&1 || status=$?
    if [ "$status" = 124 ]; then
      verdict="caught, $run: hangs"
    elif [ "$status" != 0 ] || ! grep -q "^BENCH PASS" "$folder/run.$run.log" \
      || grep -q "BENCH FAIL\|%Error\|Assertion failed" "$folder/run.$run.log"; then
      verdict="caught, $run: $(grep -m 1 " FAIL \|%Error\|Assertion failed" "$folder/run.$run.log" | sed 's/^ *//' || true)"
    fi
    [ "$verdict" = survives ] || break
  done
  if [ "$number" = 0 ]; then
    [ "$verdict" = survives ] && verdict="every run passes" || verdict="unchanged copy fails: ${verdict#caught, }"
  fi
  printf "%s\t%s\t%s\n" "$number" "$place" "$verdict" >> "$work/results.tsv"
  echo "mutant $number: $verdict"
}

numbers=("$@")
[ ${#numbers[@]} -gt 0 ] || numbers=($(seq 0 23))
rm -f "$work/results.tsv"
for number in "${numbers[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  run_mutant "$number" &
done
wait
sort -n -o "$work/results.tsv" "$work/results.tsv"
echo "dac_format_mutants: results in $work/results.tsv"
if [ "$(wc -l < "$work/results.tsv")" != ${#numbers[@]} ] || grep -q "not drawn\|unchanged copy fails" "$work/results.tsv"; then
  echo "dac_format_mutants: a mutant was not drawn or not judged, or the unchanged copy fails"
  exit 1
fi
