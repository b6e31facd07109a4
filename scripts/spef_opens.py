#!/usr/bin/env python3
# ============================================================================
# spef_opens.py
# Nets whose extracted resistor network leaves a pin apart
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def fail(reason):
    print(f"spef_opens: FAIL {reason}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    path = Path(args.spef)
    if not path.is_file():
        fail(f"missing {path}")

    names = {}
    opens = []
    nets = 0
    section = None
    net = None
    pins = []
    drivers = []
    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def pin_name(pin):
        node, _, term = pin.lstrip("*").partition(":")
        return f"{names.get('*' + node, node)}/{term}"

    def finish():
        if net is None or len(pins) < 2:
            return
        roots = {find(pin) for pin in pins}
        if len(roots) > 1:
            # The pins apart from the driver's part of the network
            driver = drivers[0] if drivers else pins[0]
            apart = [pin_name(pin) for pin in pins if find(pin) != find(driver)]
            opens.append((names.get(net, net), apart))

    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if section == "names":
                match = re.match(r"^(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                finish()
                net = line.split()[1]
                pins = []
                drivers = []
                parent = {}
                nets += 1
                section = "net"
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                finish()
                net = None
                section = None
            elif section == "conn" and line[:2] in ("*I", "*P"):
                fields = line.split()
                pins.append(fields[1])
                if len(fields) > 2 and fields[2] == "O":
                    drivers.append(fields[1])
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    parent[find(fields[1])] = find(fields[2])
    if not nets:
        fail(f"{path} holds no net")
    Path(args.out).write_text("".join(f"{name}\t{' '.join(apart)}\n" for name, apart in opens))
    print(f"spef_opens: {len(opens)} of {nets} nets leave a pin apart in {path}"
          + (f" ({', '.join(name + ': ' + ' '.join(apart) for name, apart in opens[:10])})" if opens else ""))


if __name__ == "__main__":
    main()
