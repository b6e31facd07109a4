#!/usr/bin/env python3
# ============================================================================
# skew_table.py
# Skew table of every mode and corner, and its limits
# ============================================================================

import argparse
import hashlib
import sys
import textwrap
from pathlib import Path

SKEW_LIMIT_NS = 0.6
OFFSET_LIMIT_NS = 0.15
INSERTION_LIMIT_NS = 2.7
TREES = ("clk_smp", "clk_link")
MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
JUDGED = (("func", "slow"), ("shift", "slow"))


def fail(reason):
    print(f"skew_table: FAIL {reason}")
    sys.exit(1)


def read_session(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    session = {"sinks": {}, "scheduled": {}}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("corner\t"):
        fail(f"{path}: no corner line")
    session["source"] = lines[0].split("\t")[3:]
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if fields[0] == "sink" and len(fields) == 6:
                session["sinks"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]), fields[5] == "1")
            elif fields[0] == "scheduled" and len(fields) == 4:
                session["scheduled"][fields[3]] = (fields[1], float(fields[2]))
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: unparsed line '{line}'")
    return session


parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True, help="folder of skew_MODE_CORNER.tsv")
parser.add_argument("--schedule", required=True)
parser.add_argument("--table", default="build/reports/skew_table.tsv")
parser.add_argument("--quote", default="build/reports/skew_table.rst")
parser.add_argument("--run", default="", help="run name for the generated document")
args = parser.parse_args()

sessions = {(mode, corner): read_session(Path(args.work) / f"skew_{mode}_{corner}.tsv")
            for mode in MODES for corner in CORNERS}
reasons = {}
for line in Path(args.schedule).read_text().splitlines()[1:]:
    if line.strip():
        pattern, target, reason = line.split("\t")
        reasons[pattern] = reason
scheduled = sessions[JUDGED[0]]["scheduled"]
for key, session in sessions.items():
    if set(session["scheduled"]) != set(scheduled):
        fail(f"{' '.join(key)} measured other scheduled pins than {' '.join(JUDGED[0])}")


# ----------------------------------------------------------------------------
# Trees, means, offsets, skew and insertion
# ----------------------------------------------------------------------------
# In shift every pin runs on clk_scan, and a pin belongs to the tree that
# carries it in func at the same corner. Offsets count from the mean
# register arrival of the pin's own tree.
def tree_of(mode, corner, pin):
    sinks = sessions[("func", corner)]["sinks"]
    if pin not in sinks:
        fail(f"{pin} has a clock in {mode} mode at {corner} but none in func")
    return sinks[pin][0] if mode == "shift" else sessions[(mode, corner)]["sinks"][pin][0]


figures = {}
for (mode, corner), session in sessions.items():
    groups = {}
    for pin, (clock, middle, late, macro) in session["sinks"].items():
        groups.setdefault(tree_of(mode, corner, pin), []).append((pin, clock, middle, late, macro))
    result = {"mean": {}, "skew": {}, "insertion": {}, "offset": {}, "clock": {}}
    for tree, members in groups.items():
        registers = [middle for pin, clock, middle, late, macro in members if not macro]
        free = [middle for pin, clock, middle, late, macro in members if not macro and pin not in scheduled]
        if not registers or not free:
            fail(f"the {tree} tree has no register outside the schedule in {mode} mode at {corner}")
        result["mean"][tree] = sum(registers) / len(registers)
        result["skew"][tree] = (max(free) - min(free), len(free))
        latest = max(members, key=lambda member: member[3])
        result["insertion"][tree] = (latest[3], latest[0])
        result["clock"][tree] = sorted({clock for pin, clock, middle, late, macro in members})
    for pin in scheduled:
        tree = tree_of(mode, corner, pin)
        result["offset"][pin] = session["sinks"][pin][1] - result["mean"][tree]
    figures[(mode, corner)] = result
for key in JUDGED:
    for tree in TREES:
        if tree not in figures[key]["skew"]:
            fail(f"no {tree} register measured in {' '.join(key)}")

# ----------------------------------------------------------------------------
# Limits at the slow corner in both modes
# ----------------------------------------------------------------------------
judged = figures[JUDGED[0]]


def error_of(pin, key):
    return abs(figures[key]["offset"][pin] - scheduled[pin][1])


def worst(values):
    return max(values(key) for key in JUDGED)


misses = []
worst_pin, worst_error = "", 0.0
for pin in scheduled:
    error = worst(lambda key: error_of(pin, key))
    if error >= worst_error:
        worst_pin, worst_error = pin, error
    if error > OFFSET_LIMIT_NS:
        misses.append(pin)
for key in JUDGED:
    for tree in TREES:
        if figures[key]["skew"][tree][0] > SKEW_LIMIT_NS:
            misses.append(f"{tree} skew in {key[0]}")
        if figures[key]["insertion"][tree][0] > INSERTION_LIMIT_NS:
            misses.append(f"{tree} insertion in {key[0]}")

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------
columns = [(mode, corner) for mode in MODES for corner in CORNERS]
header = ["item", "tree", "target_ns"] + [f"{mode}_{corner}_ns" for mode, corner in columns] + \
         [f"{mode}_{corner}_error_ns" for mode, corner in JUDGED] + ["limit_ns", "result"]
rows = []
for pin in sorted(scheduled):
    pattern, target = scheduled[pin]
    error = worst(lambda key: error_of(pin, key))
    rows.append([pin, tree_of("shift", "slow", pin), f"{target:.3f}"] +
                [f"{figures[key]['offset'][pin]:.3f}" for key in columns] +
                [f"{error_of(pin, key):.3f}" for key in JUDGED] +
                [f"{OFFSET_LIMIT_NS}", "PASS" if error <= OFFSET_LIMIT_NS else "FAIL"])
for tree in TREES:
    skew = worst(lambda key: figures[key]["skew"][tree][0])
    rows.append([f"skew outside the schedule", tree, ""] + [f"{figures[key]['skew'][tree][0]:.3f}" for key in columns] +
                [""] * len(JUDGED) + [f"{SKEW_LIMIT_NS}", "PASS" if skew <= SKEW_LIMIT_NS else "FAIL"])
    rows.append([f"mean register arrival", tree, ""] + [f"{figures[key]['mean'][tree]:.3f}" for key in columns] +
                [""] * len(JUDGED) + ["", ""])
    insertion = worst(lambda key: figures[key]["insertion"][tree][0])
    rows.append([f"insertion delay", tree, ""] + [f"{figures[key]['insertion'][tree][0]:.3f}" for key in columns] +
                [""] * len(JUDGED) + [f"{INSERTION_LIMIT_NS}", "PASS" if insertion <= INSERTION_LIMIT_NS else "FAIL"])
table = Path(args.table)
table.parent.mkdir(parents=True, exist_ok=True)
table.write_text("\n".join("\t".join(row) for row in [header] + rows) + "\n")


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
def simple_table(titles, entries):
    widths = [max(len(row[column]) for row in entries + [titles]) for column in range(len(titles))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in entries]
    return lines + [rule]


source = sessions[JUDGED[0]]["source"]
database = Path(source[0])
digest = hashlib.sha256(database.read_bytes()).hexdigest()[:16] if database.is_file() else "unread"
run = f"run {args.run}" if args.run else "an unnamed run"
title = "epd_decoder Skew Table"
kind = " ".join(source[1:])
parasitics = {"extract": "OpenRCX parasitics extracted from it",
              "placement": "placement estimates"}.get(kind, f"the parasitics of {kind.removeprefix('spef ')}")
introduction = (
    f"The table is generated by ``make skew-table`` from the routed database of {run} ({database.name}, "
    f"SHA-256 {digest}) with {parasitics}. Each mode and corner is timed in an openroad session of its own "
    "with the committed SDC, propagated clocks and the SDC's derates. An arrival is taken midway between the "
    "early and the late clock path. The offset of a pin is its arrival less the mean arrival of the registers "
    "of its tree. In shift mode both trees run on clk_scan, and each pin keeps the tree that carries it in "
    "func. The limits of the specification apply at the slow corner in both modes, and the other columns are "
    "given for integration.")
quote = ["..",
         "   " + "=" * 75,
         "   skew_table.rst",
         "   Clock offsets, skew and insertion delay of the routed block",
         "   " + "=" * 75,
         "   Generated by scripts/skew_table.py (make skew-table). Do not edit.",
         "",
         "=" * len(title),
         title,
         "=" * len(title),
         "",
         textwrap.fill(introduction, 79),
         "",
         "1 Scheduled Pins",
         "================",
         "",
         textwrap.fill("The offsets of the scheduled pins (ns) are given in the following table. A row that "
                       "names several pins gives the pin furthest from its target at the slow corner in either mode.", 79),
         ""]
titles = ["Pin", "Target", "Func slow", "Func typ", "Func fast", "Shift slow", "Shift typ", "Shift fast",
          "Pins", "Reason"]
entries = []
for pattern, reason in reasons.items():
    members = [pin for pin, (entry, target) in scheduled.items() if entry == pattern]
    if not members:
        fail(f"schedule entry {pattern} was not measured")
    pin = max(members, key=lambda member: worst(lambda key: error_of(member, key)))
    entries.append([pattern, f"{scheduled[pin][1]:.2f}"] + [f"{figures[key]['offset'][pin]:.3f}" for key in columns] +
                   [str(len(members)), reason])
quote += simple_table(titles, entries)
quote += ["",
          "2 Clock Trees",
          "=============",
          "",
          textwrap.fill("Skew outside the schedule, mean register arrival and insertion delay (ns) of each "
                        "tree are given in the following table. Skew leaves out the macros and the scheduled "
                        "pins, and insertion delay is the latest arrival at any clock pin of the tree, macros "
                        "included. The clock of a tree is clk_smp or clk_link in func and clk_scan in shift.", 79),
          ""]
titles = ["Tree", "Figure", "Func slow", "Func typ", "Func fast", "Shift slow", "Shift typ", "Shift fast",
          "Limit", "Result"]
entries = []
for tree in TREES:
    for figure, values, limit in (
            ("skew outside the schedule", lambda key: figures[key]["skew"][tree][0], SKEW_LIMIT_NS),
            ("mean register arrival", lambda key: figures[key]["mean"][tree], None),
            ("insertion delay", lambda key: figures[key]["insertion"][tree][0], INSERTION_LIMIT_NS)):
        result = "" if limit is None else ("met" if worst(values) <= limit else "missed")
        entries.append([tree, figure] + [f"{values(key):.3f}" for key in columns] +
                       ["" if limit is None else f"{limit}", result])
quote += simple_table(titles, entries)
latest = " ".join(
    f"The latest clock pin at the slow corner in {key[0]} is {figures[key]['insertion']['clk_smp'][1]} on the "
    f"clk_smp tree and {figures[key]['insertion']['clk_link'][1]} on the clk_link tree." for key in JUDGED)
quote += ["",
          textwrap.fill(f"The registers outside the schedule number {judged['skew']['clk_smp'][1]} on the "
                        f"clk_smp tree and {judged['skew']['clk_link'][1]} on the clk_link tree. {latest}", 79)]
Path(args.quote).parent.mkdir(parents=True, exist_ok=True)
Path(args.quote).write_text("\n".join(quote) + "\n")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
skews = ", ".join(f"{tree} {figures[key]['skew'][tree][0]:.3f} in {key[0]}" for tree in TREES for key in JUDGED)
insertions = ", ".join(f"{tree} {figures[key]['insertion'][tree][0]:.3f} in {key[0]}"
                       for tree in TREES for key in JUDGED)
detail = (f"skew outside the schedule {skews} ns (limit {SKEW_LIMIT_NS}), worst scheduled pin {worst_pin} "
          f"{worst_error:.3f} ns off target (limit {OFFSET_LIMIT_NS}), insertion {insertions} ns "
          f"(limit {INSERTION_LIMIT_NS}), slow corner, {database} {' '.join(source[1:])}; "
          f"table in {table}")
if misses:
    fail(f"{len(misses)} misses: {detail}")
print(f"skew_table: PASS {detail}")
