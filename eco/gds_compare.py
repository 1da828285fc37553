#!/usr/bin/env python3
# ============================================================================
# gds_compare.py : partition cell in the top GDS against its own GDS
# ============================================================================
"""usage: gds_compare.py TOP_GDS PARTITION_GDS [CELL]

Passes when the partition's cell in the top's GDS holds exactly the
instances and shapes of the partition's own GDS, and each cell below it
the same shapes.
"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__.strip())
        return 2
    top_path, partition_path = sys.argv[1:3]
    cell_name = sys.argv[3] if len(sys.argv) == 4 else None

    partition = db.Layout()
    partition.read(partition_path)
    partition_cell = partition.cell(cell_name) if cell_name else partition.top_cell()
    if partition_cell is None:
        print(f"FAIL gds: no cell {cell_name} in {partition_path}")
        return 1
    cell_name = partition_cell.name

    top = db.Layout()
    top.read(top_path)
    top_cell = top.cell(cell_name)
    if top_cell is None:
        print(f"FAIL gds: no cell {cell_name} in {top_path}")
        return 1

    # Instances and own shapes of the partition cell, then each child cell
    differences = []

    def instances(cell):
        layout = cell.layout()
        return sorted(f"{layout.cell(instance.cell_index).name} {instance.dcplx_trans}"
                      for instance in cell.each_inst())

    def shapes(cell, recursive):
        layout = cell.layout()
        found = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if recursive:
                region = db.Region(cell.begin_shapes_rec(index))
            else:
                region = db.Region(cell.shapes(index))
            if not region.is_empty():
                found[(info.layer, info.datatype)] = region
        return found

    def compare_shapes(name, first, second):
        for key in sorted(set(first) | set(second)):
            empty = db.Region()
            xor = first.get(key, empty) ^ second.get(key, empty)
            if not xor.is_empty():
                differences.append(f"{name} layer {key[0]}/{key[1]}: {xor.count()} shapes differ")

    top_instances = instances(top_cell)
    partition_instances = instances(partition_cell)
    if top_instances != partition_instances:
        only_top = len(set(top_instances) - set(partition_instances))
        only_partition = len(set(partition_instances) - set(top_instances))
        differences.append(f"instances: {only_top} only in the top, {only_partition} only in the partition")
    compare_shapes(cell_name, shapes(top_cell, False), shapes(partition_cell, False))
    for child in sorted({top.cell(index).name for index in top_cell.each_child_cell()}):
        other = partition.cell(child)
        if other is None:
            differences.append(f"cell {child} only in the top")
            continue
        compare_shapes(child, shapes(top.cell(child), True), shapes(other, True))
    same = True

    cells = sum(1 for _ in top_cell.each_child_cell())
    if same and not differences:
        print(f"PASS gds: cell {cell_name} of {top_path} equals {partition_path} ({cells} child cells)")
        return 0
    for line in differences[:20]:
        print(f"  {line}")
    print(f"FAIL gds: cell {cell_name} of {top_path} differs from {partition_path} "
          f"({len(differences)} differences)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
