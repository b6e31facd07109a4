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
parser.add_argument("--limit", required=True, type=int, help="registers that may lie outside the rule")
args = parser.parse_args()

for path in (args.report, args.table, args.odb):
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

outside = total - covered
for root, count, within in roots:
    print(f"spare_reach: {root:36s} {count:5d} registers, {count - within:4d} outside")
verdict = "PASS" if outside <= args.limit else "FAIL"
print(f"spare_reach: {verdict} {outside} of {total} registers outside the reach rule "
      f"(at most {args.limit}), plan of {args.odb} ({odb_hash})")
sys.exit(0 if verdict == "PASS" else 1)
