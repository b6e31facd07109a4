#!/usr/bin/env python3
# ============================================================================
# spare_plan.py
# Places the spare modules on a finished layout's free sites
# ============================================================================

import argparse
import bisect
import hashlib
import itertools
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

# ----------------------------------------------------------------------------
# Module
# ----------------------------------------------------------------------------
# Kind, cell and count of one spare module. Every input is tied low, at
# most eight inputs on each tie cell (the Liberty fanout limit).
MODULE = [
    ("dff",   "sg13g2_sdfrbpq_1",     1),
    ("mux2",  "sg13g2_mux2_1",        1),
    ("a21oi", "sg13g2_a21oi_1",       3),
    ("o21ai", "sg13g2_o21ai_1",       2),
    ("nand2", "sg13g2_nand2_1",       1),
    ("nor2",  "sg13g2_nor2_1",        1),
    ("xor2",  "sg13g2_xor2_1",        1),
    ("inv",   "sg13g2_inv_1",         2),
    ("inv4",  "sg13g2_inv_4",         1),
    ("buf",   "sg13g2_buf_1",         1),
    ("buf4",  "sg13g2_buf_4",         1),
    ("dly",   "sg13g2_dlygate4sd3_1", 1),
    ("diode", "sg13g2_antennanp",     1),
]
TIE_CELL = "sg13g2_tielo"
TIE_LOADS = 8

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# A spare gate 'reach' away from a signal adds up to twice that length of
# wire to it. The wire budget is the setup uncertainty of clk_smp, taken by
# the weakest driver of the set (sg13g2_inv_1 at the slow corner).
WIRE_BUDGET_NS = 0.25
WIRE_R_KOHM_UM = 2.07259e-3
WIRE_C_PF_UM = 1.73072e-4

# The ECO frees a net with a Metal1 or Metal2 wire, or a via, within a
# micron of a new cell (flow/grade_procs.tcl), and keeps clear of nets
# longer than LONG_NET
HALO = 1000
LONG_NET = 250000

# A leaf that a later fix may hang a spare flop on keeps 50 ps below the
# latest register arrival of its clock, so that the flop's load cannot
# raise the latest arrival
LATE_MARGIN_NS = 0.05
MAX_FANOUT = 8


def fail(reason):
    print(f"spare_plan: FAIL {reason}")
    sys.exit(1)


def read_table(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line.strip()]


def liberty_cells(path, attribute):
    values = {}
    cell = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
        match = re.match(rf"\s*{attribute}\s*:\s*([-0-9.eE+]+)", line)
        if match and cell and cell not in values:
            values[cell] = float(match.group(1))
    return values


def drive_resistance(path, cell):
    # Rise delay against load at the smallest input slew, middle of the table
    text = Path(path).read_text()
    start = text.find(f"cell ({cell})")
    if start < 0:
        fail(f"{cell} is not in {path}")
    block = text[start:text.find("cell_fall", start)]
    loads = [float(value) for value in re.search(r'index_2\s*\(\s*"([^"]+)"', block).group(1).split(",")]
    rows = re.search(r"values\s*\(\s*\\?\s*\"([^\"]+)\"", block).group(1)
    delays = [float(value) for value in rows.split(",")]
    return (delays[3] - delays[1]) / (loads[3] - loads[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--skew", required=True)
    parser.add_argument("--schedule", required=True)
    parser.add_argument("--slow-lib", required=True)
    parser.add_argument("--typ-lib", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    dump = Path(args.dump)
    report = []

    def say(text=""):
        report.append(text)
        print(text)

    # ------------------------------------------------------------------------
    # Reach from the wire budget
    # ------------------------------------------------------------------------
    drive = drive_resistance(args.slow_lib, "sg13g2_inv_1")
    # drive * c * L + r * c * L^2 / 2 = budget, L twice the reach
    a = WIRE_R_KOHM_UM * WIRE_C_PF_UM / 2
    b = drive * WIRE_C_PF_UM
    length = (-b + math.sqrt(b * b + 4 * a * WIRE_BUDGET_NS)) / (2 * a)
    reach_um = math.floor(length / 2 / 10) * 10
    reach = reach_um * 1000
    say(f"reach: sg13g2_inv_1 drives {drive:.2f} kohm at the slow corner; {length:.0f} um of wire take "
        f"{WIRE_BUDGET_NS} ns, so the reach is {reach_um} um (Manhattan)")

    # ------------------------------------------------------------------------
    # Finished layout
    # ------------------------------------------------------------------------
    masters = {row["name"]: row for row in read_table(dump / "masters.tsv")}
    rows = read_table(dump / "rows.tsv")
    cells = read_table(dump / "cells.tsv")
    leaves = read_table(dump / "leaves.tsv")
    registers = read_table(dump / "registers.tsv")
    blockages = [row for row in read_table(dump / "blockages.tsv") if row["kind"] == "hard"]
    site = int(rows[0]["site"])
    for row in rows:
        for key in ("x0", "y0", "x1", "y1"):
            row[key] = int(row[key])
        row["sites"] = (row["x1"] - row["x0"]) // site
        row["used"] = np.zeros(row["sites"], dtype=bool)
        row["signal"] = np.zeros(row["sites"], dtype=bool)
        row["clock"] = np.zeros(row["sites"], dtype=bool)

    def mark(array, row, x0, x1, closed):
        # Sites whose span meets [x0, x1]; touching counts where closed
        if closed:
            first = math.ceil((x0 - row["x0"] - site) / site)
            last = math.floor((x1 - row["x0"]) / site)
        else:
            first = math.floor((x0 - row["x0"]) / site)
            last = math.ceil((x1 - row["x0"]) / site) - 1
        first = max(first, 0)
        last = min(last, row["sites"] - 1)
        if first <= last:
            array[first:last + 1] = True

    levels = defaultdict(list)
    for row in rows:
        levels[row["y0"]].append(row)
    level_y0 = sorted(levels)
    height = rows[0]["y1"] - rows[0]["y0"]

    def rows_meeting(y0, y1, closed):
        # Rows are one height, so a row at y meets [y0, y1] where
        # y0 - height <= y <= y1 (closed) or y0 - height < y < y1
        lo = bisect.bisect_left(level_y0, y0 - height) if closed else bisect.bisect_right(level_y0, y0 - height)
        hi = bisect.bisect_right(level_y0, y1) if closed else bisect.bisect_left(level_y0, y1)
        return [row for y in level_y0[lo:hi] for row in levels[y]]

    def span(row, x0, x1, closed):
        # Sites whose span meets [x0, x1]; touching counts where closed
        if closed:
            first = math.ceil((x0 - row["x0"] - site) / site)
            last = math.floor((x1 - row["x0"]) / site)
        else:
            first = math.floor((x0 - row["x0"]) / site)
            last = math.ceil((x1 - row["x0"]) / site) - 1
        return max(first, 0), min(last, row["sites"] - 1)

    marks = defaultdict(list)

    def mark(kind, row, x0, x1, closed):
        first, last = span(row, x0, x1, closed)
        if first <= last:
            marks[(kind, id(row))].append((first, last))

    def apply_marks():
        by_id = {id(row): row for row in rows}
        for (kind, key), spans in marks.items():
            row = by_id[key]
            diff = np.zeros(row["sites"] + 1, dtype=np.int64)
            spans = np.array(spans)
            np.add.at(diff, spans[:, 0], 1)
            np.add.at(diff, spans[:, 1] + 1, -1)
            row[kind] |= np.cumsum(diff[:-1]) > 0
        marks.clear()

    def row_overlap(row, x0, x1):
        return x0 < row["x1"] and x1 > row["x0"]

    for cell in cells:
        x0, y0, x1, y1 = (int(cell[key]) for key in ("x0", "y0", "x1", "y1"))
        for row in rows_meeting(y0, y1, False):
            if row_overlap(row, x0, x1):
                mark("used", row, x0, x1, False)
    for blockage in blockages:
        x0, y0, x1, y1 = (int(blockage[key]) for key in ("x0", "y0", "x1", "y1"))
        for row in rows_meeting(y0, y1, False):
            if row_overlap(row, x0, x1):
                mark("used", row, x0, x1, False)

    # Wire shapes, with a spatial index for the freed-net count. A freed
    # net is routed afresh, and a long one can then break the antenna rule,
    # which the ECO may not mend with a diode (R26: ten freed nets of 315 to
    # 1,190 um did, and one of 297 um when longer nets were kept clear; none
    # shorter). So the wires of nets longer than 250 um, like clock wires,
    # keep every new cell a micron away.
    extent = {}
    with open(dump / "shapes.tsv") as handle:
        handle.readline()
        for line in handle:
            net, clock, layer, x0, y0, x1, y1 = line.rstrip("\n").split("\t")
            x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
            box = extent.get(net)
            if box is None:
                extent[net] = [x0, y0, x1, y1]
            else:
                box[0], box[1] = min(box[0], x0), min(box[1], y0)
                box[2], box[3] = max(box[2], x1), max(box[3], y1)
    long_nets = {net for net, box in extent.items() if box[2] - box[0] + box[3] - box[1] > LONG_NET}
    bucket = 20000
    index = defaultdict(list)
    shape_count = 0
    with open(dump / "shapes.tsv") as handle:
        handle.readline()
        for line in handle:
            net, clock, layer, x0, y0, x1, y1 = line.rstrip("\n").split("\t")
            x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
            shape_count += 1
            ex0, ey0, ex1, ey1 = x0 - HALO, y0 - HALO, x1 + HALO, y1 + HALO
            hard = clock == "1" or net in long_nets
            for row in rows_meeting(ey0, ey1, True):
                if ex0 <= row["x1"] and ex1 >= row["x0"]:
                    mark("clock" if hard else "signal", row, ex0, ex1, True)
            for bx in range(x0 // bucket, x1 // bucket + 1):
                for by in range(y0 // bucket, y1 // bucket + 1):
                    index[(bx, by)].append((net, x0, y0, x1, y1))
    apply_marks()
    say(f"layout: {len(cells)} cells and macros, {len(rows)} rows of {site / 1000:.2f} um sites, "
        f"{shape_count} wire shapes on Metal1 and Metal2 and vias; {len(long_nets)} of {len(extent)} routed "
        f"nets span more than {LONG_NET // 1000} um and are kept clear like clock nets")

    def nets_near(x0, y0, x1, y1):
        found = set()
        bx0, by0 = (x0 - HALO) // bucket, (y0 - HALO) // bucket
        bx1, by1 = (x1 + HALO) // bucket, (y1 + HALO) // bucket
        for bx in range(bx0, bx1 + 1):
            for by in range(by0, by1 + 1):
                for net, sx0, sy0, sx1, sy1 in index.get((bx, by), ()):
                    if sx0 <= x1 + HALO and sx1 >= x0 - HALO and sy0 <= y1 + HALO and sy1 >= y0 - HALO:
                        found.add(net)
        return found

    free_sites = sum(int((~row["used"]).sum()) for row in rows)
    clear_sites = sum(int((~row["used"] & ~row["signal"] & ~row["clock"]).sum()) for row in rows)
    say(f"free sites: {free_sites}, of which {clear_sites} ({100 * clear_sites / free_sites:.1f}%) lie a micron "
        f"clear of every wire on Metal1 and Metal2 and every via")

    # ------------------------------------------------------------------------
    # Clock leaves that a spare flop may hang on
    # ------------------------------------------------------------------------
    late = {}
    clock_of = {}
    for line in Path(args.skew).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink":
            pin, clock, middle, latest = fields[1], fields[2], float(fields[3]), float(fields[4])
            late[pin.rsplit("/", 1)[0]] = latest
            clock_of[pin.rsplit("/", 1)[0]] = clock
    scheduled = []
    for line in Path(args.schedule).read_text().splitlines()[1:]:
        if line.strip():
            pattern = line.split("\t")[0].rsplit("/", 1)[0]
            scheduled.append(re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$"))

    root_of = {leaf["net"]: leaf["root"] for leaf in leaves}
    register_xy = {}
    register_root = {}
    sinks_of = defaultdict(list)
    for register in registers:
        register["name"] = register["name"].replace("\\", "")
        register_xy[register["name"]] = (int(register["x"]), int(register["y"]))
        register_root[register["name"]] = root_of.get(register["net"], "none")
        sinks_of[register["net"]].append(register["name"])
    latest = defaultdict(float)
    for name, time in late.items():
        latest[clock_of[name]] = max(latest[clock_of[name]], time)

    usable = defaultdict(list)
    refused = defaultdict(int)
    for leaf in leaves:
        sinks = sinks_of[leaf["net"]]
        loads = int(leaf["loads"])
        reason = None
        if leaf["driver"].startswith(("clktap_", "clkskew_")) or int(leaf["macros"]):
            reason = "schedule tap"
        elif any(pattern.match(name) for name in sinks for pattern in scheduled):
            reason = "scheduled register"
        elif loads >= MAX_FANOUT:
            reason = "eight loads"
        elif not sinks or any(name not in late for name in sinks):
            reason = "no arrival"
        elif max(late[name] for name in sinks) > latest[clock_of[sinks[0]]] - LATE_MARGIN_NS:
            reason = "among the latest"
        if reason:
            refused[reason] += 1
            continue
        points = [register_xy[name] for name in sinks] + [(int(leaf["x"]), int(leaf["y"]))]
        usable[leaf["root"]].append((leaf["net"], points, loads, max(late[name] for name in sinks)))
    roots = sorted(set(register_root.values()))
    say(f"clock leaves: {len(leaves)}; usable for a spare flop: {sum(len(v) for v in usable.values())}; refused: "
        + ", ".join(f"{count} {reason}" for reason, count in sorted(refused.items())))
    for root in roots:
        say(f"  {root:40s} registers {sum(1 for r in register_root.values() if r == root):5d}  "
            f"usable leaves {len(usable[root]):4d}")

    # ------------------------------------------------------------------------
    # Module places: greedy cover of the registers under the reach rule
    # ------------------------------------------------------------------------
    names = sorted(register_xy)
    reg_xy = np.array([register_xy[name] for name in names], dtype=np.int64)
    reg_root = [register_root[name] for name in names]
    core_x0 = min(row["x0"] for row in rows)
    core_x1 = max(row["x1"] for row in rows)
    core_y0 = min(row["y0"] for row in rows)
    core_y1 = max(row["y1"] for row in rows)
    # A module stands where its flop fits on sites clear of every wire: the
    # places are the clear runs of the rows, cut to the flop's width
    flop_master = [master for kind, master, count in MODULE if kind == "dff"][0]
    flop_sites = int(masters[flop_master]["width"]) // site
    slots = []
    for row in rows:
        free = ~(row["used"] | row["clock"])
        position = 0
        for value, group in itertools.groupby(free):
            length = len(list(group))
            if value:
                for first in range(position, position + length - flop_sites + 1, flop_sites):
                    slots.append((row, first, int(row["signal"][first:first + flop_sites].sum())))
            position += length
    grid = np.array([(row["x0"] + (first + flop_sites / 2) * site, (row["y0"] + row["y1"]) // 2)
                     for row, first, marked in slots], dtype=np.int64)
    slot_marked = np.array([marked for row, first, marked in slots])
    say(f"places for a module: {len(slots)} runs of {flop_sites} free sites (the flop's width) clear of clock "
        f"wires, {int((slot_marked == 0).sum())} of them clear of every wire")
    leaf_distance = {}
    for root in roots:
        if usable[root]:
            points = np.array([point for leaf in usable[root] for point in leaf[1]], dtype=np.int64)
            distance = np.full(len(grid), np.iinfo(np.int64).max)
            for start in range(0, len(points), 256):
                chunk = points[start:start + 256]
                d = (np.abs(grid[:, None, 0] - chunk[None, :, 0]) + np.abs(grid[:, None, 1] - chunk[None, :, 1]))
                distance = np.minimum(distance, d.min(axis=1))
            leaf_distance[root] = distance
        else:
            leaf_distance[root] = np.full(len(grid), np.iinfo(np.int64).max)
    root_index = {root: index for index, root in enumerate(roots)}
    reg_root_index = np.array([root_index[root] for root in reg_root])
    leaf_ok = np.stack([leaf_distance[root] <= reach for root in roots])  # roots x grid

    # Each register's cover: the grid places within reach of it and of a
    # usable leaf of its root
    reg_grids = []
    counts = np.zeros(len(grid), dtype=np.int64)
    for position in range(len(names)):
        x, y = reg_xy[position]
        d = np.abs(grid[:, 0] - x) + np.abs(grid[:, 1] - y)
        places = np.nonzero((d <= reach) & leaf_ok[reg_root_index[position]])[0]
        reg_grids.append(places)
        counts[places] += 1
    coverable = np.array([len(places) > 0 for places in reg_grids])
    uncovered = np.ones(len(names), dtype=bool)
    if not coverable.all():
        missing = [names[i] for i in np.nonzero(~coverable)[0]]
        say(f"registers that no place can cover: {len(missing)} ({', '.join(missing[:6])})")

    cell_masters = [(kind, master) for kind, master, count in MODULE for _ in range(count)]
    inputs = sum(len(masters[master]["inputs"].split(",")) for kind, master in cell_masters)
    ties = math.ceil(inputs / TIE_LOADS)

    def site_choice(cx, cy, width, window_x, window_rows, allow_signal):
        # The nearest sites for a cell of this width, clear of every wire,
        # or else of clock wires only, with the fewest signal sites marked
        best = None
        near_rows = sorted(rows, key=lambda row: abs(row["y0"] - cy))[:window_rows]
        for row in near_rows:
            blocked = row["used"] | row["clock"]
            if not allow_signal:
                blocked = blocked | row["signal"]
            lo = max(0, (cx - window_x - row["x0"]) // site)
            hi = min(row["sites"] - width, (cx + window_x - row["x0"]) // site)
            if hi < lo:
                continue
            window = np.lib.stride_tricks.sliding_window_view(blocked[lo:hi + width], width)
            fits = np.nonzero(~window.any(axis=1))[0]
            if not len(fits):
                continue
            xs = row["x0"] + (lo + fits) * site
            cost = np.abs(xs + width * site // 2 - cx) + abs(row["y0"] - cy)
            if allow_signal:
                marked = np.lib.stride_tricks.sliding_window_view(row["signal"][lo:hi + width], width)[fits]
                cost = cost + marked.sum(axis=1) * 1000000
            pick = int(np.argmin(cost))
            if best is None or cost[pick] < best[0]:
                best = (int(cost[pick]), row, lo + int(fits[pick]))
        return best

    def try_place(slot):
        # The flop on its place, then every other gate, the widest first, on
        # the nearest sites clear of wires; a cell that finds none looks
        # further, and then beside signal wires, whose nets the ECO frees.
        # Each tie cell then stands among the eight inputs that it ties.
        row, first, marked = slot
        if (row["used"][first:first + flop_sites]).any():
            return None
        row["used"][first:first + flop_sites] = True
        taken = [(("dff", flop_master, 0), row, first, flop_sites)]
        cx = row["x0"] + (first + flop_sites // 2) * site
        cy = row["y0"]

        def undo():
            for _, used_row, used_first, used_width in taken:
                used_row["used"][used_first:used_first + used_width] = False

        def put(part, x, y):
            width = int(masters[part[1]]["width"]) // site
            for window_x, window_rows, allow_signal in ((20000, 8, False), (40000, 16, False), (60000, 24, False),
                                                        (20000, 8, True)):
                best = site_choice(x, y, width, window_x, window_rows, allow_signal)
                if best is not None:
                    _, used_row, used_first = best
                    used_row["used"][used_first:used_first + width] = True
                    taken.append((part, used_row, used_first, width))
                    return True
            return False

        parts = [(kind, master, index) for index, (kind, master) in enumerate(cell_masters) if kind != "dff"]
        parts.sort(key=lambda part: -int(masters[part[1]]["width"]))
        for part in parts:
            if not put(part, cx, cy):
                undo()
                return None

        # Inputs in groups of eight, the farthest from the flop first with
        # its nearest neighbours
        inputs = []
        for part, used_row, used_first, width in taken:
            x = used_row["x0"] + (used_first + width / 2) * site
            for pin in masters[part[1]]["inputs"].split(","):
                inputs.append((part, pin, x, used_row["y0"]))
        groups = []
        while inputs:
            seed = max(inputs, key=lambda item: abs(item[2] - cx) + abs(item[3] - cy))
            inputs.sort(key=lambda item: abs(item[2] - seed[2]) + abs(item[3] - seed[3]))
            groups.append(inputs[:TIE_LOADS])
            inputs = inputs[TIE_LOADS:]
        for number, group in enumerate(groups):
            gx = sum(item[2] for item in group) / len(group)
            gy = sum(item[3] for item in group) / len(group)
            if not put(("tielo", TIE_CELL, number), int(gx), int(gy)):
                undo()
                return None
            tie_groups[id(taken)] = tie_groups.get(id(taken), []) + [[(item[0], item[1]) for item in group]]
        return taken

    # Places clear of every wire first; then places beside a few signal
    # wires for the registers that those leave out, then any place
    modules = []
    tie_groups = {}
    refused_places = set()
    no_room = 0
    no_gain = 0
    for limit in (0, 8, flop_sites):
        while True:
            scores = np.where(slot_marked <= limit, counts, 0)
            if refused_places:
                scores[list(refused_places)] = 0
            place = int(np.argmax(scores))
            if scores[place] <= 0:
                break
            taken = try_place(slots[place])
            if taken is None:
                refused_places.add(place)
                no_room += 1
                continue
            # The module's own centre decides what it covers
            mx = sum(row["x0"] + (first + width / 2) * site for _, row, first, width in taken) / len(taken)
            my = sum(row["y0"] + (row["y1"] - row["y0"]) / 2 for _, row, first, width in taken) / len(taken)
            fx, fy = grid[place]
            d = np.abs(reg_xy[:, 0] - mx) + np.abs(reg_xy[:, 1] - my)
            near_leaf = np.array([
                any(min(abs(px - fx) + abs(py - fy) for px, py in leaf[1]) <= reach for leaf in usable[root])
                for root in roots])
            covered = (d <= reach) & near_leaf[reg_root_index]
            fresh = covered & uncovered
            if not fresh.any():
                for _, row, first, width in taken:
                    row["used"][first:first + width] = False
                refused_places.add(place)
                no_gain += 1
                continue
            for position in np.nonzero(fresh)[0]:
                counts[reg_grids[position]] -= 1
            uncovered &= ~covered
            modules.append({"centre": (mx, my), "flop": (fx, fy), "cells": taken, "marked": limit,
                            "ties": tie_groups[id(taken)]})
        say(f"modules on places with at most {limit} sites beside signal wires: {len(modules)}, "
            f"registers covered {int((~uncovered).sum())}")

    say(f"places refused: {no_room} without room for a module, {no_gain} whose module covered nothing new")
    say(f"modules: {len(modules)} of {len(cell_masters)} spare cells and {ties} tie cells "
        f"({inputs} inputs, at most {TIE_LOADS} on each tie cell)")
    for root in roots:
        members = np.array([reg_root[i] == root for i in range(len(names))])
        say(f"  {root:40s} registers {int(members.sum()):5d}  covered {int((members & ~uncovered).sum()):5d}")
    left = np.nonzero(uncovered)[0]
    say(f"registers within {reach_um} um of a module whose flop is within {reach_um} um of a usable leaf of the "
        f"register's root: {len(names) - len(left)} of {len(names)}")

    # ------------------------------------------------------------------------
    # Instances, ties and freed nets
    # ------------------------------------------------------------------------
    row_height = rows[0]["y1"] - rows[0]["y0"]

    def flop_leaves(fx, fy):
        # The nearest usable leaf, and every root with a usable leaf in reach
        nearest = None
        within = []
        for root in roots:
            best = None
            for net, points, loads, time in usable[root]:
                distance = min(abs(px - fx) + abs(py - fy) for px, py in points)
                if best is None or distance < best[0]:
                    best = (distance, net)
            if best is None:
                continue
            if best[0] <= reach:
                within.append(root.replace("u_clocks.", "").replace(".u_cell", ""))
            if nearest is None or best[0] < nearest[0]:
                nearest = (best[0], best[1], root)
        return [nearest[1], nearest[2], f"{nearest[0] / 1000:.1f}", ",".join(within) or "-"]

    lines = []
    freed = set()
    phase_freed = defaultdict(set)
    phase_modules = defaultdict(set)
    tie_nets = 0
    area = 0
    modules.sort(key=lambda module: (module["centre"][1], module["centre"][0]))
    for number, module in enumerate(modules):
        prefix = f"spare_{number}"
        kinds = defaultdict(int)
        entries = []
        name_of = {}
        for part, row, first, width in sorted(module["cells"], key=lambda e: (e[1]["y0"], e[2])):
            kind, master = part[0], part[1]
            x = row["x0"] + first * site
            y = row["y0"]
            if kind == "tielo":
                name = f"{prefix}_tie_{kinds[kind]}"
            elif kind == "dff":
                name = f"{prefix}_dff"
            else:
                name = f"{prefix}_{kind}_{kinds[kind]}"
            kinds[kind] += 1
            name_of[part] = name
            entries.append([name, master, kind, x, y, row["orient"]])
            area += int(masters[master]["width"]) * (row["y1"] - row["y0"])
            near = nets_near(x, y, x + width * site, row["y1"])
            freed |= near
            phase_freed[module["marked"]] |= near
            if near:
                phase_modules[module["marked"]].add(number)
        connections = defaultdict(list)
        tie_net_of = {}
        for number_in_module, group in enumerate(module["ties"]):
            tie_name = name_of[("tielo", TIE_CELL, number_in_module)]
            net = f"{prefix}_tie_net_{tie_name.rsplit('_', 1)[1]}"
            tie_net_of[tie_name] = net
            for part, pin in group:
                connections[name_of[part]].append(f"{pin}={net}")
        tie_nets += len(module["ties"])
        for name, master, kind, x, y, orient in entries:
            pins_text = ",".join(connections[name]) if kind != "tielo" else f"L_LO={tie_net_of[name]}"
            leaf_fields = ["-", "-", "-", "-"]
            if kind == "dff":
                leaf_fields = flop_leaves(x + int(masters[master]["width"]) // 2, y + (row_height // 2))
            lines.append("\t".join([name, master, str(x), str(y), orient, pins_text] + leaf_fields))

    odb_hash = hashlib.sha256(Path(args.odb).read_bytes()).hexdigest()[:16]
    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/spare_plan.py (make spare-plan) from the flow's final database\n")
        handle.write(f"# {odb_hash}; do not edit\n")
        handle.write("name\tmaster\tx\ty\torient\tpins\tleaf\tleaf_root\tleaf_um\troots\n")
        handle.write("\n".join(lines) + "\n")
    cell_count = len(lines)
    say(f"cells added: {cell_count} ({len(modules) * len(cell_masters)} spare, {len(modules) * ties} tie), "
        f"{area / 1e6:.1f} um2")
    for limit in sorted(phase_freed):
        say(f"  modules of places with at most {limit} marked sites that free a net: "
            f"{len(phase_modules[limit])}, nets {len(phase_freed[limit])}")
    say(f"nets: {tie_nets} tie nets, {len(freed)} nets freed beside the new cells; "
        f"nets_rerouted goal {tie_nets + len(freed)}")

    # ------------------------------------------------------------------------
    # Share, leakage and the mapping study
    # ------------------------------------------------------------------------
    cell_area = 0
    leakage = liberty_cells(args.typ_lib, "cell_leakage_power")
    block_leakage = 0.0
    for cell in cells:
        if cell["kind"] == "cell":
            cell_area += (int(cell["x1"]) - int(cell["x0"])) * (int(cell["y1"]) - int(cell["y0"]))
            block_leakage += leakage.get(cell["master"], 0.0)
    standard = sum(1 for cell in cells if cell["kind"] == "cell")
    added_leakage = sum(leakage[line.split("\t")[1]] for line in lines)
    say(f"share: {cell_count} of {standard + cell_count} standard cells ({100 * cell_count / (standard + cell_count):.1f}%), "
        f"{area / 1e6:.0f} of {(cell_area + area) / 1e6:.0f} um2 ({100 * area / (cell_area + area):.1f}%)")
    say(f"leakage at the typical corner: {added_leakage / 1e3:.1f} nW added to {block_leakage / 1e3:.1f} nW of "
        f"the standard cells ({100 * added_leakage / block_leakage:.2f}%)")

    Path(args.report).write_text("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
