#!/usr/bin/env python3
# ============================================================================
# gds_check.py : contents of the hand-off GDS files
# ============================================================================
# usage: gds_check.py HANDOFF_DIR [ABSTRACT_CELL...]
import re
import sys
from pathlib import Path

import klayout.db as db

LEVELS = ("vlsu_slice", "vlsu_center", "vlsu")
PARTITIONS = ("vlsu_slice", "vlsu_center")

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        number = cell.shapes(index).size()
        if number:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = number
    return counts


def children(cell):
    placed = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
    return placed


def empty_cells(layout, top):
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or (not shape_counts(layout, cell) and cell.child_cells() == 0):
            empty.append(cell.name)
    return sorted(empty)


def main():
    folder = Path(sys.argv[1])
    abstracts = set(sys.argv[2:])
    layouts = {}
    for level in LEVELS:
        path = folder / level / f"{level}.gds"
        lef = folder / level / f"{level}.lef"
        if not path.is_file() or not lef.is_file():
            fail(f"{level}: missing {path if not path.is_file() else lef}")
            continue
        layout = db.Layout()
        layout.read(str(path))
        tops = layout.top_cells()
        if len(tops) != 1 or tops[0].name != level:
            fail(f"{path}: top cells {[cell.name for cell in tops]}, expected {level}")
            continue
        size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef.read_text(), re.M)
        box = tops[0].dbbox()
        if size is None or abs(box.width() - float(size.group(1))) > 0.001 \
                or abs(box.height() - float(size.group(2))) > 0.001:
            fail(f"{path}: {box.width():.3f} x {box.height():.3f} um, the LEF says "
                 f"{size.group(1) + ' x ' + size.group(2) if size else 'no size'}")
        empty = empty_cells(layout, tops[0])
        unknown = [name for name in empty if name not in abstracts]
        if unknown:
            fail(f"{path}: cells without layout {unknown}")
        print(f"{level:<12} {box.width():9.3f} x {box.height():8.3f} um, {layout.cells():4d} cells, "
              f"without layout: {', '.join(empty) or 'none'}")
        layouts[level] = layout

    # The top's copy of each partition must be the partition's own layout
    if "vlsu" in layouts:
        top = layouts["vlsu"]
        for partition in PARTITIONS:
            inside = top.cell(partition)
            if inside is None:
                fail(f"vlsu.gds holds no {partition}")
                continue
            if partition not in layouts:
                continue
            own = layouts[partition].cell(partition)
            same = shape_counts(top, inside) == shape_counts(layouts[partition], own) \
                and children(inside) == children(own)
            placed = sum(instance.size() for instance in top.top_cells()[0].each_inst()
                         if instance.cell.name == partition)
            if not same:
                fail(f"vlsu.gds: {partition} differs from {partition}.gds")
            print(f"vlsu holds {placed} x {partition}, {'the same as' if same else 'NOT the same as'} "
                  f"{partition}.gds")

    print(f"gds_check: {'FAILED (%d)' % len(failures) if failures else 'passed'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
