# Merged GDS of the routed DEF with the kit's cells, pads, bond pads, SRAMs and the seal ring (klayout -b -r)

import os
import sys

import pya

def_path = globals()["def_file"]
output_path = globals()["output"]
seal_path = globals()["seal"]
design = globals().get("design", "lichen_chip")
analog_cell = globals().get("analog", "lichen_analog")
lef_paths = globals()["lefs"].split()
gds_paths = globals()["gds_files"].split()
map_path = globals()["layer_map"]

# DEF with the LEF views, streamed through the kit's layer map
# The LEF files are named here with their full paths. Read through a
# technology file, they would be looked up beside the DEF, and a missing
# one only costs the vias a warning.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_path
config.lef_files = lef_paths
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_lef_labels = True
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.dbu = 0.001

layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_path}")

# Pin shapes, labels and outline of the analog block stay, since it has no
# layout of its own yet. Its obstructions go, and everything else that the
# LEF views drew is replaced below by the kit's layouts.
keep_layers = set()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype in (0, 2, 25) or (info.layer, info.datatype) == (189, 4):
        keep_layers.add(index)

for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.name == analog_cell:
        for index in layout.layer_indexes():
            if index not in keep_layers:
                cell.shapes(index).clear()
        continue
    cell.clear()

# Pin labels of the analog block, read from its LEF, so that its ports are
# named in the layout as in the netlist
metal_layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
                "TopMetal1": 126, "TopMetal2": 134}
analog = layout.cell(analog_cell)
for path in lef_paths:
    pin = None
    layer = None
    with open(path) as handle:
        text = handle.read()
    if f"MACRO {analog_cell}" not in text:
        continue
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
            pin = None
        elif words[:1] == ["LAYER"]:
            layer = metal_layers.get(words[1])
        elif words[:1] == ["RECT"] and pin is not None and layer is not None:
            x0, y0, x1, y1 = (float(value) / layout.dbu for value in words[1:5])
            label = pya.Text(pin, pya.Trans(int((x0 + x1) / 2), int((y0 + y1) / 2)))
            analog.shapes(layout.layer(layer, 25)).insert(label)

# Kit layouts
for path in gds_paths:
    layout.read(path)

# Only the tree under the design's top cell is written.
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# Every cell that the design places must have found its layout. Cells deeper
# down may be empty in the kit's own files (some SRAM corner cells are).
placed = {merged.cell(index).name for index in merged_top.each_child_cell()}
empty = [name for name in placed if merged.cell(name).is_empty() and name != analog_cell]
orphans = [cell.name for cell in merged.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty:
    print(f"gds: {len(empty)} cells without layout: {' '.join(sorted(empty)[:20])}")
if orphans:
    print(f"gds: {len(orphans)} orphan cells: {' '.join(sorted(orphans)[:20])}")

# Seal ring, flat in the top cell
seal = pya.Layout()
seal.read(seal_path)
seal_top = seal.top_cell()
for index in seal.layer_indexes():
    info = seal.get_info(index)
    target = merged.layer(info.layer, info.datatype)
    region = pya.Region(seal_top.begin_shapes_rec(index))
    merged_top.shapes(target).insert(region)

# Vias of the signal and supply routing, counted in the top cell's own
# via cells, so that a lost via definition shows here and not at sign-off
via_layers = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0),
              "TopVia1": (125, 0), "TopVia2": (133, 0)}
via_counts = {}
for name, (layer, datatype) in via_layers.items():
    index = merged.find_layer(layer, datatype)
    count = 0
    if index is not None:
        for instance in merged_top.each_inst():
            if instance.cell.name.startswith("VIA_"):
                shapes = instance.cell.shapes(index).size()
                count += shapes * instance.size()
        count += merged_top.shapes(index).size()
    via_counts[name] = count
print("gds: vias in the top cell " + ", ".join(f"{name} {count}" for name, count in via_counts.items()))

options = pya.SaveLayoutOptions()
options.write_context_info = False
merged.write(output_path, options)

# The analog block's view alone, pins and outline only, for the sign-off
# configuration's macro entry
analog_index = merged.cell(analog_cell).cell_index()
analog_layout = pya.Layout()
analog_layout.dbu = merged.dbu
analog_layout.create_cell(analog_cell).copy_tree(merged.cell(analog_index))
analog_path = os.path.join(os.path.dirname(output_path), f"{analog_cell}.gds")
analog_layout.write(analog_path, options)

missing = [name for name in ("Via1", "Via2", "Via3", "Via4") if via_counts[name] == 0]
if empty or orphans or missing:
    sys.exit(f"gds: merge incomplete, vias missing on {missing}" if missing else "gds: merge incomplete")
print(f"gds: {output_path} written, {sum(1 for _ in merged.each_cell())} cells")
