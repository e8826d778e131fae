# GDS stage: the routed DEF with the layouts of its cells and blocks
import klayout.db as db

top_name = gds_top
lefs = gds_lefs.split()
libraries = gds_libraries.split()
black_boxes = set(gds_black_boxes.split())

# kit layers
metal_layers = {"M1": 19, "M2": 20} | {f"M{level}": 10 * level for level in range(3, 10)}
cut_layers = {"V0": 18, "V1": 21} | {f"V{level}": 10 * level + 5 for level in range(2, 10)}
drawn, label, pin = 0, 2, 251
layer_lines = []
for name, number in metal_layers.items():
    layer_lines += [f"{name} : {number}/{drawn}", f"{name}.PIN : {number}/{pin}", f"{name}.LABEL : {number}/{label}"]
for name, number in cut_layers.items():
    layer_lines.append(f"{name} : {number}/{drawn}")
layer_lines.append(f"DIEAREA : 235/{drawn}")

# routed design
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.dbu = 0.00025
config.lef_files = lefs
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
# Cells come as empty placeholders here and get their layout from the
# libraries below, so no LEF abstract ends up in the GDS.
config.macro_resolution_mode = 2
config.layer_map = db.LayerMap.from_string("\n".join(layer_lines))
config.create_other_layers = False
config.produce_routing = True
config.produce_special_routing = True
config.produce_via_geometry = True
config.produce_pins = True
config.produce_labels = True
config.produce_cell_outlines = True
config.cell_outline_layer = "DIEAREA"
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
# Via cells carry the design's name, so that those of a block merged below
# keep their own.
config.via_cellname_prefix = f"{top_name}_VIA_"
config.routing_datatype = drawn
config.special_routing_datatype = drawn
config.via_geometry_datatype = drawn
config.pins_datatype = pin
config.pins_suffix = ".PIN"
config.labels_datatype = label
config.labels_suffix = ".LABEL"
layout = db.Layout()
layout.read(gds_def, options)
if not layout.has_cell(top_name):
    raise SystemExit(f"{gds_def} holds no design {top_name}")

# cell and block layouts
for path in libraries:
    library_options = db.LoadLayoutOptions()
    library_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, library_options)

# unused library cells
top = layout.cell(top_name)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# missing layouts
problems = []
placed = {layout.cell(index).name for index in top.called_cells()}
for cell in layout.each_cell():
    if cell.name in black_boxes:
        cell.ghost_cell = False
        continue
    if cell.is_ghost_cell():
        problems.append(f"{cell.name} has no layout in any library")
    elif cell.bbox().empty():
        problems.append(f"{cell.name} is empty")
if [cell.name for cell in layout.top_cells()] != [top_name]:
    problems.append(f"top cells are {' '.join(cell.name for cell in layout.top_cells())}, not {top_name} alone")
for name in sorted(black_boxes - placed):
    problems.append(f"black box {name} is not placed in {top_name}")
if problems:
    for problem in problems:
        print(f"FAIL: {problem}")
    raise SystemExit(1)

save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.write_context_info = False
layout.write(gds_out, save_options)

# written file
written = db.Layout()
written.read(gds_out)
labels = sum(db.Texts(written.top_cell().shapes(index)).count() for index in written.layer_indexes())
empty = sorted(cell.name for cell in written.each_cell() if cell.bbox().empty())
print(f"gds: {gds_out} top {written.top_cell().name}, {written.cells()} cells, {labels} labels, "
      f"empty {' '.join(empty) if empty else 'none'}")
if written.top_cell().name != top_name or set(empty) - black_boxes:
    print("FAIL: the written GDS differs from the merged layout")
    raise SystemExit(1)
