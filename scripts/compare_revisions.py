#!/usr/bin/env python3
# Revision outline and pin check
"""Compare the outline, pins and macros of two routed DEF files."""

import argparse
import re
import sys


def read_def(path):
    die = None
    pins = {}
    macros = {}
    section = None
    current = None
    with open(path) as handle:
        text = handle.read()
    die_match = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if die_match:
        die = " ".join(die_match.group(1).split())
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("PINS", "COMPONENTS") and len(words) > 1:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            current = None
            continue
        # Placed or fixed, a pin counts by its layer, shape and place alone
        if section == "PINS":
            if words[0] == "-":
                current = words[1]
                pins[current] = []
            if current is not None:
                pins[current].append(" ".join(words).replace("+ FIXED", "+ PLACED"))
        elif section == "COMPONENTS" and words[0] == "-" and words[2].startswith("RM_IHPSG13"):
            macros[words[1]] = " ".join(words[2:])
    return die, {name: " ".join(lines) for name, lines in pins.items()}, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("other")
    args = parser.parse_args()

    base_die, base_pins, base_macros = read_def(args.base)
    other_die, other_pins, other_macros = read_def(args.other)
    failures = []
    if base_die is None or other_die is None:
        failures.append("a DEF has no DIEAREA")
    elif base_die != other_die:
        failures.append(f"die {other_die} differs from the base's {base_die}")
    if not base_pins:
        failures.append(f"no pins in {args.base}")
    if list(base_pins) != list(other_pins):
        failures.append(f"pin names or order differ: {len(base_pins)} in the base, {len(other_pins)} here")
    moved = sorted(name for name in base_pins if name in other_pins and base_pins[name] != other_pins[name])
    if moved:
        failures.append(f"{len(moved)} pins differ in layer, shape or place: " + ", ".join(moved[:8]))
    if len(base_macros) != 11:
        failures.append(f"{len(base_macros)} macros in the base, not 11")
    shifted = sorted(name for name in base_macros if base_macros[name] != other_macros.get(name))
    if shifted or set(other_macros) - set(base_macros):
        failures.append(f"{len(shifted)} macros differ in master, place or orientation: " + ", ".join(shifted[:4]))

    print(f"compare_revisions: die {base_die}, {len(base_pins)} pins, {len(base_macros)} macros in the base")
    for failure in failures:
        print(f"compare_revisions: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("compare_revisions: PASS, outline, pins in order and macros equal the base's")


if __name__ == "__main__":
    main()
