#!/usr/bin/env python3
# Spare cell table
"""Write the spare cell section of the integration notes, as
reStructuredText, from a placed or routed DEF of the speed grade."""

import argparse
import math
import re
import sys
import textwrap
from collections import Counter, defaultdict

FUNCTIONS = {
    "sdfrbpq": "Scan flop with reset",
    "nand2": "2-input NAND",
    "nor2": "2-input NOR",
    "and2": "2-input AND",
    "or2": "2-input OR",
    "xor2": "2-input XOR",
    "a21oi": "AND-OR-invert, 2-1",
    "a22oi": "AND-OR-invert, 2-2",
    "o21ai": "OR-AND-invert, 2-1",
    "inv": "Inverter",
    "buf": "Buffer",
    "mux2": "2-input multiplexer",
    "tielo": "Tie low",
    "tiehi": "Tie high",
}
TIES = ("sg13g2_tielo", "sg13g2_tiehi")
PASSING = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate4sd")
CHAINS = 16

COMPONENT = re.compile(r"^- (\S+) (\S+)(.*)$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def read_sizes(paths):
    """Return {master: (width, height)} in um from LEF files."""
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    begin = re.search(r"^%s \d+ ;" % name, text, re.M)
    end = text.find("END %s" % name, begin.end()) if begin else -1
    if not begin or end < 0:
        sys.exit("spare_table: no %s section" % name)
    return text[begin.end():end]


def read_def(path):
    """Return the units, components {name: (master, x, y, orient)} and nets {name: [(inst, pin)]}."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    for item in section(text, "COMPONENTS").split(";"):
        item = " ".join(item.split())
        found = COMPONENT.match(item)
        if not found:
            continue
        name, master, rest = found.groups()
        placed = PLACEMENT.search(rest)
        if placed:
            components[name] = (master, int(placed.group(2)) / units, int(placed.group(3)) / units, placed.group(4))
        else:
            components[name] = (master, None, None, None)
    nets = {}
    for item in section(text, "NETS").split(";"):
        item = " ".join(item.split())
        if not item.startswith("- "):
            continue
        head = item.split(" + ")[0]
        name = head.split()[1]
        nets[name] = CONNECTION.findall(head[len(name) + 3:])
    return units, components, nets


def trace_chains(components, nets):
    """Return {flop: chain} along every chain from its scan input."""
    net_of = {}
    for name, pins in nets.items():
        for pin in pins:
            net_of[pin] = name
    chain_of = {}
    for k in range(CHAINS):
        port = ("PIN", "scan_in[%d]" % k)
        if port not in net_of:
            continue
        queue = [net_of[port]]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in nets[net]:
                master = components.get(inst, ("",))[0]
                if pin == "SCD":
                    chain_of[inst] = k
                    following = net_of.get((inst, "Q"))
                elif pin == "A" and master.startswith(PASSING):
                    following = net_of.get((inst, "X")) or net_of.get((inst, "Y"))
                else:
                    continue
                if following:
                    queue.append(following)
    return chain_of


def listing(words):
    """Words joined as in a sentence: a, b and c."""
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--used", help="file of the spare cells that a change uses, one a line")
    parser.add_argument("--used-by", default="ECO 2", help="the change that uses them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print("spare_table: reading %s" % args.layout, flush=True)
    sizes = read_sizes(args.lef)
    units, components, nets = read_def(args.layout)
    cluster_pattern = re.compile(r"^%s(\d+)_" % re.escape(args.prefix))

    # Group the spare cells by cluster
    clusters = defaultdict(list)
    for name, (master, x, y, orient) in components.items():
        found = cluster_pattern.match(name)
        if found:
            if x is None:
                sys.exit("spare_table: %s is not placed" % name)
            clusters[int(found.group(1))].append(name)
    if not clusters:
        sys.exit("spare_table: no cells named %s* in %s" % (args.prefix, args.layout))
    contents = {number: Counter(components[name][0] for name in names) for number, names in clusters.items()}
    first = contents[min(contents)]
    if any(content != first for content in contents.values()):
        sys.exit("spare_table: the clusters do not all hold the same cells")

    # Measure each cluster's box
    boxes = {}
    for number, names in clusters.items():
        x1 = min(components[name][1] for name in names)
        y1 = min(components[name][2] for name in names)
        x2 = max(components[name][1] + sizes[components[name][0]][0] for name in names)
        y2 = max(components[name][2] + sizes[components[name][0]][1] for name in names)
        boxes[number] = (x1, y1, x2, y2)
    width = max(box[2] - box[0] for box in boxes.values())
    height = max(box[3] - box[1] for box in boxes.values())

    # Measure the farthest placed cell from the nearest cluster's centre
    centres = [((x1 + x2) / 2, (y1 + y2) / 2) for x1, y1, x2, y2 in boxes.values()]
    spare_names = {name for names in clusters.values() for name in names}
    reach = 0.0
    for name, (master, x, y, orient) in components.items():
        if x is None or name in spare_names or master not in sizes or master.startswith("RM_"):
            continue
        if master.startswith(("sg13g2_fill_", "sg13g2_decap_")):
            continue
        cx = x + sizes[master][0] / 2
        cy = y + sizes[master][1] / 2
        nearest = min((cx - px) ** 2 + (cy - py) ** 2 for px, py in centres)
        reach = max(reach, nearest)
    reach = math.sqrt(reach)

    # Read the spares in use
    used = []
    if args.used:
        with open(args.used) as handle:
            used = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        unknown = [name for name in used if name not in spare_names]
        if unknown or not used:
            sys.exit("spare_table: %s lists no spare cells or names others, such as %s" % (args.used, unknown[:1]))
    used_in = Counter(int(cluster_pattern.match(name).group(1)) for name in used)

    # Find the chain of every spare flop
    chain_of = trace_chains(components, nets)
    unchained = [name for name in sorted(spare_names)
                 if components[name][0].startswith("sg13g2_sdf") and name not in chain_of]
    if unchained:
        sys.exit("spare_table: %d spare flops are on no scan chain, such as %s" % (len(unchained), unchained[0]))

    # Write the section
    spare_masters = sorted((master for master in first if master not in TIES),
                           key=lambda master: (not master.startswith("sg13g2_sdf"), master))
    tie_masters = sorted(master for master in first if master in TIES)
    spare_count = sum(first[master] for master in spare_masters)
    tie_count = sum(first[master] for master in tie_masters)
    flops = sum(first[master] for master in spare_masters if master.startswith("sg13g2_sdf"))
    area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in spare_names)
    title = "Spare cells"
    lines = [
        ".. Generated by scripts/spare_table.py from the speed grade's placed layout; do not edit.",
        "",
        title,
        "=" * len(title),
        "",
    ]
    text = (
        f"The speed grade carries {len(clusters)} clusters of spare cells for metal-only changes, "
        f"{len(spare_names)} cells with their tie cells and {area:.0f} µm² in all, which count in the block's "
        f"cells, area and "
        f"power. They are spread over the standard-cell area, so every placed cell is within "
        f"{reach:.0f} µm of a cluster's centre. Each cluster holds the same {spare_count} spare cells "
        f"and {tie_count} tie cells in two neighbouring rows, at most {width:.2f} × {height:.2f} µm, "
        f"and is fixed in place."
    )
    lines += textwrap.wrap(text, 78, break_on_hyphens=False) + [""]
    text = (
        f"Every input of a free spare cell is tied low, except the flops' ``RESET_B``, which is tied high, "
        f"and every output is open. The {flops} scan flops of each cluster are clocked by ``clk`` "
        f"from the clock tree, take ``scan_en`` on ``SCE`` and sit on the core scan chains with only "
        f"``D`` tied, so a change that uses one needs no new clock or scan connection."
    )
    lines += textwrap.wrap(text, 78, break_on_hyphens=False) + [""]
    lines += [
        ".. list-table:: Cells of one cluster",
        "   :header-rows: 1",
        "   :widths: 35 45 20",
        "",
        "   * - Master",
        "     - Function",
        "     - Count",
    ]
    for master in spare_masters + tie_masters:
        stem = re.sub(r"^sg13g2_|_\d+$", "", master)
        lines += [f"   * - ``{master}``", f"     - {FUNCTIONS.get(stem, stem)}", f"     - {first[master]}"]
    lines.append("")
    text = (
        "Each cluster is given by its south-west corner, in µm from the die's south-west corner, "
        "by the scan chains of its flops, and by the spare cells that are already in use."
    )
    if used:
        whole = len(clusters) - len(used_in)
        text += (
            f" {args.used_by} uses {len(used)} spare cells of clusters "
            f"{listing([str(number) for number in sorted(used_in)])}, listed below, so {whole} "
            f"clusters remain whole. A used cell must not be taken again."
        )
    lines += textwrap.wrap(text, 78, break_on_hyphens=False) + [""]
    lines += [
        ".. list-table:: Clusters",
        "   :header-rows: 1",
        "   :widths: 16 21 21 21 21",
        "",
        "   * - Cluster",
        "     - x (µm)",
        "     - y (µm)",
        "     - Scan chains",
        "     - Cells in use",
    ]
    for number in sorted(clusters):
        x1, y1, x2, y2 = boxes[number]
        chains = sorted({chain_of[name] for name in clusters[number] if name in chain_of})
        listed = ", ".join(str(chain) for chain in chains)
        lines += [f"   * - {number}", f"     - {x1:.2f}", f"     - {y1:.2f}", f"     - {listed}",
                  f"     - {used_in.get(number, 0)}"]
    lines.append("")
    if used:
        lines += [
            f".. list-table:: Spare cells in use by {args.used_by}",
            "   :header-rows: 1",
            "   :widths: 40 35 25",
            "",
            "   * - Instance",
            "     - Master",
            "     - Cluster",
        ]
        for name in used:
            number = cluster_pattern.match(name).group(1)
            lines += [f"   * - ``{name}``", f"     - ``{components[name][0]}``", f"     - {number}"]
        lines.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"spare_table: {len(clusters)} clusters of {spare_count} spare cells and {tie_count} ties, "
          f"{area:.0f} um2, reach {reach:.1f} um, written to {args.out}")


if __name__ == "__main__":
    main()
