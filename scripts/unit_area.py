#!/usr/bin/env python3
# Cell count and area per top-level unit

import argparse
import re
import sys
from collections import Counter, defaultdict

UNITS = ["u_iq", "u_window", "u_fft", "u_unwrap", "u_phase", "u_rolloff", "u_bridge", "u_regs"]


def read_liberty(paths):
    """Return {cell: (area, output pins, is_buffer)} from Liberty files."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    name = found.group(1)
                    cells.setdefault(name, [0.0, set(), name.startswith("sg13g2_buf_")])
                    continue
                if name is None:
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cells[name][0] == 0.0:
                    cells[name][0] = float(found.group(1))
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                if pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    cells[name][1].add(pin)
    return cells


def split_nets(text):
    """Bit nets of a connection: a net, a bit, a constant or a concatenation."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    nets = []
    for part in re.findall(r"\\\S+\s|[^,\s]+", text + " "):
        part = part.strip()
        if part and not re.match(r"^\d+'[bhd]", part):
            nets.append(part)
    return nets


def read_netlist(path):
    """Return [(cell type, instance, {pin: [nets]})] of the top module."""
    instances = []
    body = open(path).read()
    pattern = re.compile(r"^\s+(\w+)\s+(\\\S+|[\w$]+)\s*\(\s*\n(.*?)\n\s*\);", re.M | re.S)
    for found in pattern.finditer(body):
        kind, name, pins = found.groups()
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\((.*?)\)\s*(?:,|$)", pins, re.S):
            connections[pin.group(1)] = split_nets(pin.group(2))
        instances.append((kind, name.lstrip("\\"), connections))
    return instances


def unit_of(name):
    head = name.split(".")[0]
    return head if head in UNITS else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", default="-")
    args = parser.parse_args()

    print(f"unit_area: reading {len(args.liberty)} Liberty files", file=sys.stderr)
    library = read_liberty(args.liberty)
    print(f"unit_area: reading {args.netlist}", file=sys.stderr)
    instances = read_netlist(args.netlist)

    # Find the readers of every net
    readers = defaultdict(list)
    driven = {}
    for index, (kind, name, pins) in enumerate(instances):
        outputs = library.get(kind, [0.0, set(), False])[1]
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs:
                    driven.setdefault(index, []).append(net)
                else:
                    readers[net].append(index)

    # Give each cell that synthesis named itself to the units that its outputs reach
    # Registers, macros and cells that keep an RTL name belong to the unit
    # in their name. Other cells count the units of the named cells that
    # they feed, through further unnamed cells, and go to the commonest.
    named = [not name.startswith("_") for _, name, _ in instances]
    reach = {}

    def reached(index):
        if index in reach:
            return reach[index]
        reach[index] = Counter()
        total = Counter()
        for net in driven.get(index, []):
            for reader in readers.get(net, []):
                if named[reader]:
                    total[unit_of(instances[reader][1])] += 1
                else:
                    total.update(reached(reader))
        if not total:
            total["top"] = 1
        reach[index] = Counter(dict(total.most_common(3)))
        return reach[index]

    sys.setrecursionlimit(1000000)
    count = Counter()
    area = Counter()
    macros = Counter()
    buffers = 0
    ties = 0
    for index, (kind, name, _) in enumerate(instances):
        if named[index]:
            unit = unit_of(name)
        else:
            unit = reached(index).most_common(1)[0][0]
        cell_area, _, is_buffer = library.get(kind, [0.0, set(), False])
        if not kind.startswith("sg13g2_"):
            macros[unit] += 1
            continue
        count[unit] += 1
        area[unit] += cell_area
        buffers += is_buffer
        ties += kind.startswith("sg13g2_tie")

    # Write standard cells only, since the macros are placed apart
    lines = ["# unit cells area_um2 (standard cells; macros apart)"]
    lines += [f"{unit:<10} {count[unit]:>8} {area[unit]:>12.1f}" for unit in UNITS + ["top"]]
    lines.append(f"{'total':<10} {sum(count.values()):>8} {sum(area.values()):>12.1f}")
    report = "\n".join(lines) + "\n"
    print(f"unit_area: {sum(macros.values())} macros, {buffers} buffers, {ties} ties", file=sys.stderr)
    if args.output == "-":
        sys.stdout.write(report)
    else:
        open(args.output, "w").write(report)
        print(f"unit_area: wrote {args.output}", file=sys.stderr)


if __name__ == "__main__":
    main()
