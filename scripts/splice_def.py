#!/usr/bin/env python3
"""Splice the routes of a metal-only change into its patched DEF."""

import argparse
import re
import sys

LAYERS_ALLOWED_DEFAULT = "Metal1,Metal2,Metal3"
VIA_PREFIX = re.compile(r"^(via|Via)(\d)")


def read_sections(path):
    """Split a DEF into its lines, with the net entries and vias of NETS and VIAS."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    sections = {}
    name = None
    for index, line in enumerate(lines):
        match = re.match(r"^(VIAS|COMPONENTS|SPECIALNETS|NETS|PINS) \d+ ;", line)
        if match:
            name = match.group(1)
            sections[name] = [index, None]
        elif name and line == f"END {name}":
            sections[name][1] = index
            name = None
    return lines, sections


def entries(lines, span):
    """Entries of a section, each from its '- name' line to its ';'."""
    found = {}
    order = []
    start, end = span
    current = None
    for line in lines[start + 1:end]:
        if current is None:
            match = re.match(r"^\s+- (\S+)", line)
            if not match:
                raise SystemExit(f"splice: unparsed line {line!r}")
            current = [match.group(1), [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            name, text = current
            if name in found:
                raise SystemExit(f"splice: {name} appears twice")
            found[name] = "\n".join(text)
            order.append(name)
            current = None
    if current is not None:
        raise SystemExit(f"splice: entry {current[0]} does not end")
    return found, order


def connections(text):
    """The pins of a net entry, before its first '+'."""
    head = text.split(" + ", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def routing(text):
    """The routing lines of a net entry, from its '+ ROUTED' on."""
    index = text.find("+ ROUTED")
    if index < 0:
        return ""
    start = text.rfind("\n", 0, index) + 1
    return text[start:]


def wiring_layers(text):
    """Layers and vias that a net entry's routing uses."""
    text = text.split("+ ROUTED", 1)[-1] if "+ ROUTED" in text else ""
    text = "ROUTED" + text
    layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", text))
    vias = set(re.findall(r"\) (\S+)(?= |$)", text, flags=re.M)) - {"RECT"}
    vias = {via for via in vias if not via.startswith("(") and via not in (";",)}
    return layers, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed DEF before the change")
    parser.add_argument("--edit", required=True, help="patched DEF, the change's nets unrouted")
    parser.add_argument("--route", required=True, help="DEF of the session that routed them")
    parser.add_argument("--nets", required=True, help="the change's nets, one a line")
    parser.add_argument("--taps", help="nets that keep their wires and gain a branch: net, old pin, new pins")
    parser.add_argument("--layers", default=LAYERS_ALLOWED_DEFAULT, help="metal layers the change may use")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        eco_nets = [line.strip() for line in handle if line.strip()]
    taps = {}
    if args.taps:
        with open(args.taps) as handle:
            for line in handle:
                words = line.split()
                if words:
                    taps[words[0]] = [tuple(words[index:index + 2]) for index in range(1, len(words), 2)]
    print(f"splice: {len(taps)} nets that keep their wires and gain a branch")
    allowed = set(args.layers.split(","))
    top = max(int(layer[-1]) for layer in allowed)
    print(f"splice: {len(eco_nets)} nets of the change, on {', '.join(sorted(allowed))}")

    start_lines, start_sections = read_sections(args.start)
    edit_lines, edit_sections = read_sections(args.edit)
    route_lines, route_sections = read_sections(args.route)
    for path, sections in ((args.start, start_sections), (args.edit, edit_sections), (args.route, route_sections)):
        for name in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS"):
            if name not in sections or sections[name][1] is None:
                raise SystemExit(f"splice: {path} has no whole {name} section")
    failures = []

    # Cells and supply wiring as they were
    for name in ("COMPONENTS", "SPECIALNETS", "PINS"):
        start_text = start_lines[start_sections[name][0]:start_sections[name][1] + 1]
        edit_text = edit_lines[edit_sections[name][0]:edit_sections[name][1] + 1]
        if start_text != edit_text:
            failures.append(f"{name} of the patched DEF differs from the start")
    print("splice: components, pins and supply wiring checked against the start")

    # Held nets as they were, and the change's nets routed within its layers
    start_nets, _ = entries(start_lines, start_sections["NETS"])
    edit_nets, edit_order = entries(edit_lines, edit_sections["NETS"])
    route_nets, _ = entries(route_lines, route_sections["NETS"])
    held = 0
    for name in edit_order:
        if name in eco_nets or name in taps:
            continue
        if start_nets.get(name) != edit_nets[name]:
            failures.append(f"held net {name} differs from the start")
        held += 1
    for name in start_nets:
        if name not in edit_nets:
            failures.append(f"net {name} of the start is gone")
    print(f"splice: {held} held nets equal to the start")

    routed = {}
    for name in eco_nets:
        if name not in edit_nets or name not in route_nets:
            failures.append(f"net {name} is missing from the patched or the routed DEF")
            continue
        if connections(edit_nets[name]) != connections(route_nets[name]):
            failures.append(f"net {name} has other pins in the routed DEF")
        text = route_nets[name]
        if " + ROUTED " not in text and "\n      + ROUTED " not in text:
            failures.append(f"net {name} has no routes")
        layers, vias = wiring_layers(text)
        for layer in layers:
            if layer not in allowed:
                failures.append(f"net {name} uses {layer}")
        for via in vias:
            match = VIA_PREFIX.match(via)
            if not match or int(match.group(2)) >= top:
                failures.append(f"net {name} uses via {via}")
        routed[name] = text
    print(f"splice: {len(routed)} routed nets of the change read")

    # Branches of the nets that keep their wires
    branched = {}
    for name, pins in taps.items():
        branch = f"eco2_branch_{name}"
        if name not in edit_nets or name not in start_nets or branch not in route_nets:
            failures.append(f"net {name} or its branch is missing")
            continue
        old_routing = routing(start_nets[name])
        if routing(edit_nets[name]) != old_routing or not old_routing:
            failures.append(f"net {name} does not keep its wires")
        new_pins = sorted(set(connections(edit_nets[name])) - set(connections(start_nets[name])))
        if sorted(set(connections(start_nets[name])) - set(connections(edit_nets[name]))):
            failures.append(f"net {name} loses pins")
        if connections(route_nets[branch]) != sorted(pins) or sorted(pins[1:]) != new_pins:
            failures.append(f"branch of {name} joins other pins")
        text = route_nets[branch]
        layers, vias = wiring_layers(text)
        for layer in layers:
            if layer not in allowed:
                failures.append(f"branch of {name} uses {layer}")
        for via in vias:
            match = VIA_PREFIX.match(via)
            if not match or int(match.group(2)) >= top:
                failures.append(f"branch of {name} uses via {via}")
        lines = routing(text).split("\n")
        if not lines[0].lstrip().startswith("+ ROUTED "):
            failures.append(f"branch of {name} has no routes")
            continue
        lines[0] = "      NEW " + lines[0].lstrip()[len("+ ROUTED "):]
        body = edit_nets[name].rstrip()
        if not body.endswith(";"):
            failures.append(f"net {name} does not end")
            continue
        body = body[:-1].rstrip()
        branched[name] = body + "\n" + "\n".join(lines)
    print(f"splice: {len(branched)} branches read")

    # Vias that the routing session defined
    start_vias, _ = entries(edit_lines, edit_sections["VIAS"])
    route_vias, route_via_order = entries(route_lines, route_sections["VIAS"])
    extra_vias = []
    for name in route_via_order:
        if name in start_vias:
            if start_vias[name] != route_vias[name]:
                failures.append(f"via {name} is defined otherwise")
        else:
            extra_vias.append(route_vias[name])

    if failures:
        for failure in failures[:40]:
            print(f"splice: {failure}")
        print(f"splice: FAIL, {len(failures)} faults")
        sys.exit(1)

    # Write the patched DEF with the routes in place
    out = []
    nets_start, nets_end = edit_sections["NETS"]
    vias_start, vias_end = edit_sections["VIAS"]
    index = 0
    while index < len(edit_lines):
        line = edit_lines[index]
        if index == vias_start and extra_vias:
            count = int(line.split()[1]) + len(extra_vias)
            out.append(f"VIAS {count} ;")
        elif index == vias_end and extra_vias:
            out.extend(extra_vias)
            out.append(line)
        elif nets_start < index < nets_end:
            match = re.match(r"^\s+- (\S+)", line)
            name = match.group(1) if match else None
            text = edit_nets.get(name) if name else None
            if text is None or not line.startswith(text.split("\n")[0]):
                raise SystemExit(f"splice: lost track of NETS at line {index + 1}")
            out.append(routed.get(name, branched.get(name, text)))
            index += text.count("\n") + 1
            continue
        else:
            out.append(line)
        index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"splice: wrote {args.out} with {len(routed)} nets routed and {len(extra_vias)} vias added")


if __name__ == "__main__":
    main()
