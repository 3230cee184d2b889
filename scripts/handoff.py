#!/usr/bin/env python3
# Hand-off assembly
"""Copy one revision's hand-off views into a folder and write its manifest.

The layout must be the one that the revision's last whole sign-off run
judged, and that run must have passed; the SPEF files are that run's."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def included(config):
    """The configuration and every file that it includes, in order."""
    files = [config]
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    names = data.get("include", [])
    for name in [names] if isinstance(names, str) else names:
        files.extend(included(name))
    return files


def fail(message):
    sys.exit(f"handoff: FAIL {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--design", default="coypu_demod")
    parser.add_argument("--config", required=True, help="the revision's sign-off configuration")
    parser.add_argument("--build", required=True, help="the revision's build folder")
    parser.add_argument("--signoff", required=True, help="the folder of its whole sign-off run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = args.design
    build = args.build
    views = os.path.join(build, "views")
    parasitics = os.path.join(args.signoff, "parasitics")
    files = [
        ("GDS", os.path.join(build, "6_final.gds"), f"{design}.gds"),
        ("LEF", os.path.join(build, "6_final.lef"), f"{design}.lef"),
        ("netlist", os.path.join(build, "6_final.v"), f"{design}.v"),
        ("netlist with supplies", os.path.join(build, "6_final_pg.v"), f"{design}_pg.v"),
        ("SPEF slow, maximum RC", os.path.join(parasitics, "slow_1p08V_125C.spef"), f"{design}_slow.spef"),
        ("SPEF fast, minimum RC", os.path.join(parasitics, "fast_1p32V_m40C.spef"), f"{design}_fast.spef"),
    ]
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            name = f"{design}_{mode}_{corner}.lib"
            files.append((f"Liberty {mode} {corner}", os.path.join(views, name), name))
        files.append((f"SDC {mode}", os.path.join(views, f"{design}_{mode}.sdc"), f"{design}_{mode}.sdc"))
    for path in included(args.config):
        files.append(("sign-off", path, os.path.join("signoff", os.path.basename(path))))
    for _, path, _ in files:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # Take only a passed whole run of this very layout
    report_path = os.path.join(args.signoff, "report.json")
    if not os.path.isfile(report_path):
        fail(f"{report_path} is missing")
    with open(report_path) as handle:
        report = json.load(handle)
    if report.get("verdict") != "PASS" or report.get("not_run"):
        fail(f"the sign-off run in {args.signoff} is no passed whole run: verdict "
             f"{report.get('verdict', 'missing')}, not run {report.get('not_run') or 'none'}")
    verdict = f"SIGNOFF PASS {report.get('name', '?')}, signoff {report.get('version', '?')}"
    if report.get("release"):
        verdict += ", release run"
    inputs = report.get("inputs", {})
    for kind in ("def", "gds"):
        path = os.path.join(build, f"6_final.{kind}")
        if inputs.get(path) != sha256(path):
            fail(f"the sign-off run in {args.signoff} judged another {path}")
    print(f"handoff: {args.revision}: sign-off run in {args.signoff}: {verdict}")

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.strip()
    if not commit:
        fail("no git commit")
    if changed:
        commit += " (with uncommitted changes)"

    # Copy the views and list them with their digests
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    rows = []
    for kind, source, target in files:
        destination = os.path.join(args.out, target)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copyfile(source, destination)
        rows.append((sha256(destination), target, kind, source))
        print(f"handoff: {args.revision}: {kind:24} {target}")

    with open(os.path.join(args.out, "MANIFEST"), "w") as manifest:
        manifest.write(f"# {design} hand-off, revision {args.revision}\n")
        manifest.write("# Written by scripts/handoff.py; do not edit.\n")
        manifest.write(f"# commit: {commit}\n")
        manifest.write(f"# sign-off: {verdict}\n")
        manifest.write(f"# layout: 6_final.def sha256 {sha256(os.path.join(build, '6_final.def'))}\n")
        manifest.write("# sha256, file, view, built from\n")
        for row in rows:
            manifest.write("  ".join(row) + "\n")
    print(f"handoff: {args.revision}: {len(rows)} files and MANIFEST in {args.out}")


if __name__ == "__main__":
    main()
