# Spare flops in the checker's register listing

import json
import re
import sys

listing_path, report_path, spares_path = sys.argv[1:]
SUMMARY = re.compile(r"^(\d+) set, (\d+) unset, and (\d+) unset that a port may show within (\d+) ticks$")


def fail(text):
    print(f"eqcheck: FAIL, {text}")
    sys.exit(1)


# Read the storage cells of the netlist and whether a port shows them
# eqcheck resets lists each cell as "set VALUE NAME", "unset NAME" or
# "shown NAME" under a summary line.
try:
    lines = open(listing_path).read().splitlines()
except OSError:
    fail(f"no register listing {listing_path}")
summary = SUMMARY.match(lines[0]) if lines else None
if not summary:
    fail(f"cannot read the summary of {listing_path}: {lines[0][:120] if lines else 'empty file'}")
cells = {}
for number, line in enumerate(lines[1:], 2):
    words = line.split()
    if (len(words) == 3 and words[0] == "set") or (len(words) == 2 and words[0] in ("unset", "shown")):
        cells[words[-1]] = words[0]
    else:
        fail(f"cannot read {listing_path} line {number}: {line[:120]}")
counts = [sum(1 for kind in cells.values() if kind == wanted) for wanted in ("set", "unset", "shown")]
if counts != [int(summary[1]), int(summary[2]), int(summary[3])] or len(cells) != len(lines) - 1:
    fail(f"{listing_path} lists {counts[0]} set, {counts[1]} unset and {counts[2]} shown cells against its summary")

# Hold the listing to the proof's count of storage cells
try:
    stores = json.load(open(report_path))["counted"]["stores"][1]
except (OSError, ValueError, KeyError, IndexError, TypeError):
    fail(f"{report_path} gives no count of the netlist's storage cells (counted, stores)")
if stores != len(cells):
    fail(f"the proof counted {stores} storage cells in the netlist, the listing {len(cells)}")

# Match the spare flops of the list
flops = []
for line in open(spares_path).read().splitlines()[1:]:
    fields = line.split("\t")
    if len(fields) > 2 and fields[2] == "flop":
        flops.append(fields[0])
missing = [name for name in flops if name not in cells]
shown = [name for name in flops if cells.get(name) == "shown"]
unlisted = sorted(name for name in cells if name.startswith("spare_") and name not in flops)
print(f"eqcheck: {len(cells)} storage cells, {len(cells) - counts[2]} that no port shows within "
      f"{summary[4]} ticks, {len(flops)} listed spare flops")
if missing:
    fail(f"{len(missing)} listed spare flops are no storage cell of the netlist, such as {missing[0]}")
if shown:
    fail(f"a port may show {len(shown)} listed spare flops, such as {shown[0]}")
if unlisted:
    fail(f"{len(unlisted)} spare storage cells are not on the list, such as {unlisted[0]}")
print(f"eqcheck: the {len(flops)} spare storage cells are exactly the listed spare flops, and no port shows them")
