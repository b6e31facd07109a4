# ============================================================================
# gate_netlist.py
# Layout netlist, cell models and port wrapper for simulation
# ============================================================================

import os
import re
import subprocess
from collections import defaultdict
from pathlib import Path

CLOCK_GATE_MODEL = "tests/sg13g2_slgcp_1.v"


class NetlistError(Exception):
    pass


def run(command, log, timeout, folder=None):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout, cwd=folder)
    except subprocess.TimeoutExpired:
        raise NetlistError(f"{command[0]} did not finish within {timeout} s")
    except OSError as error:
        raise NetlistError(f"{command[0]} cannot run: {error}")
    Path(log).write_text(result.stdout)
    return result


def plain(name):
    return name.strip().lstrip("\\").strip()


# ----------------------------------------------------------------------------
# Netlist from a database
# ----------------------------------------------------------------------------
def write_netlist(odb, out, timeout):
    if not Path(odb).is_file():
        raise NetlistError(f"{odb} does not exist")
    netlist = out / "netlist.v"
    script = out / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    result = run(["openroad", "-exit", "-no_init", "-threads", "4", str(script)], out / "write_netlist.log", timeout)
    if result.returncode != 0 or not netlist.is_file():
        raise NetlistError(f"openroad could not write the netlist of {odb}, see {out}/write_netlist.log")
    return netlist


# ----------------------------------------------------------------------------
# Instances, ports and assignments
# ----------------------------------------------------------------------------
class Netlist:

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise NetlistError(f"{path} does not exist")
        self.text = self.path.read_text()
        header = re.search(r"^module\s+(\S+)\s*\(", self.text, re.M)
        if not header:
            raise NetlistError(f"{path}: no module")
        self.header = header.group(0)
        self.top = header.group(1)

        # Ports by declaration, and every port bit by its net name
        self.ports = {}
        self.bits = set()
        for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;",
                                                 self.text, re.M):
            self.ports[plain(name)] = (direction, width.strip())
            bounds = re.match(r"\[(\d+):(\d+)\]", width.strip())
            if bounds:
                low, high = sorted(map(int, bounds.groups()))
                self.bits.update(f"{plain(name)}[{index}]" for index in range(low, high + 1))
            else:
                self.bits.add(plain(name))

        self.master_of = {}
        self.pins_of = {}
        self.sinks = defaultdict(list)
        self.aliases = defaultdict(list)
        instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s(){},]+)?\s*\)")
        current = None
        for line in self.text.splitlines():
            if current is None:
                found = instance.match(line)
                if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
                    assigned = re.match(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", line)
                    if assigned:
                        self.aliases[plain(assigned.group(2))].append(plain(assigned.group(1)))
                    continue
                current = plain(found.group(2))
                self.master_of[current] = found.group(1)
                self.pins_of[current] = {}
            for pin, net in connection.findall(line):
                if net:
                    self.pins_of[current][pin] = plain(net)
            if line.rstrip().endswith(");"):
                current = None
        for name, pins in self.pins_of.items():
            for pin, net in pins.items():
                self.sinks[net].append((name, pin))

    # Module of the same name with vector ports around the bit-level netlist.
    # An instance that shares its name with a net is renamed in the copy,
    # because Verilator refuses that, and the names that the activity and the
    # chains use are the nets'.
    def wrap(self, out):
        nets = set(self.bits) | set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", self.text, re.M))
        nets |= {plain(name) for name in re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s*)?(\\\S+)\s*;", self.text, re.M)}
        clashes = nets & set(self.master_of)
        lines = []
        for line in self.text.replace(self.header, f"module {self.top}_netlist (", 1).splitlines():
            found = re.match(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+|[A-Za-z_]\w*)(\s*\()", line)
            if found and plain(found.group(2)) in clashes:
                line = f"{found.group(1)}{found.group(2)}_cell{line[found.end(2):]}"
            lines.append(line)
        renamed = out / "netlist_renamed.v"
        renamed.write_text("\n".join(lines) + "\n")
        vectors = defaultdict(dict)
        for name, (direction, width) in self.ports.items():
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
                declarations.append(f"  {direction} {width + ' ' if width else ''}{name}")
                connections.append(f"    .{name}({name})")
            else:
                direction = next(iter(bits.values()))
                declarations.append(f"  {direction} [{max(bits)}:0] {name}")
                connections.extend(f"    .\\{name}[{index}] ({name}[{index}])" for index in sorted(bits))
        wrapper = out / "wrapper.v"
        wrapper.write_text(f"module {self.top} (\n" + ",\n".join(declarations) + "\n);\n"
                           f"  {self.top}_netlist netlist (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")
        return [renamed, wrapper]


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
# Cells take their function from Liberty, where flops update by nonblocking
# assignment. The kit's own models update Q at once, which loses bits behind
# a clock tree in a simulation without delays. Liberty leaves out the clock
# gate, which has a model of its own.
def cell_models(out, timeout):
    library = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    if not library.is_file():
        raise NetlistError(f"missing {library}")
    if not Path(CLOCK_GATE_MODEL).is_file():
        raise NetlistError(f"missing {CLOCK_GATE_MODEL}")
    cells = out / "cells.v"
    result = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {library}; write_verilog -noattr {cells}"],
                 out / "cells.log", timeout)
    if result.returncode != 0:
        raise NetlistError(f"Yosys could not read {library}, see {out}/cells.log")
    return [cells, Path(CLOCK_GATE_MODEL)]


def sram_models():
    folder = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [folder / name for name in ("RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
                                         "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
                                         "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                                         "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    missing = [str(path) for path in models if not path.is_file()]
    if missing:
        raise NetlistError(f"missing {' '.join(missing)}")
    return models
