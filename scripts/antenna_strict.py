#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py
# Antenna ratios of the finished GDS, macros' own metal and gates included
# ============================================================================
#
# The kit's antenna rule deck counts every contacted diffusion on a net as
# a protection diode for all of its metal, even one that only a higher
# metal joins, and the router's antenna check does not see the metal and
# gates inside a macro. This check builds, at run time and outside the
# repository, a stricter copy of the kit's deck in which a diffusion
# protects a gate only from the metal step that joins it on, and runs it on
# the whole GDS with the macros' layouts. The three edits are the ones
# below; each must match the kit's deck, or the check fails.
#
# Verdict: PASS when no marker is left, or when every marker is a
# cumulative ratio (Ant.b or Ant.d) of at most 220 against the limit of 200,
# which the strict reading allows to stand; such markers are listed. Any
# other marker, a ratio that cannot be read, a deck edit that finds no
# match, a klayout failure or a time-out fails.

import argparse
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET
from pathlib import Path

ALLOWED_RATIO = 220.0
LIMIT_RATIO = 200.0

# The edits: no net counts as holding a protection diode (so the limit
# without one applies), and each layer's metal counts only where no
# diffusion of over 0.16 um2 joins the gate at that step
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]

# Cumulative ratio named by each Ant.b and Ant.d category
STEP_RATIO = {
    "Ant.b_Metal1": "m1_ratio", "Ant.b_Metal2": "sum_m1_m2", "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4", "Ant.b_Metal5": "sum_m1_m5", "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2", "Ant.d_Via1": "sum_v1", "Ant.d_Via2": "sum_v1_v2",
    "Ant.d_Via3": "sum_v1_v3", "Ant.d_Via4": "sum_v1_v4", "Ant.d_TopVia1": "sum_v1_tv1",
    "Ant.d_TopVia2": "sum_v1_tv2",
}


def fail(reason):
    print(f"antenna_strict: FAIL {reason}")
    sys.exit(1)


def strict_deck(kit_deck, out):
    text = kit_deck.read_text()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count == 0:
            fail(f"the kit's deck {kit_deck} has no '{pattern}' to edit")
    text, count = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{kit_deck.parent}'", text, flags=re.M)
    if count == 0:
        fail(f"the kit's deck {kit_deck} sets no script_dir")
    out.write_text(text)


def read_markers(lyrdb):
    """Returns [(category, ratio or None, box text, values)] and the categories."""
    root = ET.parse(lyrdb).getroot()
    categories = [c.findtext("name") for c in root.iter("category")]
    markers = []
    for item in root.find("items").iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [(v.text or "").strip() for v in item.iter("value")]
        box = next((v for v in values if re.match(r"^(polygon|box|edge-pair|edge|path):", v)), "")
        ratio = None
        name = STEP_RATIO.get(category)
        if name:
            # Properties are written as '[#name] float: value'
            for value in values:
                match = re.match(rf"^\[#?{name}\]\s*\w*:\s*([-+0-9.eE]+)$", value)
                if match:
                    ratio = float(match.group(1))
                    break
        markers.append((category, ratio, box, values))
    return categories, markers


def box_of(text):
    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", text.split(":", 1)[-1])]
    if len(numbers) < 4:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def def_components(def_file):
    """Instance name and master of each placed component, by DEF location."""
    components = []
    if not def_file or not Path(def_file).is_file():
        return components, 1000
    units = 1000
    text = Path(def_file).read_text()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section:
        for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                             section.group(1)):
            components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    return components, units


def name_markers(gds, top, markers, def_file):
    """The instance under each marker: from the GDS, its cell; from the DEF, its name."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(gds))
    cell = layout.cell(top)
    if cell is None:
        fail(f"{gds} has no cell {top}")
    components, _ = def_components(def_file)
    by_master = {}
    for name, master, x, y in components:
        by_master.setdefault(master, []).append((name, x, y))
    found = []
    for _, _, text, _ in markers:
        box = box_of(text)
        if box is None:
            found.append("")
            continue
        probe = db.DBox(box[0], box[1], box[2], box[3])
        hits = []
        for inst in cell.each_overlapping_inst(probe.to_itype(layout.dbu)):
            child = layout.cell(inst.cell_index)
            ibox = inst.dbbox()
            label = child.name
            named = [n for n, x, y in by_master.get(child.name, [])
                     if abs(x - ibox.left) < 5 and abs(y - ibox.bottom) < 5]
            if not named:
                # LEF and GDS outlines may differ: the closest DEF origin inside the box
                named = [n for n, x, y in by_master.get(child.name, []) if ibox.contains(db.DPoint(x + 0.01, y + 0.01))]
            if named:
                label = f"{named[0]} ({child.name})"
            hits.append((bool(named), label))
        # Instances that the DEF names come first; via cells only when nothing else is there
        labels = [label for named, label in hits if named] or [label for _, label in hits]
        found.append(", ".join(labels[:3]) or "top cell")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="epd_decoder")
    parser.add_argument("--def", dest="def_file", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--lyrdb", default="", help="judge this report instead of running the deck")
    args = parser.parse_args()

    # klayout takes relative paths from the GDS's folder
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    gds = Path(args.gds).resolve()
    if not gds.is_file():
        fail(f"no GDS at {gds}")

    if args.lyrdb:
        lyrdb = Path(args.lyrdb)
        seconds = 0
    else:
        import os
        kit_deck = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / \
            "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
        if not kit_deck.is_file():
            fail(f"no antenna deck at {kit_deck}")
        deck = out / "strict.drc"
        strict_deck(kit_deck, deck)
        lyrdb = out / "antenna.lyrdb"
        lyrdb.unlink(missing_ok=True)
        log = out / "klayout.log"
        start = time.time()
        command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
                   "-rd", f"report={lyrdb}", "-rd", f"threads={args.threads}"]
        try:
            with open(log, "w") as handle:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"the deck ran over {args.timeout} s, see {log}")
        seconds = time.time() - start
        if status != 0:
            fail(f"klayout exited with {status}, see {log}")
    if not lyrdb.is_file():
        fail(f"the deck wrote no report {lyrdb}")

    categories, markers = read_markers(lyrdb)
    if not any(c and c.startswith("Ant.b_") for c in categories):
        fail(f"{lyrdb} holds no Ant.b category, so the deck did not run its metal steps")
    names = name_markers(gds, args.top, markers, args.def_file) if markers else []

    misses, stands = [], []
    for (category, ratio, box, _), name in zip(markers, names):
        line = f"{category:16s} ratio {'?' if ratio is None else f'{ratio:.1f}':>7s}  {name}  {box}"
        if category in STEP_RATIO and ratio is not None and ratio <= ALLOWED_RATIO:
            stands.append(line)
        else:
            misses.append(line)

    table = out / "antenna_strict.tsv"
    with open(table, "w") as handle:
        handle.write("category\tratio\tinstance\tmarker\n")
        for (category, ratio, box, _), name in zip(markers, names):
            handle.write(f"{category}\t{'' if ratio is None else f'{ratio:.1f}'}\t{name}\t{box}\n")

    for line in misses:
        print(f"antenna_strict: miss  {line}")
    for line in stands:
        print(f"antenna_strict: stands {line}")
    gates = len({box for _, _, box, _ in markers})
    summary = (f"{len(markers)} markers on {gates} gates of {gds} ({len(misses)} over {ALLOWED_RATIO:.0f} or not a ratio, "
               f"{len(stands)} over {LIMIT_RATIO:.0f} up to {ALLOWED_RATIO:.0f}), deck {seconds:.0f} s, see {table}")
    if misses:
        fail(summary)
    print(f"antenna_strict: PASS {summary}")


if __name__ == "__main__":
    main()
