#!/usr/bin/env python3
# ============================================================================
# crossing_nets.py : routed nets whose low wires cross new cells
# ============================================================================
"""usage: crossing_nets.py DEF BOXES [LAYER...]

DEF is the routed start, BOXES a file of new cells' boxes (xmin ymin xmax
ymax in database units, one a line). Prints the nets that have a wire or
via on the given layers (default M1 M2 M3) over a box.
"""

import re
import sys
from collections import defaultdict

ROW = 270


def read_boxes(path):
    rows = defaultdict(list)
    count = 0
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            x0, y0, x1, y1 = (int(value) for value in line.split())
            for row in range(y0 // ROW, y1 // ROW + 1):
                rows[row].append((x0, y0, x1, y1))
            count += 1
    return rows, count


def crosses(rows, x0, y0, x1, y1):
    for row in range(min(y0, y1) // ROW, max(y0, y1) // ROW + 1):
        for bx0, by0, bx1, by1 in rows.get(row, ()):
            if min(x0, x1) <= bx1 and bx0 <= max(x0, x1) and min(y0, y1) <= by1 and by0 <= max(y0, y1):
                return True
    return False


def main():
    if len(sys.argv) < 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    def_path, boxes_path = sys.argv[1:3]
    layers = set(sys.argv[3:] or ["M1", "M2", "M3"])
    rows, boxes = read_boxes(boxes_path)
    if boxes == 0:
        print("crossing_nets: no boxes", file=sys.stderr)
        return 1

    found = []
    net = None
    in_nets = False
    hit = False
    nets_seen = 0
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                if net is not None and hit:
                    found.append(net)
                net = stripped.split()[1]
                nets_seen += 1
                hit = False
                continue
            if hit:
                continue
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)(.*)", stripped)
            if not match:
                continue
            layer, rest = match.groups()
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
                last_x, last_y = points[-1] if points else (None, None)
                points.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
            via = re.search(r"\)\s+([A-Za-z]\S*)\s*$", rest)
            number = int(layer[1:]) if layer[1:].isdigit() else None
            on_layer = layer in layers
            via_reaches = via is not None and number is not None and f"M{number + 1}" in layers
            if on_layer and len(points) >= 2:
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    if crosses(rows, x0, y0, x1, y1):
                        hit = True
                        break
            if not hit and (on_layer or via_reaches) and points:
                x, y = points[-1]
                hit = crosses(rows, x, y, x, y)
    if net is not None and hit:
        found.append(net)
    if nets_seen == 0:
        print("crossing_nets: no NETS section", file=sys.stderr)
        return 1
    for name in found:
        print(name)
    print(f"crossing_nets: {len(found)} of {nets_seen} nets cross {boxes} boxes", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
