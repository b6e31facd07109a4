#!/usr/bin/env python3
# ============================================================================
# scan_sim.py
# Shift simulation through every scan chain of the layout
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import gate_netlist
from gate_netlist import NetlistError

CHAINS = 8
BENCH = "tests/epd_scan_tb.sv"


def fail(reason):
    print(f"scan_sim: FAIL {reason}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", default="build/flow/4_place.odb")
parser.add_argument("--netlist", help="simulate this netlist instead of one written from --odb")
parser.add_argument("--out", default="build/own_checks/scan_sim")
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# ----------------------------------------------------------------------------
# Netlist of the database
# ----------------------------------------------------------------------------
try:
    if args.netlist:
        netlist = gate_netlist.Netlist(args.netlist)
        origin = args.netlist
    else:
        netlist = gate_netlist.Netlist(gate_netlist.write_netlist(args.odb, out, args.timeout))
        origin = args.odb
except NetlistError as error:
    fail(error)
ports = netlist.bits
master_of = netlist.master_of
pins_of = netlist.pins_of
sinks = netlist.sinks
aliases = netlist.aliases


def is_scan_flop(name):
    return {"SCD", "SCE", "Q"} <= set(pins_of[name])


def is_buffer(name):
    return re.match(r"sg13g2_(buf|dlygate|dlyb)", master_of[name]) is not None


def is_latch(name):
    return re.match(r"sg13g2_(dllrq|dllr|dlhq|dlhrq|dlhr)_", master_of[name]) is not None


# ----------------------------------------------------------------------------
# Chains, traced from scan_in through SCD and Q to scan_out
# ----------------------------------------------------------------------------
def successors(net):
    found = []
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out[") and current in ports:
            found.append(("port", current))
        frontier.extend(aliases[current])
        for name, pin in sinks[current]:
            if pin == "SCD" and is_scan_flop(name):
                found.append(("flop", name))
            elif pin == "A" and is_buffer(name) and "X" in pins_of[name]:
                frontier.append(pins_of[name]["X"])
            elif pin == "D" and is_latch(name) and "Q" in pins_of[name]:
                frontier.append(pins_of[name]["Q"])
    return found


lengths = []
chained = set()
for chain in range(CHAINS):
    start = f"scan_in[{chain}]"
    if start not in ports:
        fail(f"the netlist has no port {start}")
    net = start
    flops = []
    while True:
        found = successors(net)
        if len(found) != 1:
            fail(f"chain {chain} breaks after {len(flops)} flops: net {net} reaches "
                 f"{len(found)} scan inputs or scan outputs {[item for kind, item in found][:4]}")
        kind, item = found[0]
        if kind == "port":
            if item != f"scan_out[{chain}]":
                fail(f"chain {chain} ends on {item} after {len(flops)} flops")
            break
        if item in chained:
            fail(f"chain {chain} reaches {item} a second time")
        chained.add(item)
        flops.append(item)
        net = pins_of[item]["Q"]
    if not flops:
        fail(f"chain {chain} holds no flop")
    lengths.append(len(flops))
scan_flops = sum(1 for name in pins_of if is_scan_flop(name))

# ----------------------------------------------------------------------------
# Models and a vector wrapper around the bit-level netlist
# ----------------------------------------------------------------------------
if not Path(BENCH).is_file():
    fail(f"missing {BENCH}")
try:
    sources = gate_netlist.cell_models(out, args.timeout) + gate_netlist.sram_models() + netlist.wrap(out)
except NetlistError as error:
    fail(error)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
image = out / "scan_sim.vvp"
command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "epd_scan_tb", "-o", str(image)]
command += [str(path) for path in sources] + [BENCH]
try:
    result = gate_netlist.run(command, out / "iverilog.log", args.timeout)
except NetlistError as error:
    fail(error)
if result.returncode != 0:
    errors = [line for line in result.stdout.splitlines() if "error" in line.lower()]
    fail(f"iverilog stopped: {errors[0] if errors else 'see ' + str(out / 'iverilog.log')}")

plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
try:
    result = gate_netlist.run(["vvp", "-n", str(image)] + plusargs, out / "scan_sim.log", args.timeout)
except NetlistError as error:
    fail(error)
summary = [line for line in result.stdout.splitlines() if line.startswith("summary:")]
results = re.findall(r"^chain (\d+) length (\d+) compared (\d+) mismatches (\d+) unknown (\d+) first_miss (-?\d+)$",
                     result.stdout, re.M)
if result.returncode != 0 or not summary or len(results) != CHAINS:
    fail(f"the simulation ended without a result for every chain (exit {result.returncode}), see {out}/scan_sim.log")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
broken = []
for chain, length, compared, mismatches, unknown, first in results:
    if int(mismatches) or int(unknown):
        broken.append(f"chain {chain} ({length} flops) {mismatches} mismatches and {unknown} unknown "
                      f"of {compared} bits, first in shift cycle {first}")
detail = (f"8 chains of {', '.join(map(str, lengths))} flops traced from {origin}, {len(chained)} of "
          f"{scan_flops} scan flops chained, each shifted {results[0][2]} random bits at 40 ns in shift mode")
if broken:
    fail(f"{'; '.join(broken)}; {detail}")
print(f"scan_sim: PASS {detail}")
