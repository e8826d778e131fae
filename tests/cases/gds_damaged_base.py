#!/usr/bin/env python3
"""Damages a B0 GDS for the base-layer check: the first placed cell of the
top that has base layers moves one site east, and a gate shape is drawn in
the top cell near the origin."""
import sys

import klayout.db as db

source, target, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
moved = None
for inst in top.each_inst():
    child = layout.cell(inst.cell_index)
    if child.name.startswith(("FILLER", "TAPCELL", "DECAP")) or child.is_library_cell():
        continue
    if any(not child.shapes(index).is_empty() for index in layout.layer_indexes()
           if layout.get_info(index).layer == 7):
        inst.transform(db.Trans(db.Vector(int(round(0.054 / layout.dbu)), 0)))
        moved = child.name
        break
if moved is None:
    raise SystemExit("no cell with gate shapes to move")
gate = layout.layer(7, 0)
top.shapes(gate).insert(db.Box(0, 0, int(round(0.5 / layout.dbu)), int(round(0.5 / layout.dbu))))
layout.write(target)
print(f"damaged: moved one {moved}, drew a gate box at the origin")
