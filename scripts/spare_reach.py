#!/usr/bin/env python3
# ============================================================================
# spare_reach.py
# Registers outside the spare plan's reach rule
# ============================================================================

import argparse
import hashlib
import re
import sys
from pathlib import Path


def fail(reason):
    print(f"spare_reach: FAIL {reason}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="plan.rpt of the spare plan")
parser.add_argument("--table", required=True, help="spare_modules.tsv written with the report")
parser.add_argument("--odb", required=True, help="the database that the plan was made from")
parser.add_argument("--limits", required=True, help="table of the registers of each root that may lie outside")
args = parser.parse_args()

for path in (args.report, args.table, args.odb, args.limits):
    if not Path(path).is_file():
        fail(f"{path} does not exist")

# ----------------------------------------------------------------------------
# Plan of this layout
# ----------------------------------------------------------------------------
odb_hash = hashlib.sha256(Path(args.odb).read_bytes()).hexdigest()[:16]
header = Path(args.table).read_text().splitlines()[:2]
if len(header) < 2 or not header[1].startswith("# "):
    fail(f"{args.table} has no database hash in its second line")
if header[1][2:].split(";")[0].strip() != odb_hash:
    fail(f"{args.table} was planned on database {header[1][2:].split(';')[0].strip()}, "
         f"not on {args.odb} ({odb_hash})")

# ----------------------------------------------------------------------------
# Registers covered, in all and by root
# ----------------------------------------------------------------------------
total_line = re.compile(r"^registers within (\d+) um of a module whose flop is within \1 um of a usable leaf "
                        r"of the register's root: (\d+) of (\d+)$")
root_line = re.compile(r"^  (\S+)\s+registers\s+(\d+)\s+covered\s+(\d+)$")
covered = total = None
roots = []
for line in Path(args.report).read_text().splitlines():
    match = total_line.match(line)
    if match:
        covered, total = int(match.group(2)), int(match.group(3))
    match = root_line.match(line)
    if match:
        roots.append((match.group(1), int(match.group(2)), int(match.group(3))))
if covered is None:
    fail(f"{args.report} gives no count of registers within reach")
if not roots:
    fail(f"{args.report} gives no count by root")
if sum(count for _, count, _ in roots) != total or sum(within for _, _, within in roots) != covered:
    fail(f"{args.report}: the roots' counts do not add up to {covered} of {total}")

# ----------------------------------------------------------------------------
# Each root against its listed figure, and the total against their sum
# ----------------------------------------------------------------------------
limits = {}
for line in Path(args.limits).read_text().splitlines():
    if not line.strip() or line.startswith("#") or line.startswith("root\t"):
        continue
    fields = line.split("\t")
    if len(fields) != 2 or not fields[1].isdigit():
        fail(f"{args.limits}: unparsed line '{line}'")
    limits[fields[0]] = int(fields[1])
if not limits:
    fail(f"{args.limits} lists no root")


def short(root):
    return root.replace("u_clocks.", "").replace(".u_cell", "")


seen = {short(root) for root, _, _ in roots}
for name in sorted(set(limits) - seen):
    fail(f"{args.report} gives no count for the listed root {name}")
misses = []
for root, count, within in roots:
    name = short(root)
    if name not in limits:
        fail(f"{args.report}: root {root} has no listed figure in {args.limits}")
    outside = count - within
    state = "within its listed figure" if outside <= limits[name] else "OVER its listed figure"
    if outside > limits[name]:
        misses.append(f"{name} {outside} (listed {limits[name]})")
    print(f"spare_reach: {name:18s} {count:5d} registers, {outside:4d} outside, listed {limits[name]:4d}: {state}")
outside = total - covered
limit = sum(limits.values())
if outside > limit:
    misses.append(f"all {outside} (listed {limit})")
verdict = "FAIL" if misses else "PASS"
detail = f"; over: {', '.join(misses)}" if misses else ""
print(f"spare_reach: {verdict} {outside} of {total} registers outside the reach rule "
      f"(at most {limit}, and no root over its listed figure{detail}), plan of {args.odb} ({odb_hash})")
sys.exit(0 if verdict == "PASS" else 1)
