#!/usr/bin/env python3
# ============================================================================
# clock_wires.py
# Clock nets whose wires differ between two routed databases
# ============================================================================
# Reads two tables of flow/clock_wires.tcl (the start of a timing ECO and
# its result) and reports every clock net whose shapes differ, that is new
# or that is gone, and the cells that the ECO changed (added, or of another
# master), which the grade's picture highlights. The count of clock nets
# with other wires is a figure for the run record, whose aim is zero: the
# grade holds every clock net's wires while it routes, but the router
# still reroutes a held net of signal type CLOCK where it must
# (runs/r23_grade_eco.rst). A table that cannot be read fails.

import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--cells", help="file for the names of the changed cells")
args = parser.parse_args()


def read(path):
    nets, cells = {}, {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"clock_wires: FAIL {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "net" and len(fields) == 4:
            nets[fields[1]] = (int(fields[2]), fields[3])
        elif fields[0] == "cell" and len(fields) == 6:
            cells[fields[1]] = tuple(fields[2:])
        else:
            sys.exit(f"clock_wires: FAIL {path} line {number} is not a net or cell row: {line!r}")
    if not nets:
        sys.exit(f"clock_wires: FAIL {path} has no clock net")
    return nets, cells


nets_a, cells_a = read(args.before)
nets_b, cells_b = read(args.after)
differ = sorted(name for name in nets_a.keys() & nets_b.keys() if nets_a[name] != nets_b[name])
gone = sorted(nets_a.keys() - nets_b.keys())
new = sorted(nets_b.keys() - nets_a.keys())
changed = sorted(name for name in cells_b if name not in cells_a or cells_a[name][0] != cells_b[name][0])

lines = [f"clock nets in {args.before}: {len(nets_a)}; in {args.after}: {len(nets_b)}",
         f"clock nets whose wires differ: {len(differ)}"]
lines += [f"  differ {name}: {nets_a[name][0]} shapes before, {nets_b[name][0]} after" for name in differ]
lines += [f"  gone {name}" for name in gone] + [f"  new {name}" for name in new]
lines.append(f"cells added or of another master: {len(changed)}")
lines.append(f"clock_wires: {len(differ)} clock nets with other wires, {len(gone)} gone, {len(new)} new, "
             f"of {len(nets_a)} (aim: none)")
Path(args.report).write_text("\n".join(lines) + "\n")
if args.cells:
    Path(args.cells).write_text("".join(name + "\n" for name in changed))
print(lines[-1])
