#!/usr/bin/env python3
# ============================================================================
# scan_sim.py
# Shift simulation through every scan chain of the layout
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 8
BENCH = "tests/epd_scan_tb.sv"
CLOCK_GATE_MODEL = "tests/sg13g2_slgcp_1.v"


def fail(reason):
    print(f"scan_sim: FAIL {reason}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish within {timeout} s")
    except OSError as error:
        fail(f"{command[0]} cannot run: {error}")
    log.write_text(result.stdout)
    return result


def plain(name):
    return name.strip().lstrip("\\").strip()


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
if args.netlist:
    netlist = Path(args.netlist)
    origin = str(netlist)
else:
    if not Path(args.odb).is_file():
        fail(f"{args.odb} does not exist")
    netlist = out / "netlist.v"
    script = out / "write_netlist.tcl"
    script.write_text(f"read_db {args.odb}\nwrite_verilog {netlist}\n")
    result = run(["openroad", "-exit", "-no_init", "-threads", "4", str(script)], out / "write_netlist.log", args.timeout)
    if result.returncode != 0:
        fail(f"openroad could not write the netlist of {args.odb}, see {out}/write_netlist.log")
    origin = args.odb
if not netlist.is_file():
    fail(f"{netlist} does not exist")
text = netlist.read_text()

# ----------------------------------------------------------------------------
# Instances, ports and assignments
# ----------------------------------------------------------------------------
header = re.search(r"^module\s+(\S+)\s*\(", text, re.M)
if not header:
    fail(f"{netlist}: no module")
top = header.group(1)

ports = {}
for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;", text, re.M):
    ports[plain(name)] = (direction, width.strip())

master_of = {}
pins_of = {}
sinks = defaultdict(list)
aliases = defaultdict(list)
instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s(){},]+)?\s*\)")
current = None
for line in text.splitlines():
    if current is None:
        found = instance.match(line)
        if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
            assigned = re.match(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", line)
            if assigned:
                aliases[plain(assigned.group(2))].append(plain(assigned.group(1)))
            continue
        current = plain(found.group(2))
        master_of[current] = found.group(1)
        pins_of[current] = {}
    for pin, net in connection.findall(line):
        if net:
            pins_of[current][pin] = plain(net)
    if line.rstrip().endswith(");"):
        current = None

for name, pins in pins_of.items():
    for pin, net in pins.items():
        sinks[net].append((name, pin))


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
    latches = 0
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
                latches += 1
                frontier.append(pins_of[name]["Q"])
    return found, latches


lengths = []
chained = set()
for chain in range(CHAINS):
    start = f"scan_in[{chain}]"
    if start not in ports:
        fail(f"the netlist has no port {start}")
    net = start
    flops = []
    while True:
        found, latches = successors(net)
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
library = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
srams = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
sram_models = [srams / name for name in ("RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
                                         "RM_IHPSG13_1P_64x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                                         "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
missing = [str(path) for path in [library, Path(BENCH), Path(CLOCK_GATE_MODEL)] + sram_models if not path.is_file()]
if missing:
    fail(f"missing {' '.join(missing)}")

# Cells take their function from Liberty, where flops update by nonblocking
# assignment. The kit's own models update Q at once, which loses bits behind
# a clock tree in a simulation without delays.
cells = out / "cells.v"
result = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {library}; write_verilog -noattr {cells}"],
             out / "cells.log", args.timeout)
if result.returncode != 0:
    fail(f"Yosys could not read {library}, see {out}/cells.log")

renamed = out / "netlist_renamed.v"
renamed.write_text(text.replace(header.group(0), f"module {top}_netlist (", 1))

vectors = defaultdict(dict)
for name, (direction, width) in ports.items():
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if bit:
        vectors[bit.group(1)][int(bit.group(2))] = direction
    else:
        vectors[name][None] = (direction, width)
declarations = []
connections = []
for name, bits in vectors.items():
    if None in bits:
        direction, width = bits[None]
        declarations.append(f"  {direction} {width} {name}".replace("  ", " ").rstrip())
        connections.append(f"    .{name}({name})")
    else:
        direction = next(iter(bits.values()))
        declarations.append(f"  {direction} [{max(bits)}:0] {name}")
        connections.extend(f"    .\\{name}[{index}] ({name}[{index}])" for index in sorted(bits))
wrapper = out / "wrapper.v"
wrapper.write_text(f"module {top} (\n" + ",\n".join(declarations) + "\n);\n"
                   f"  {top}_netlist netlist (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
image = out / "scan_sim.vvp"
command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "epd_scan_tb", "-o", str(image),
           str(cells), CLOCK_GATE_MODEL] + [str(path) for path in sram_models] + [str(renamed), str(wrapper), BENCH]
result = run(command, out / "iverilog.log", args.timeout)
if result.returncode != 0:
    errors = [line for line in result.stdout.splitlines() if "error" in line.lower()]
    fail(f"iverilog stopped: {errors[0] if errors else 'see ' + str(out / 'iverilog.log')}")

plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
result = run(["vvp", "-n", str(image)] + plusargs, out / "scan_sim.log", args.timeout)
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
