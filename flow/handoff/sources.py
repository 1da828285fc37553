#!/usr/bin/env python3
# ============================================================================
# sources.py : routed databases and their sign-off extraction
# ============================================================================
# usage: sources.py FLOW_ROOT SIGNOFF_ROOT LEVEL...
import hashlib
import json
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    flow_root = Path(sys.argv[1])
    signoff_root = Path(sys.argv[2])
    failures = 0
    for level in sys.argv[3:]:
        # The sign-off names the database by its place in build/flow
        name = f"build/flow/{level}/results/asap7/{level}/base/6_final.odb"
        database = flow_root / level / "results/asap7" / level / "base/6_final.odb"
        report = signoff_root / level / "report.json"
        if not database.is_file() or not report.is_file():
            print(f"FAIL {level}: missing {database if not database.is_file() else report}")
            failures += 1
            continue
        # The parasitics come from the level's last sign-off run, so that run
        # must have read the database that the views are written from.
        run = json.loads(report.read_text())
        recorded = run.get("inputs", {}).get(name)
        if recorded != digest(database):
            print(f"FAIL {level}: {report} was not run on the present {database}; run signoff again")
            failures += 1
            continue
        missing = [corner for corner in ("SS", "TT", "FF")
                   if not (signoff_root / level / "parasitics" / f"{corner}.spef").is_file()]
        if missing:
            print(f"FAIL {level}: no sign-off SPEF for {', '.join(missing)}")
            failures += 1
            continue
        print(f"PASS {level}: {database} is the database of {report} ({run.get('verdict')})")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
