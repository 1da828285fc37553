#!/usr/bin/env python3
# ============================================================================
# arcs_check.py : clock tree path arcs of the views against the tap report
#                 and the read-back's flat timing
# ============================================================================
# usage: arcs_check.py HANDOFF_DIR CHECK_LOGS
#        arcs_check.py swap HANDOFF_DIR OUT_DIR LEVEL CORNER FROM_CORNER
#
# Each view's min_clock_tree_path is the earliest flip-flop clock arrival
# from its clk pin on the early side and max_clock_tree_path the latest on
# the late side (flow/handoff/clock_arcs.tcl). They are compared, corner by
# corner, with figures of the same corner that other sessions give:
#
# tap   vlsu_taps.rpt (flow/vlsu/tap_report.tcl, the top's platform
#       extraction, the partitions' flow views), late rising arrivals only:
#       - the top's max against the latest of its own registers and of each
#         partition tap plus that partition's max arc;
#       - the top's min, an early figure, at most the earliest of the same
#         late figures, each partition tap plus that partition's min arc;
#       - each partition's mean insertion behind the tap between its min
#         and max arc.
#       The tap report counts from the clock edge at the input of the SDC's
#       driver on the top's clk, the top's arcs from the pin, so the
#       report's delay from the port to its load (the "clk" segment) is
#       taken off.
# flat  the read-back's sessions at SS and FF (readback.tcl), rise and fall:
#       - the top's arcs against the earliest early and latest late arrival
#         over every flip-flop of the flat netlist, less the arrival at the
#         clk port's load;
#       - each partition instance's arcs against the earliest early and
#         latest late arrival at its flip-flops in flat timing, less the
#         arrival at its clk pin in the views session.
#       TT has no flat timing run, so TT is compared with the tap report only.
# order each arc falls from SS to TT to FF, and no min is above its max.
#
# A figure within TOLERANCE (ps) of its reference passes.
import re
import shutil
import sys
from pathlib import Path

# The arcs count from an edge at the pin with no driver on it, while in the
# references the pins are driven: the top's clk by the SDC's
# BUFx4_ASAP7_75t_R, whose arrival at the port's load is taken off but whose
# slew still slows the first stages, and each partition's clk by its tap
# buffer. On R3 that put the references up to 8.8 ps after the arcs at SS
# (the top's min rise, at u_slice3) and 5.0 ps at FF, never before them. The
# closest arcs of two corners lie 15.8 ps apart (the center's min rise at TT
# and FF), so a view with its neighbour corner's arcs still misses by more
# than the tolerance where flat timing compares, and the corner order
# catches it everywhere.
TOLERANCE = 10.0

LEVELS = ("vlsu_slice", "vlsu_center", "vlsu")
CORNERS = ("SS", "TT", "FF")
FLAT_CORNERS = ("SS", "FF")
TAP_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
INSTANCES = {"vlsu_slice": ("u_slice0", "u_slice1", "u_slice2", "u_slice3"), "vlsu_center": ("u_center",)}
ARCS = ("min_rise", "min_fall", "max_rise", "max_fall")

NUMBER = r"([-+0-9.eE]+)"


def clk_group(text):
    start = re.search(r'^\s*pin\("clk"\)\s*\{', text, re.M)
    if start is None:
        return None
    depth = 0
    for index in range(start.start(), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start.start(), index + 1
    return None


def view_arcs(path):
    """{min_rise: T, ...} of a view, or None"""
    text = path.read_text()
    span = clk_group(text)
    if span is None:
        return None
    group = text[span[0]:span[1]]
    arcs = {}
    for side in ("min", "max"):
        match = re.search(rf"timing_type : {side}_clock_tree_path;\s*cell_rise\(scalar\)\s*\{{\s*"
                          rf"values\(\"{NUMBER}\"\);\s*\}}\s*cell_fall\(scalar\)\s*\{{\s*values\(\"{NUMBER}\"\);",
                          group)
        if match is None:
            return None
        arcs[f"{side}_rise"] = float(match.group(1))
        arcs[f"{side}_fall"] = float(match.group(2))
    return arcs


def tap_report(path):
    """{corner: {"pins": {inst: (pin, insertion)}, "top": [(least, greatest)], "drive": D}}"""
    sections = {}
    corner = None
    for line in path.read_text().splitlines():
        match = re.match(r"^corner (\w+)$", line)
        if match:
            corner = TAP_CORNERS.get(match.group(1))
            if corner:
                sections[corner] = {"pins": {}, "top": [], "drive": None}
            continue
        if corner is None:
            continue
        section = sections[corner]
        match = re.match(rf"^(u_slice\d|u_center)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s*$", line)
        if match:
            section["pins"][match.group(1)] = (float(match.group(2)), float(match.group(3)))
        match = re.match(rf"^top \w+ registers: \d+, spread {NUMBER} ps \({NUMBER} to {NUMBER}\)", line)
        if match:
            section["top"].append((float(match.group(2)), float(match.group(3))))
        match = re.match(rf"^clk\s+clk\s+\S+\s+-\s+{NUMBER}\s*$", line)
        if match:
            section["drive"] = float(match.group(1))
    return sections


def readback(logs):
    """{(kind, corner): {(what, name): {min_rise: T, ...}}} from the ARCS lines"""
    found = {}
    for kind in ("views", "flat"):
        for corner in FLAT_CORNERS:
            log = logs / f"{kind}_{corner}.log"
            if not log.is_file():
                continue
            lines = {}
            done = False
            for line in log.read_text().splitlines():
                words = line.split()
                if words[:3] != ["ARCS", kind, corner]:
                    continue
                if words[3:] == ["done"]:
                    done = True
                    continue
                lines[(words[3], words[4])] = dict(zip(ARCS, map(float, words[6:10])))
            if done:
                found[(kind, corner)] = lines
    return found


class Check:
    def __init__(self):
        self.rows = []
        self.failures = 0
        self.missing = 0

    def compare(self, name, figure, reference, bound="near"):
        """near: |figure - reference| within TOLERANCE; below: figure at most
        reference + TOLERANCE; within: reference inside the pair FIGURE, the
        difference being its distance outside"""
        if bound == "within":
            low, high = figure
            difference = max(low - reference, reference - high, 0.0)
            shown = f"{low:.1f} to {high:.1f}"
        elif bound == "below":
            difference = figure - reference
            shown = f"{figure:.1f}"
        else:
            difference = figure - reference
            shown = f"{figure:.1f}"
        passed = difference <= TOLERANCE if bound == "below" else abs(difference) <= TOLERANCE
        self.failures += not passed
        self.rows.append(f"{'PASS' if passed else 'FAIL'} {name:<40} {difference:+8.1f} {TOLERANCE:6.1f}"
                         f"   view {shown}, reference {reference:.1f}")

    def unable(self, name, reason):
        self.failures += 1
        self.missing += 1
        self.rows.append(f"FAIL {name:<40} {reason}")


def main():
    folder = Path(sys.argv[1])
    logs = Path(sys.argv[2])
    check = Check()

    views = {}
    for level in LEVELS:
        for corner in CORNERS:
            path = folder / level / f"{level}_{corner}.lib"
            arcs = view_arcs(path) if path.is_file() else None
            if arcs is None:
                check.unable(f"{level}.{corner}.view", f"no clock tree path arcs on clk in {path}")
            else:
                views[(level, corner)] = arcs

    taps_path = folder / "vlsu" / "vlsu_taps.rpt"
    taps = tap_report(taps_path) if taps_path.is_file() else {}
    timed = readback(logs)

    # ------------------------------------------------------------------------
    # Tap report, every corner
    # ------------------------------------------------------------------------

    for corner in CORNERS:
        section = taps.get(corner)
        if not section or len(section["pins"]) != 5 or not section["top"] or section["drive"] is None:
            check.unable(f"tap.{corner}", f"no complete {corner} section in {taps_path}")
            continue
        for level, instances in INSTANCES.items():
            arcs = views.get((level, corner))
            if arcs is None:
                continue
            insertion = section["pins"][instances[0]][1]
            check.compare(f"{level}.{corner}.tap.mean_insertion", (arcs["min_rise"], arcs["max_rise"]),
                          insertion, "within")
        top = views.get(("vlsu", corner))
        if top is None or any((level, corner) not in views for level in INSTANCES):
            continue
        latest = max(greatest for _, greatest in section["top"])
        earliest = min(least for least, _ in section["top"])
        for level, instances in INSTANCES.items():
            for instance in instances:
                pin = section["pins"][instance][0]
                latest = max(latest, pin + views[(level, corner)]["max_rise"])
                earliest = min(earliest, pin + views[(level, corner)]["min_rise"])
        check.compare(f"vlsu.{corner}.tap.max_rise", top["max_rise"], latest - section["drive"])
        check.compare(f"vlsu.{corner}.tap.min_rise", top["min_rise"], earliest - section["drive"], "below")

    # ------------------------------------------------------------------------
    # Flat timing of the read-back, SS and FF
    # ------------------------------------------------------------------------

    for corner in FLAT_CORNERS:
        flat = timed.get(("flat", corner))
        pins = timed.get(("views", corner))
        if flat is None or pins is None:
            check.unable(f"flat.{corner}", f"no ARCS lines of the read-back at {corner} in {logs}")
            continue
        top = views.get(("vlsu", corner))
        if top is not None:
            drive = flat[("drive", "clk")]
            every = flat[("registers", "all")]
            for arc in ARCS:
                check.compare(f"vlsu.{corner}.flat.{arc}", top[arc], every[arc] - drive[arc])
        for level, instances in INSTANCES.items():
            arcs = views.get((level, corner))
            if arcs is None:
                continue
            for instance in instances:
                registers = flat[("registers", instance)]
                pin = pins[("pin", instance)]
                for arc in ARCS:
                    check.compare(f"{level}.{corner}.flat.{instance}.{arc}", arcs[arc],
                                  registers[arc] - pin[arc])

    # ------------------------------------------------------------------------
    # Order of the corners and of min and max
    # ------------------------------------------------------------------------

    order = []
    for level in LEVELS:
        if any((level, corner) not in views for corner in CORNERS):
            continue
        for arc in ARCS:
            figures = [views[(level, corner)][arc] for corner in CORNERS]
            passed = figures[0] > figures[1] > figures[2]
            check.failures += not passed
            order.append(f"{'PASS' if passed else 'FAIL'} {level + '.corners.' + arc:<40} "
                         f"{' > '.join(f'{figure:.1f}' for figure in figures)} at SS, TT and FF"
                         + ("" if passed else ": a view holds another corner's arcs"))
        for corner in CORNERS:
            arcs = views[(level, corner)]
            for edge in ("rise", "fall"):
                passed = arcs[f"min_{edge}"] <= arcs[f"max_{edge}"]
                check.failures += not passed
                if not passed:
                    order.append(f"FAIL {level + '.' + corner + '.min_max.' + edge:<40} "
                                 f"min {arcs[f'min_{edge}']:.1f} above max {arcs[f'max_{edge}']:.1f}")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    print("Clock tree path arcs of the Liberty views (ps), checked by flow/handoff/arcs_check.py")
    print(f"{'view':<22} {'min rise':>9} {'min fall':>9} {'max rise':>9} {'max fall':>9}")
    for level in LEVELS:
        for corner in CORNERS:
            arcs = views.get((level, corner))
            if arcs:
                print(f"{level + '_' + corner + '.lib':<22} " + " ".join(f"{arcs[arc]:9.1f}" for arc in ARCS))
    print()
    print(f"Against the tap report (all corners, rising edge, late) and the read-back's flat timing")
    print(f"(SS and FF only: TT has no flat run, so TT is compared with the tap report only).")
    print(f"Difference view - reference, tolerance {TOLERANCE:.1f} ps.")
    for row in check.rows + order:
        print(row)
    print(f"arcs_check: {'FAILED (%d)' % check.failures if check.failures else 'passed'}")
    sys.exit(1 if check.failures else 0)


def swap():
    """A copy of the views and the tap report in OUT_DIR in which LEVEL's view
    at CORNER carries the arcs of its view at FROM_CORNER"""
    folder, out, level, corner, source = Path(sys.argv[2]), Path(sys.argv[3]), *sys.argv[4:7]
    shutil.rmtree(out, ignore_errors=True)
    for name in LEVELS:
        (out / name).mkdir(parents=True)
        for each in CORNERS:
            shutil.copy(folder / name / f"{name}_{each}.lib", out / name)
    shutil.copy(folder / "vlsu" / "vlsu_taps.rpt", out / "vlsu")
    arcs = view_arcs(folder / level / f"{level}_{source}.lib")
    target = out / level / f"{level}_{corner}.lib"
    text = target.read_text()
    start, end = clk_group(text)
    group = text[start:end]
    for side in ("min", "max"):
        for edge in ("rise", "fall"):
            group = re.sub(rf"(timing_type : {side}_clock_tree_path;.*?cell_{edge}\(scalar\)\s*\{{\s*values\(\")"
                           rf"{NUMBER}(\"\);)", lambda match: f"{match.group(1)}{arcs[f'{side}_{edge}']:.3f}"
                           f"{match.group(3)}", group, count=1, flags=re.S)
    target.write_text(text[:start] + group + text[end:])
    print(f"{target}: arcs of {level}_{source}.lib")


if __name__ == "__main__":
    if sys.argv[1] == "swap":
        swap()
    else:
        main()
