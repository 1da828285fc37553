#!/usr/bin/env python3
# ============================================================================
# margin_paths.py : split the worst paths of scripts/margin_paths.tcl into
#                   cell, wire and clock skew
# ============================================================================
# usage: scripts/margin_paths.py REPORT [COUNT]
#
# Reads one report of scripts/margin_paths.tcl (report_checks with the clock
# paths expanded and the input pins listed) and gives, for each endpoint:
# its unit (the endpoint's first level of hierarchy), its logic depth (the
# cells from the launch register's output or the input port to the
# endpoint, and how many of them are buffers or inverters), and its delay
# split into cell delay (clock-to-output included), wire delay, and clock
# skew (capture clock latency less launch clock latency, plus the
# reconvergence pessimism credit), with the uncertainty and the setup or
# hold time as the rest. The parts must add up to the reported slack within
# 0.2 ps, or the script fails, as it fails on any line it cannot read.

import re
import sys

LINE = re.compile(r"^\s*(?P<fanout>\d+)?\s+(?P<delay>-?\d+\.\d+)\s+(?P<time>-?\d+\.\d+)\s+"
                  r"(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)\s*$")
EVENT = re.compile(r"^\s*(?P<delay>-?\d+\.\d+)\s+(?P<time>-?\d+\.\d+)\s+(?:[\^v]\s+)?(?P<text>[a-z_].*)$")
TOTAL = re.compile(r"^\s+(?P<time>-?\d+\.\d+)\s+(?P<text>data (arrival|required) time)$")
SLACK = re.compile(r"^\s+(?P<slack>-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
BUFFER = re.compile(r"^(BUF|INV|HB\d|CKINV|CKBUF)")


def fail(message):
    sys.exit(f"margin_paths.py: {message}")


def unit_of(pin):
    # Instance names keep the RTL's hierarchy up to the first '/'; a point
    # with none is a register of the level itself, or a partition at the top
    if "/" not in pin:
        return pin if re.fullmatch(r"u_[a-z]+\d*", pin) else "level"
    head = pin.split("/")[0]
    if head.startswith(("place", "wire", "load_slew", "split", "rebuffer", "hold", "clkbuf",
                        "delaybuf", "max_length", "input", "output", "fanout", "eco_buf")):
        return "top-level buffer"
    head = re.sub(r"\[\d+\]", "[*]", head)
    return head.split(".")[0] if head.startswith("g_") else head


def split_path(lines, delay_type):
    start = end = None
    start_port = end_port = False
    for i, line in enumerate(lines):
        # The kind of point follows its name, on the same line or the next
        kind = " ".join(lines[i:i + 2])
        if line.startswith("Startpoint: "):
            start = line.split()[1]
            start_port = "(input port" in kind
        elif line.startswith("Endpoint: "):
            end = line.split()[1]
            end_port = "(output port" in kind
    if start is None or end is None:
        fail("a path without start or end point")

    rows = []
    for line in lines:
        if not line.strip() or line.startswith(("Startpoint", "Endpoint", "Path ", "Fanout", "---",
                                                "            (", "          (")):
            continue
        for pattern, kind in ((LINE, "pin"), (TOTAL, "total"), (EVENT, "event"), (SLACK, "slack")):
            match = pattern.match(line)
            if match:
                rows.append((kind, match.groupdict()))
                break
        else:
            fail(f"unread line: {line!r}")

    totals = [i for i, (kind, _) in enumerate(rows) if kind == "total"]
    if len(totals) != 4:
        fail(f"path to {end}: {len(totals)} arrival or required lines")
    arrival_rows = rows[:totals[0]]
    required_rows = rows[totals[0] + 1:totals[1]]
    slack_rows = [r for k, r in rows if k == "slack"]
    if len(slack_rows) != 1:
        fail(f"path to {end}: no slack")
    slack = float(slack_rows[0]["slack"])

    # Launch: the clock edge, then the start register's clock pin, or for an
    # input port the reference pin's arrival and the external delay
    def edge_of(section):
        for kind, row in section:
            if kind == "event" and re.match(r"clock \S+ \((rise|fall) edge\)", row["text"]):
                return float(row["time"]), True
            if kind == "event" and row["text"] in ("max_delay", "min_delay"):
                return float(row["time"]), False
        return 0.0, False

    period_launch, _ = edge_of(arrival_rows)
    launch_latency = 0.0
    input_delay = 0.0
    data_from = None
    for i, (kind, row) in enumerate(arrival_rows):
        if start_port and kind == "event" and row["text"] == "input external delay":
            input_delay = float(row["delay"])
            launch_latency = float(row["time"]) - input_delay - period_launch
        if kind == "pin" and start_port and row["pin"] == start:
            data_from = i
            break
        if kind == "pin" and not start_port and row["pin"].startswith(start + "/"):
            data_from = i
            launch_latency = float(row["time"]) - period_launch
            break
    if data_from is None:
        fail(f"path to {end}: start {start} not found")

    cell = wire = 0.0
    cells = buffers = 0
    data_rows = arrival_rows[data_from:]
    if start_port:
        # The port's own line carries the input's drive
        cell += float(data_rows[0][1]["delay"])
    for kind, row in data_rows[1:]:
        if kind != "pin":
            fail(f"path to {end}: unexpected line in the data path: {row}")
        if row["fanout"] is not None:
            cell += float(row["delay"])
            if not row["pin"].startswith(start + "/"):
                cells += 1
                if BUFFER.match(row["cell"]):
                    buffers += 1
        else:
            wire += float(row["delay"])
    arrival = float(rows[totals[0]][1]["time"])

    # Capture: the end register's clock pin, or for an output port the
    # reference pin's arrival; a max_delay or min_delay has no clock
    edge, clocked = edge_of(required_rows)
    capture_latency = 0.0
    rest = crpr = output_delay = 0.0
    last_pin_time = edge
    for kind, row in required_rows:
        if kind == "pin":
            last_pin_time = float(row["time"])
            if not end_port and row["pin"].startswith(end + "/"):
                capture_latency = last_pin_time - edge
            continue
        text = row["text"]
        if re.match(r"clock \S+ \((rise|fall) edge\)", text) or text in (
                "clock source latency", "max_delay", "min_delay"):
            continue
        if text.startswith("clock reconvergence pessimism"):
            crpr += float(row["delay"])
        elif text.startswith(("clock uncertainty", "library setup time", "library hold time")):
            rest += float(row["delay"])
        elif text == "output external delay":
            output_delay += float(row["delay"])
            if clocked:
                capture_latency = last_pin_time - edge
        else:
            fail(f"path to {end}: unread event {text!r}")
    required = float(rows[totals[1]][1]["time"])

    skew = capture_latency - launch_latency + crpr
    if delay_type == "max":
        computed = (edge - period_launch) + skew + rest + output_delay - input_delay - cell - wire
    else:
        computed = cell + wire + input_delay - skew - rest - output_delay - (edge - period_launch)
    # The parts must also rebuild the report's own arrival and required times
    if abs(period_launch + launch_latency + input_delay + cell + wire - arrival) > 0.0002:
        fail(f"path to {end}: the parts do not rebuild the arrival time")
    if abs(computed - slack) > 0.0002:
        fail(f"path to {end}: parts give {computed * 1000:.1f} ps, the report {slack * 1000:.1f} ps")
    return {
        "start": start, "end": end,
        "unit": "port" if end_port else unit_of(end), "start_unit": "port" if start_port else unit_of(start),
        "cells": cells, "buffers": buffers, "cell": cell, "wire": wire,
        "launch": launch_latency, "capture": capture_latency, "crpr": crpr, "skew": skew,
        "rest": rest, "io": output_delay - input_delay, "slack": slack, "arrival": arrival,
        "required": required,
    }


def main():
    if len(sys.argv) < 2:
        fail("usage: margin_paths.py REPORT [COUNT]")
    try:
        text = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        fail(str(error))
    if not any(line.startswith("MARGIN END") for line in text):
        fail(f"{sys.argv[1]}: the report did not end")
    delay = [line.split()[2] for line in text if line.startswith("MARGIN DELAY")]
    if delay not in (["max"], ["min"]):
        fail(f"{sys.argv[1]}: no MARGIN DELAY line")
    blocks, block = [], []
    for line in text:
        if line.startswith("MARGIN"):
            continue
        if line.startswith("Startpoint: ") and block:
            blocks.append(block)
            block = []
        block.append(line)
    if block:
        blocks.append(block)
    paths = [split_path(b, delay[0]) for b in blocks if any(l.startswith("Startpoint") for l in b)]
    if not paths:
        fail(f"{sys.argv[1]}: no path")
    # report_checks lists each path group apart: the worst of all groups
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 10
    paths = sorted(paths, key=lambda p: p["slack"])[:count]
    print("rank\tendpoint\tunit\tstart\tdepth\tbuffers\tcell_ps\twire_ps\tskew_ps\tlaunch_ps\t"
          "capture_ps\tcrpr_ps\tio_ps\trest_ps\tslack_ps")
    for rank, p in enumerate(paths, 1):
        print(f"{rank}\t{p['end']}\t{p['unit']}\t{p['start_unit']}\t{p['cells']}\t{p['buffers']}\t"
              f"{p['cell'] * 1000:.1f}\t{p['wire'] * 1000:.1f}\t{p['skew'] * 1000:.1f}\t"
              f"{p['launch'] * 1000:.1f}\t{p['capture'] * 1000:.1f}\t{p['crpr'] * 1000:.1f}\t"
              f"{p['io'] * 1000:.1f}\t{p['rest'] * 1000:.1f}\t{p['slack'] * 1000:.1f}")


if __name__ == "__main__":
    main()
