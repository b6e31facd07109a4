#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Changed logic between two synthesized netlists, as a patch for the layout
# ============================================================================
#
# Both netlists come from the same synthesis script, so registers, macros
# and ports carry the same names in both, while gate and net names do not.
# Every net of both netlists gets a functional signature: its value under
# the same random patterns on every register output, macro output and
# input port, with the cells' Liberty functions. An endpoint (a register or
# macro input pin, a clock gate pin or an output port) has changed when the
# signatures of the nets that drive it differ. The patch is the logic of the
# new netlist behind the changed endpoints, up to the nets whose signature
# the base netlist already has: those are taken from the layout, named by
# the base netlist's driver and by the register and macro pins it feeds.
#
# Output, one line each, read by flow/eco_patch.tcl:
#   cell     NAME MASTER
#   pin      CELL PIN NETREF
#   endpoint INST PIN NETREF
#   NETREF:  new:NAME | base:NAME | tie:0 | tie:1
#   base     NAME INST/PIN ...   (layout pins that give the base net)
# and a report of the changed endpoints and the patch's cells.

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

PATTERN_BITS = 4096


def fail(message):
    print(f"eco_cones: FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty: pin directions and functions
# ----------------------------------------------------------------------------
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        cell = None
        group = None
        depth = 0
        group_depth = 0
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', stripped)
            if match and depth == 1:
                cell = {"pins": {}, "sequential": False}
                cells[match.group(1)] = cell
            match = re.match(r'(pin|bus)\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)', stripped)
            if match and cell is not None and depth == 2:
                group = {"direction": None, "function": None}
                cell["pins"][match.group(2)] = group
                group_depth = depth
            if cell is not None and depth == 2 and re.match(r'(ff|latch|statetable)\s*\(', stripped):
                cell["sequential"] = True
            if group is not None and depth == group_depth + 1:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                if match:
                    group["direction"] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                if match:
                    group["function"] = match.group(1)
            depth += line.count("{") - line.count("}")
            if group is not None and depth <= group_depth:
                group = None
            if depth <= 1:
                cell = None
    return cells


def compile_function(text):
    """Liberty function to a Python expression over pin values and MASK"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(MASK ^ {parse_not()})"
        value = parse_atom()
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(text)
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        return f"P['{token}']"

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(text)
    return expression


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def canonical(reference):
    reference = reference.strip()
    if reference.startswith("\\"):
        return reference[1:].strip()
    return reference.replace(" ", "")


def split_concat(text):
    text = text.strip()
    if text.startswith("{"):
        body = text[1:-1]
        parts = re.findall(r"\\\S+\s*|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-Fxz]+", body)
        return [part.strip() for part in parts]
    return [text]


def constant_bits(text):
    match = re.match(r"(\d+)'([bh])([0-9a-fA-F]+)", text)
    width = int(match.group(1))
    value = int(match.group(3), 2 if match.group(2) == "b" else 16)
    return [(value >> bit) & 1 for bit in reversed(range(width))]


class Netlist:
    def __init__(self, path, liberty):
        self.cells = {}     # name -> (master, {pin: net})
        self.inputs = []
        self.outputs = []
        text = Path(path).read_text()
        port_width = {}
        for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        instance = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_]*)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in instance.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            if master not in liberty:
                fail(f"{path}: cell {name} of {master} has no Liberty view")
            pins = {}
            for pin, value in re.findall(r"\.([A-Za-z0-9_]+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                parts = split_concat(value)
                if value.strip() == "":
                    continue
                bits = []
                for part in parts:
                    if re.match(r"\d+'", part):
                        bits.extend(f"tie:{bit}" for bit in constant_bits(part))
                    else:
                        bits.append(canonical(part))
                if len(bits) == 1 and not value.strip().startswith("{"):
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.cells[canonical(name)] = (master, pins)

        # Drivers and loads
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if direction(liberty, master, pin) == "output":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.outputs:
            self.loads[port].append(("", port))


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def direction(liberty, master, pin):
    pins = liberty[master]["pins"]
    entry = pins.get(pin) or pins.get(base_pin(pin))
    if entry is None:
        fail(f"pin {pin} of {master} is not in Liberty")
    return entry["direction"]


def is_buffer(master):
    return master.startswith("sg13g2_buf_")


def is_leaf_cell(liberty, master):
    cell = liberty[master]
    if cell["sequential"]:
        return True
    outputs = [pin for pin, entry in cell["pins"].items() if entry["direction"] == "output"]
    return any(cell["pins"][pin]["function"] is None for pin in outputs)


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------
class Signatures:
    """Values of every net under shared random patterns"""

    def __init__(self, netlist, liberty, leaf_values, functions):
        self.netlist = netlist
        self.liberty = liberty
        self.leaf_values = leaf_values
        self.functions = functions
        self.values = {}

    def leaf_key(self, net):
        if net.startswith("tie:"):
            return None
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("port", net)
        name, pin = driver
        master = self.netlist.cells[name][0]
        if is_leaf_cell(self.liberty, master):
            return ("leaf", name, pin)
        return None

    def value(self, net):
        stack = [net]
        mask = (1 << PATTERN_BITS) - 1
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("tie:"):
                self.values[current] = mask if current == "tie:1" else 0
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.values[current] = self.leaf_values(key)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = [pins[p] for p in pins if direction(self.liberty, master, p) != "output"]
            missing = [other for other in inputs if other not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.values[pins[p]] for p in pins if direction(self.liberty, master, p) != "output"}
            function = self.functions[(master, pin)]
            self.values[current] = eval(function, {"P": values, "MASK": mask})
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    functions = {}
    for master, cell in liberty.items():
        for pin, entry in cell["pins"].items():
            if entry["direction"] == "output" and entry["function"] and not cell["sequential"]:
                functions[(master, pin)] = compile_function(entry["function"])

    base = Netlist(args.base, liberty)
    new = Netlist(args.new, liberty)
    if set(base.inputs) != set(new.inputs) or set(base.outputs) != set(new.outputs):
        fail("the two netlists have different ports")

    # Leaves: register, latch and macro outputs and input ports, by name
    leaves = {}
    generator = random.Random(args.seed)

    def leaf_values(key):
        if key not in leaves:
            # Patterns of three densities, so that wide ANDs and ORs switch
            value = 0
            chunk = PATTERN_BITS // 4
            for part, density in enumerate((0.5, 0.5, 0.9, 0.1)):
                bits = 0
                for bit in range(chunk):
                    if generator.random() < density:
                        bits |= 1 << bit
                value |= bits << (part * chunk)
            leaves[key] = value
        return leaves[key]

    base_sigs = Signatures(base, liberty, leaf_values, functions)
    new_sigs = Signatures(new, liberty, leaf_values, functions)

    # Leaf cells must match by name
    def leaf_cells(netlist):
        return {name: master for name, (master, _) in netlist.cells.items() if is_leaf_cell(liberty, master)}

    base_leaves = leaf_cells(base)
    new_leaves = leaf_cells(new)
    only_base = sorted(set(base_leaves) - set(new_leaves))
    only_new = sorted(set(new_leaves) - set(base_leaves))
    if only_new:
        fail(f"registers or macros only in the new netlist: {' '.join(only_new[:10])}")

    # Endpoints: every input pin of a leaf cell, and the output ports
    def endpoint_net(netlist, name, pin):
        if name == "":
            return pin
        return netlist.cells[name][1].get(pin)

    changed = []
    for name in sorted(new_leaves):
        if name not in base_leaves:
            continue
        master, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            if direction(liberty, master, pin) == "output":
                continue
            old = endpoint_net(base, name, pin)
            if old is None:
                fail(f"{name}/{pin} is unconnected in the base netlist")
            if base_sigs.value(old) != new_sigs.value(net):
                changed.append((name, pin, net))
    for port in new.outputs:
        if base_sigs.value(port) != new_sigs.value(port):
            changed.append(("", port, port))

    # Every base net by signature. Synthesis buffers are gone from the
    # layout (the floorplan stage removes them), so a net behind a gate or
    # leaf is preferred to one behind a buffer, and both to a port.
    def rank(netlist, net):
        driver = netlist.driver.get(net)
        if driver is None:
            return 2
        return 1 if is_buffer(netlist.cells[driver[0]][0]) else 0

    base_by_value = {}
    for net in list(base.driver) + base.inputs:
        value = base_sigs.value(net)
        if value not in base_by_value or rank(base, net) < rank(base, base_by_value[value]):
            base_by_value[value] = net

    # Patch: new logic behind the changed endpoints, down to known values
    mask = (1 << PATTERN_BITS) - 1
    patch_cells = {}
    net_ref = {}
    used_base = set()

    def reference(net):
        if net in net_ref:
            return net_ref[net]
        value = new_sigs.value(net)
        if value == 0:
            net_ref[net] = "tie:0"
        elif value == mask:
            net_ref[net] = "tie:1"
        elif value in base_by_value:
            base_net = base_by_value[value]
            used_base.add(base_net)
            net_ref[net] = f"base:{base_net}"
        elif is_buffer(new.cells[new.driver[net][0]][0]):
            # Buffers of the new netlist are left to the layout's repair
            name, _ = new.driver[net]
            net_ref[net] = reference(new.cells[name][1]["A"])
        else:
            name, pin = new.driver[net]
            master, pins = new.cells[name]
            if is_leaf_cell(liberty, master):
                fail(f"net {net} of the new netlist comes from {name}, which the base netlist lacks")
            cell_name = f"{args.prefix}{len(patch_cells)}"
            patch_cells[name] = (cell_name, master, {})
            net_ref[net] = f"new:{cell_name}_{pin}"
            connections = {}
            for other_pin, other_net in pins.items():
                if other_pin == pin:
                    connections[other_pin] = f"new:{cell_name}_{pin}"
                elif direction(liberty, master, other_pin) == "output":
                    connections[other_pin] = None
                else:
                    connections[other_pin] = reference(other_net)
            patch_cells[name] = (cell_name, master, connections)
        return net_ref[net]

    sys.setrecursionlimit(100000)
    endpoints = [(name, pin, reference(net)) for name, pin, net in changed]

    # Base gates left without a load once the changed endpoints take the
    # patch: the logic that the ECO removes, as the base netlist counts it.
    # Nets that the patch reads keep their drivers.
    loads = {net: set(pins) for net, pins in base.loads.items()}
    work = []
    for name, pin, _ in changed:
        old = endpoint_net(base, name, pin)
        loads.get(old, set()).discard((name, pin))
        work.append(old)
    dead = []
    while work:
        net = work.pop()
        if net in used_base or loads.get(net) or net not in base.driver:
            continue
        name, _ = base.driver[net]
        master, pins = base.cells[name]
        if is_leaf_cell(liberty, master) or name in dead:
            continue
        dead.append(name)
        for pin, other in pins.items():
            if direction(liberty, master, pin) != "output":
                loads.get(other, set()).discard((name, pin))
                work.append(other)

    # Layout pins that carry each base net: its driver, then the leaf pins
    # it feeds
    lines = []
    for source, (cell_name, master, connections) in patch_cells.items():
        lines.append(f"cell {cell_name} {master}")
        for pin, ref in sorted(connections.items()):
            if ref is not None:
                lines.append(f"pin {cell_name} {pin} {ref}")
    for name, pin, ref in endpoints:
        lines.append(f"endpoint {name or '-'} {pin} {ref}")
    # Each base net is looked up in the layout by its driver, else by a pin
    # that it feeds there, leaf pins first, and the nets of a synthesis
    # buffer's output count as its input's
    def base_pins(net, seen):
        pins = []
        driver = base.driver.get(net)
        if driver is not None and not is_buffer(base.cells[driver[0]][0]):
            pins.append("/".join(driver))
        loads = base.loads.get(net, [])
        leaf = [(name, pin) for name, pin in loads if name and is_leaf_cell(liberty, base.cells[name][0])]
        gates = [(name, pin) for name, pin in loads if name and (name, pin) not in leaf
                 and not is_buffer(base.cells[name][0])]
        pins += [f"{name}/{pin}" for name, pin in leaf + gates]
        for name, pin in loads:
            if name and is_buffer(base.cells[name][0]) and name not in seen:
                seen.add(name)
                pins += base_pins(base.cells[name][1]["X"], seen)
        return pins

    for net in sorted(used_base):
        pins = base_pins(net, set())
        if net in base.inputs:
            pins.append(f"port/{net}")
        lines.append(f"base {net} {' '.join(pins)}")
    Path(args.patch).write_text("\n".join(lines) + "\n")

    # Report
    report = [f"eco_cones: base {args.base}, new {args.new}",
              f"patterns: {PATTERN_BITS} on {len(leaves)} leaves (register, macro and port bits)",
              f"registers and macros only in the base netlist: {len(only_base)} {' '.join(only_base[:20])}",
              f"changed endpoints: {len(changed)}"]
    for name, pin, ref in endpoints:
        report.append(f"  {name or 'port'}/{pin} <- {ref}")
    report.append(f"patch cells: {len(patch_cells)}")
    for source, (cell_name, master, connections) in patch_cells.items():
        inputs = " ".join(f"{pin}={ref}" for pin, ref in sorted(connections.items()) if ref and not ref.startswith(f"new:{cell_name}_"))
        report.append(f"  {cell_name} {master} (new netlist {source}) {inputs}")
    report.append(f"base nets the patch reads: {len(used_base)}")
    buffers = sum(1 for name in dead if is_buffer(base.cells[name][0]))
    report.append(f"base gates left without a load: {len(dead)} ({buffers} synthesis buffers, which the layout no longer has)")
    for name in sorted(dead):
        report.append(f"  {name} {base.cells[name][0]}")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:4] + [f"patch cells: {len(patch_cells)}",
                                   f"base gates left without a load: {len(dead)} ({buffers} buffers)"]))


if __name__ == "__main__":
    main()
