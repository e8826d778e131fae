#!/usr/bin/env python3
"""Base layers of two GDS files: the same below M1 (a metal-only change)."""
import argparse
import sys

import klayout.db as db

# GDS layers below M1 (19) in the kit's stack, V0 included
BASE_LAYERS = (1, 2, 7, 8, 10, 11, 12, 13, 16, 17, 18)


class Side:
    def __init__(self, path, top):
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top)
        if self.top is None:
            raise SystemExit(f"FAIL: {path} has no cell {top}")
        self.layers = [index for index in self.layout.layer_indexes()
                       if self.layout.get_info(index).layer in BASE_LAYERS]
        self.base_memo = {}

    def own_shapes(self, cell):
        shapes = {}
        for index in self.layers:
            info = self.layout.get_info(index)
            region = db.Region(cell.shapes(index))
            if not region.is_empty():
                shapes[(info.layer, info.datatype)] = region.merged()
        return shapes

    def has_base(self, cell):
        if cell.cell_index() not in self.base_memo:
            found = any(not cell.shapes(index).is_empty() for index in self.layers)
            if not found:
                found = any(self.has_base(self.layout.cell(child)) for child in cell.each_child_cell())
            self.base_memo[cell.cell_index()] = found
        return self.base_memo[cell.cell_index()]

    def placements(self, cell):
        found = []
        for inst in cell.each_inst():
            child = self.layout.cell(inst.cell_index)
            if not self.has_base(child):
                continue
            for trans in inst.cell_inst.each_trans():
                found.append((child.name, str(trans)))
        return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("changed")
    parser.add_argument("--top", required=True)
    parser.add_argument("--show", type=int, default=5, help="differences printed a cell")
    args = parser.parse_args()

    reference = Side(args.reference, args.top)
    changed = Side(args.changed, args.top)
    if reference.layout.dbu != changed.layout.dbu:
        print(f"FAIL: database units differ ({reference.layout.dbu} and {changed.layout.dbu})")
        return 1

    failures = []
    compared = 0
    placed = 0
    pending = [args.top]
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        cell_a = reference.layout.cell(name)
        cell_b = changed.layout.cell(name)
        if cell_a is None or cell_b is None:
            failures.append(f"cell {name} is in one layout only")
            continue
        compared += 1

        # own shapes
        shapes_a = reference.own_shapes(cell_a)
        shapes_b = changed.own_shapes(cell_b)
        for layer in sorted(set(shapes_a) | set(shapes_b)):
            region_a = shapes_a.get(layer, db.Region())
            region_b = shapes_b.get(layer, db.Region())
            difference = region_a ^ region_b
            if not difference.is_empty():
                box = difference.bbox()
                failures.append(f"cell {name} differs on layer {layer[0]}/{layer[1]} in "
                                f"{difference.count()} shapes, within {box.left} {box.bottom} {box.right} {box.top}")

        # placements
        places_a = reference.placements(cell_a)
        places_b = changed.placements(cell_b)
        placed += len(places_a)
        if places_a != places_b:
            only_a = sorted(set(places_a) - set(places_b))
            only_b = sorted(set(places_b) - set(places_a))
            for entry in only_a[:args.show]:
                failures.append(f"cell {name}: {entry[0]} at {entry[1]} is not in the changed layout")
            for entry in only_b[:args.show]:
                failures.append(f"cell {name}: {entry[0]} at {entry[1]} is new in the changed layout")
            if len(only_a) + len(only_b) > 2 * args.show:
                failures.append(f"cell {name}: {len(only_a)} placements gone and {len(only_b)} new in all")
        pending.extend(sorted({entry[0] for entry in places_a}))

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"base layers: {compared} cells compared, {placed} placements, "
          f"layers {' '.join(str(layer) for layer in BASE_LAYERS)}")
    if failures:
        print(f"base layers: {len(failures)} differences")
        return 1
    print("base layers: equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
