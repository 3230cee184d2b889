#!/usr/bin/env python3
# Revision macro placement check
"""Compare the memories' masters, places and orientations in two routed DEF
files. Sign-off's frozen check covers the outline, ports, pins and pin order,
but not the macros."""

import argparse
import sys


def read_macros(path):
    macros = {}
    section = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if section and words[0] == "-" and len(words) > 2 and words[2].startswith("RM_IHPSG13"):
                macros[words[1]] = " ".join(words[2:])
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("other")
    parser.add_argument("--count", type=int, default=11, help="memories expected in each revision")
    args = parser.parse_args()

    base = read_macros(args.base)
    other = read_macros(args.other)
    print(f"compare_macros: {len(base)} memories in {args.base}, {len(other)} in {args.other}")
    failures = []
    for name, macros in ((args.base, base), (args.other, other)):
        if len(macros) != args.count:
            failures.append(f"{len(macros)} memories in {name}, not {args.count}")
    for name in sorted(set(base) | set(other)):
        if base.get(name) != other.get(name):
            failures.append(f"{name}: {other.get(name, 'missing')} against the base's {base.get(name, 'missing')}")
    for failure in failures:
        print(f"compare_macros: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("compare_macros: PASS, every memory has the base's master, place and orientation")


if __name__ == "__main__":
    main()
