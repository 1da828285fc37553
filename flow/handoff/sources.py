#!/usr/bin/env python3
# ============================================================================
# sources.py : routed databases and their sign-off extraction
# ============================================================================
# usage: sources.py FLOW_ROOT SIGNOFF_ROOT LEVEL...
#        sources.py bad SCRATCH_DIR FLOW_ROOT
import hashlib
import json
import shutil
import sys
from pathlib import Path

# The last layout step of each level (the $(1)-eco rule of flow/flow.mk,
# top-eco of flow/vlsu/top.mk) writes this stamp in the level's ORFS work
# folder, after do-gds: the run name from SIGNOFF_RUN ("unnamed" without
# it), the commit and state of the checkout and the digest of the database
# it left. The manifest names the runs from these stamps.
STAMP = "run.stamp"
STAMP_KEYS = ("run", "commit", "database")


class StampError(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def database_of(flow_root, level):
    return Path(flow_root) / level / "results/asap7" / level / "base/6_final.odb"


def read_stamp(flow_root, level):
    """The level's run stamp as a dict, or StampError when it is missing,
    incomplete or written for another database than the present one"""
    path = Path(flow_root) / level / STAMP
    if not path.is_file():
        raise StampError(f"no run stamp {path}, which the level's last layout step writes after "
                         f"do-gds: the run that made the database is not known")
    fields = {}
    for line in path.read_text().splitlines():
        key, _, value = line.strip().partition(" ")
        if key:
            fields[key] = value.strip()
    missing = [key for key in STAMP_KEYS if not fields.get(key)]
    if missing:
        raise StampError(f"run stamp {path} gives no {', '.join(missing)}")
    database = database_of(flow_root, level)
    if not database.is_file():
        raise StampError(f"run stamp {path} without a database {database}")
    if fields["database"] != digest(database):
        raise StampError(f"run stamp {path} was written for another database than the present "
                         f"{database}, which changed after the last layout step")
    fields["path"] = str(path)
    return fields


def bad(scratch, flow_root):
    """A flow folder whose stamps are missing or stale must be refused: each
    case must fail with its own reason, and the same folder with a good
    stamp must pass."""
    scratch = Path(scratch)
    shutil.rmtree(scratch, ignore_errors=True)
    level = "vlsu_center"
    real = database_of(flow_root, level).resolve()
    folder = database_of(scratch, level).parent
    folder.mkdir(parents=True)
    (folder / "6_final.odb").symlink_to(real)
    stamp = scratch / level / STAMP
    good = f"run bad-input\ncommit 0000000\ndatabase {digest(real)}\n"
    cases = [
        ("missing stamp", None, "no run stamp"),
        ("stale stamp", good.replace(digest(real), "0" * 64), "another database"),
        ("stamp without a run name", good.replace("run bad-input", "run "), "gives no run"),
        ("good stamp", good, None),
    ]
    failures = 0
    for name, text, expected in cases:
        if text is not None:
            stamp.write_text(text)
        try:
            read_stamp(scratch, level)
            reason = None
        except StampError as error:
            reason = str(error)
        if expected is None and reason is None or expected and reason and expected in reason:
            print(f"PASS {name}: {reason or 'accepted'}")
        else:
            print(f"FAIL {name}: {reason or 'accepted'}, expected {expected or 'acceptance'}")
            failures += 1
    shutil.rmtree(scratch, ignore_errors=True)
    print(f"stamps bad input: {'FAILED (%d)' % failures if failures else 'passed'}")
    sys.exit(1 if failures else 0)


def main():
    if sys.argv[1] == "bad":
        bad(sys.argv[2], sys.argv[3])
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
        # The manifest names the run from the stamp of the step that made
        # the database, so a missing or stale one stops the views here.
        try:
            stamp = read_stamp(flow_root, level)
        except StampError as error:
            print(f"FAIL {level}: {error}")
            failures += 1
            continue
        print(f"PASS {level}: {database} is the database of {report} ({run.get('verdict')}), "
              f"run {stamp['run']} by its stamp")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
