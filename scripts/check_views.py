#!/usr/bin/env python3
# Hand-off view check
"""Compare the block's timing models with its LEF abstract."""

import argparse
import fnmatch
import re
import sys


def lef_pins(path):
    pins = {}
    name = None
    in_macro = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = True
            elif in_macro and words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "use": "SIGNAL"}
            elif name and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1].lower()
            elif name and words[0] == "USE":
                pins[name]["use"] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return {pin: info for pin, info in pins.items() if info["use"] == "SIGNAL"}


def liberty_pins(path):
    pins = {}
    name = None
    depth = 0
    pin_depth = None
    with open(path) as lib:
        for line in lib:
            match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
            if match:
                name = match.group(1)
                pins[name] = {"direction": None, "arcs": []}
                pin_depth = depth
            elif name:
                direction = re.match(r'\s*direction\s*:\s*(\w+)', line)
                related = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
                kind = re.match(r'\s*timing_type\s*:\s*(\w+)', line)
                if direction:
                    pins[name]["direction"] = direction.group(1)
                if related:
                    pins[name]["arcs"].append([related.group(1), None])
                if kind and pins[name]["arcs"]:
                    pins[name]["arcs"][-1][1] = kind.group(1)
            depth += line.count("{") - line.count("}")
            if name and depth <= pin_depth:
                name = None
    return pins


def liberty_buses(path):
    types = {}
    buses = {}
    kind = None
    bus = None
    with open(path) as lib:
        for line in lib:
            type_start = re.match(r'\s*type\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
            bus_start = re.match(r'\s*bus\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
            field = re.match(r'\s*(bit_width|bit_from|bit_to|bus_type)\s*:\s*"?([\w]+)"?', line)
            if type_start:
                kind = type_start.group(1)
                types[kind] = {}
            elif bus_start:
                bus = bus_start.group(1)
                buses[bus] = None
                kind = None
            elif field and kind is not None and field.group(1) != "bus_type":
                types[kind][field.group(1)] = int(field.group(2))
            elif field and bus is not None and field.group(1) == "bus_type":
                buses[bus] = field.group(2)
                bus = None
    return {name: types.get(kind, {}) for name, kind in buses.items()}


def lef_buses(pins):
    buses = {}
    for pin in pins:
        match = re.match(r"(.+)\[(\d+)\]$", pin)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
    return {name: {"bit_width": len(bits), "bit_from": max(bits), "bit_to": min(bits)}
            for name, bits in buses.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--clocks", default="clk,reg_clk")
    parser.add_argument("--held", action="append", default=[],
                        help="MODE=PIN,PIN: pins without arcs in the mode (case analysis holds them or their driver)")
    args = parser.parse_args()

    clocks = set(args.clocks.split(","))
    held = {}
    for entry in args.held:
        mode, names = entry.split("=", 1)
        held[mode] = set(names.split(","))
    expected = lef_pins(args.lef)
    if not expected:
        sys.exit(f"check_views: no signal pins in {args.lef}")
    print(f"check_views: {len(expected)} signal pins in {args.lef}")

    failures = 0
    for path in args.liberty:
        mode = next((name for name in held if f"_{name}_" in path), None)
        if mode is None:
            print(f"check_views: FAIL {path}: no --held entry names its mode")
            failures += 1
            continue
        pins = liberty_pins(path)
        missing = sorted(set(expected) - set(pins))
        extra = sorted(set(pins) - set(expected))
        turned = sorted(pin for pin in expected if pin in pins
                        and pins[pin]["direction"] != expected[pin]["direction"])
        untimed = sorted(pin for pin in expected if pin in pins
                         and pin not in clocks
                         and not any(fnmatch.fnmatchcase(pin, held_pin) for held_pin in held[mode])
                         and not any(related in clocks for related, _ in pins[pin]["arcs"]))
        model_buses = liberty_buses(path)
        abstract_buses = lef_buses(expected)
        widths = sorted(name for name in abstract_buses
                        if model_buses.get(name) != abstract_buses[name])
        arcs = sum(len(pin["arcs"]) for pin in pins.values())
        for label, names in (("missing", missing), ("extra", extra),
                             ("direction differs", turned), ("no arc to a clock", untimed),
                             ("bus width or range differs", widths)):
            if names:
                failures += 1
                shown = ", ".join(names[:8]) + (f" and {len(names) - 8} more" if len(names) > 8 else "")
                print(f"check_views: FAIL {path}: {len(names)} pins {label}: {shown}")
        print(f"check_views: {path}: {len(pins)} pins, {len(model_buses)} buses, "
              f"{arcs} arcs, mode {mode}")

    if failures:
        sys.exit(f"check_views: {failures} failures")
    print(f"check_views: PASS, {len(args.liberty)} models agree with the abstract")


if __name__ == "__main__":
    main()
