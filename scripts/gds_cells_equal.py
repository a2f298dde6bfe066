#!/usr/bin/env python3
"""Exit 0 when the named cells, and every cell below them, are drawn alike in two GDS files."""

import argparse
import sys

import klayout.db as kdb


def cell_tree(layout, name, skip):
    if layout.cell(name) is None:
        return None
    names = set()
    waiting = [name]
    while waiting:
        current = waiting.pop()
        if current in names:
            continue
        names.add(current)
        if current in skip:
            continue
        for index in layout.cell(current).each_child_cell():
            waiting.append(layout.cell(index).name)
    return names


def own_shapes(layout, cell):
    shapes = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        region = kdb.Region(cell.shapes(layer))
        # a library cell read from several files carries its labels more than once
        texts = sorted({(text.string, text.x, text.y) for text in
                        (shape.text for shape in cell.shapes(layer).each() if shape.is_text())})
        if not region.is_empty() or texts:
            shapes[(info.layer, info.datatype)] = (region, texts)
    return shapes


def instances(layout, cell):
    placed = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        placed.append((layout.cell(instance.cell_index).name, str(array.trans), array.na, array.nb,
                       str(array.a), str(array.b)))
    return sorted(placed)


def compare_cell(first, second, name):
    differences = []
    left = first.cell(name)
    right = second.cell(name)
    left_shapes = own_shapes(first, left)
    right_shapes = own_shapes(second, right)
    for key in sorted(set(left_shapes) | set(right_shapes)):
        if key not in left_shapes or key not in right_shapes:
            differences.append(f"{name}: layer {key[0]}/{key[1]} is drawn in one file only")
            continue
        left_region, left_texts = left_shapes[key]
        right_region, right_texts = right_shapes[key]
        if not (left_region ^ right_region).is_empty():
            differences.append(f"{name}: layer {key[0]}/{key[1]} differs")
        if left_texts != right_texts:
            differences.append(f"{name}: the labels on layer {key[0]}/{key[1]} differ")
    if instances(first, left) != instances(second, right):
        differences.append(f"{name}: the placed cells differ")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--cell", action="append", required=True, help="a cell whose tree must be alike")
    parser.add_argument("--skip", action="append", default=[], help="a cell compared by name alone, neither by content nor by the cells below it")
    arguments = parser.parse_args()

    first = kdb.Layout()
    first.read(arguments.first)
    second = kdb.Layout()
    second.read(arguments.second)
    if first.dbu != second.dbu:
        sys.exit(f"gds_cells_equal: database units {first.dbu} and {second.dbu}")

    differences = []
    compared = 0
    for top in arguments.cell:
        left = cell_tree(first, top, arguments.skip)
        right = cell_tree(second, top, arguments.skip)
        if left is None or right is None:
            sys.exit(f"gds_cells_equal: no cell {top} in {'the first' if left is None else 'the second'} file")
        if left != right:
            differences.append(f"{top}: the cells below differ ({len(left ^ right)} in one file only)")
        for name in sorted(left & right):
            if name in arguments.skip:
                continue
            differences.extend(compare_cell(first, second, name))
            compared += 1

    for line in differences:
        print(f"FAIL {line}")
    verdict = "PASS" if not differences else "FAIL"
    print(f"{verdict} {compared} cells compared under {', '.join(arguments.cell)}, "
          f"{len(differences)} differences, skipped by name: {', '.join(arguments.skip) or 'none'}")
    sys.exit(0 if not differences else 1)


if __name__ == "__main__":
    main()
