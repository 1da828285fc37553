#!/usr/bin/env python3
# ============================================================================
# manifest.py : manifest of the hand-off folder
# ============================================================================
# usage: manifest.py HANDOFF_DIR SECONDS
import datetime
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path

from sources import StampError, read_stamp

LEVELS = ("vlsu", "vlsu_slice", "vlsu_center")


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def content(level, name):
    results = f"{os.environ.get('HANDOFF_FLOW', 'build/flow')}/{level}/results/asap7/{level}/base"
    views = f"flow/handoff/views.tcl on {results}/6_final.odb"
    stem = name[len(level) + 1:] if name.startswith(level + "_") else name
    if name == f"{level}.gds":
        return "layout", f"copy of {results}/6_final.gds"
    if name == f"{level}.lef":
        return "LEF abstract", views + " (SS session)"
    if name == f"{level}.v":
        return "netlist", views + " (SS session)"
    if name.endswith(".lib"):
        return (f"Liberty at {stem[:-4]}", views + f" and the {stem[:-4]} SPEF, clock tree path arcs "
                "by flow/handoff/clock_arcs.tcl")
    if name.endswith(".insertion"):
        return f"mean, least, greatest register arrival at {stem[:-10]} (ps)", views
    if name.endswith(".spef"):
        return f"parasitics, corner {stem[:-5]}", f"copy of build/signoff/{level}/parasitics/{stem}"
    if name.endswith(".sdc"):
        budgets = ", with the partition's port budgets" if level != "vlsu" else ""
        return f"SDC, mode {stem[:-4]}{budgets}", views + f" from constraints/{level}.sdc"
    if name.endswith("taps.rpt"):
        return "tap arrivals at SS, TT and FF", f"flow/vlsu/tap_report.tcl of HEAD on {results}/6_final.odb, extracted anew"
    if name.endswith(".tcl"):
        return "clock tree script", f"git show HEAD:flow/vlsu/{name}"
    return "", ""


def main():
    folder = Path(sys.argv[1])
    seconds = int(sys.argv[2])
    # Each level's run is named by the stamp that its last layout step
    # wrote beside the database, never by a default
    flow = os.environ.get("HANDOFF_FLOW", "build/flow")
    stamps = {}
    for level in LEVELS:
        try:
            stamps[level] = read_stamp(flow, level)
        except StampError as error:
            print(f"FAIL manifest: {error}")
            sys.exit(1)
    changed = git("status", "--porcelain")
    lines = [
        "Minla-VLSU hand-off views",
        "=========================",
        "",
        f"Written by make handoff (flow/handoff/build.sh) on "
        f"{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC in {seconds} s.",
        f"Commit {git('rev-parse', 'HEAD')}, working tree "
        + (f"dirty ({len(changed.splitlines())} files changed or new)." if changed else "clean."),
        "",
    ]
    for level in LEVELS:
        report = Path(f"build/signoff/{level}/report.json")
        verdict = json.loads(report.read_text()).get("verdict", "?") if report.is_file() else "none"
        stamp = stamps[level]
        tree = f", tree {stamp['tree']}" if stamp.get("tree") else ""
        lines.append(f"{level}: run {stamp['run']} (commit {stamp['commit'][:12]}{tree}, stamp {stamp['path']}), "
                     f"sign-off run {report.parent} ({verdict})")
    lines += ["", f"{'File':<44} {'Bytes':>11}  {'SHA-256':<16}  Content, made by", ""]
    for level in LEVELS:
        for path in sorted((folder / level).rglob("*")):
            if not path.is_file():
                continue
            what, source = content(level, path.name)
            lines.append(f"{str(path.relative_to(folder)):<44} {path.stat().st_size:>11,}  "
                         f"{digest(path)}  {what}, {source}")
    lines += [
        "",
        "The SPEF files of SS, TT and FF hold one OpenRCX extraction each level, made by the",
        "sign-off run with the platform's rules (one model) and the via resistances that the",
        "rules lack. fakeram7_256x32 has no layout in the platform, so its cells in the GDS",
        "files are empty and must be filled from the SRAM's own GDS. The tap report times the",
        "top with the partitions' views in build/flow/blocks, as top-taps does, and with the",
        "top's platform extraction written again beside its database.",
        "Session logs are in logs/, the read-back check in check/ and readback.txt.",
    ]
    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
