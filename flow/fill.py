# Density fill in the top cell of the merged GDS (klayout -b -r)

import sys
import time

import pya

input_path = globals()["input"]
output_path = globals()["output"]
settings_path = globals()["settings"]

layout = pya.Layout()
layout.read(input_path)
top = layout.top_cell()
dbu = layout.dbu

settings = {}
with open(settings_path) as handle:
    for line in handle:
        name, *value = line.split()
        settings[name] = value


def um(value):
    return int(round(value / dbu))


def drawn(layer, datatype):
    """Shapes of one layer in the top cell and its via cells, never inside placed cells."""
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    iterator = pya.RecursiveShapeIterator(layout, top, index)
    iterator.unselect_cells([cell for cell in placed_cells])
    return pya.Region(iterator)


def outlines(cells):
    region = pya.Region()
    for instance in top.each_inst():
        if instance.cell_index in cells:
            region.insert(instance.bbox())
    return region


# Placed cells by kind, each kept out of the fill by its outline
placed_cells = set()
macro_cells = set()
pad_cells = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_"):
        continue
    placed_cells.add(instance.cell_index)
    if not cell.name.startswith("sg13g2_") or cell.name.startswith("sg13g2_IOPad") \
            or cell.name.startswith("sg13g2_Filler") or cell.name == "sg13g2_Corner":
        macro_cells.add(instance.cell_index)
        if not cell.name.startswith("RM_IHPSG13_"):
            pad_cells.add(instance.cell_index)

every_outline = outlines(placed_cells)
every_outline.merge()
macro_outline = outlines(macro_cells)
macro_outline.merge()
pad_outline = outlines(pad_cells)
pad_outline.merge()

# Fill area: inside the seal ring and outside the analog block's
# reservation. Metal also keeps out of the strips between the reservation
# and the pad ring, where the analog pins' wires run.
seal = drawn(39, 0)
inner = pya.Region([polygon for polygon in seal.merged().each()]).holes()
die_side = float(settings["die_side"][0])
notch_x0 = float(settings["notch_x0"][0])
notch_y0 = float(settings["notch_y0"][0])
core_x1 = float(settings["core_x1"][0])
core_y1 = float(settings["core_y1"][0])
# The pad ring's inner edge lies 320 um in from the die edge (70 um of seal
# ring space, the 70 um bond pad and the 180 um pad).
pad_inner = die_side - 320.0
reservation = pya.Region(pya.Box(um(notch_x0), um(notch_y0), um(core_x1), um(core_y1)))
strips = pya.Region(pya.Box(um(notch_x0), um(notch_y0), um(pad_inner), um(pad_inner)))
area = inner.sized(-um(3.0)) - reservation.sized(um(5.0))
metal_area = area - strips.sized(um(5.0))


def fill(name, region, patterns):
    """Fills region with each pattern in turn, the next taking what the last left over."""
    scratch = layout.create_cell(f"fill_{name}")
    remaining = region
    count = 0
    for pattern in patterns:
        cell = layout.create_cell(f"fill_{name}_{count}")
        for (layer, datatype), box in pattern["shapes"]:
            cell.shapes(layout.layer(layer, datatype)).insert(pya.Box(*[um(value) for value in box]))
        footprint = pya.Box(0, 0, um(pattern["pitch"][0]), um(pattern["pitch"][1]))
        leftover = pya.Region()
        scratch.fill_region(remaining, cell.cell_index(), footprint, None, leftover, pya.Vector(), None)
        remaining = leftover
        count += 1
    added = {}
    for index in layout.layer_indexes():
        shapes = pya.Region(scratch.begin_shapes_rec(index))
        if not shapes.is_empty():
            top.shapes(index).insert(shapes)
            added[str(layout.get_info(index))] = shapes.area() * dbu * dbu
    pattern_cells = [index for index in scratch.each_child_cell()]
    scratch.delete()
    for index in pattern_cells:
        layout.delete_cell(index)
    return added


die_area = die_side * die_side
report = []

# Activ and GatPoly
# One pattern holds both, an Activ square and two GatPoly bars 1.1 um from
# it, because the rows alone leave GatPoly under its 15 % minimum. They
# stay 1.1 um from every placed cell, so no device layer lies over a cell.
start = time.time()
front = area - every_outline.sized(um(1.1))
for (layer, datatype) in [(1, 0), (5, 0), (6, 0), (31, 0)]:
    front -= drawn(layer, datatype).sized(um(1.1))
added = fill("front", front, [
    {"pitch": (10.6, 5.0), "shapes": [((1, 22), (0.0, 0.0, 3.4, 3.4)),
                                      ((5, 22), (4.5, 0.0, 9.5, 1.4)),
                                      ((5, 22), (4.5, 2.5, 9.5, 3.9))]},
    {"pitch": (4.5, 4.5), "shapes": [((1, 22), (0.0, 0.0, 3.4, 3.4))]},
])
report.append(("Activ, GatPoly", added, time.time() - start))

# Metal1 to Metal5
# Metal1 keeps clear of every cell, whose rails run to its edges. The
# upper metals keep clear of macros and pads only, since the standard
# cells have no metal above Metal1. The SRAMs have nothing above Metal4,
# so Metal5 fills over them too, where the macro band would otherwise
# leave 800 um windows under the coverage minimum.
metals = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
for name, layer in metals:
    start = time.time()
    keep_out = every_outline if layer == 8 else pad_outline if layer == 67 else macro_outline
    region = metal_area - keep_out.sized(um(1.0)) - drawn(layer, 0).sized(um(1.0))
    added = fill(name, region, [
        {"pitch": (4.5, 4.5), "shapes": [((layer, 22), (0.0, 0.0, 3.0, 3.0))]},
        {"pitch": (2.5, 2.5), "shapes": [((layer, 22), (0.0, 0.0, 1.5, 1.5))]},
    ])
    report.append((name, added, time.time() - start))

# TopMetal1 and TopMetal2
# They fill over the SRAMs as Metal5 does. Fill squares must be 5 um wide at least (TM1Fil.a, TM2Fil.a) and 3 um
# apart. At exactly 5 um they are not wide lines, and no square runs 50 um
# beside another shape, so the wide-line spacing does not apply.
for name, layer in [("TopMetal1", 126), ("TopMetal2", 134)]:
    start = time.time()
    region = metal_area - pad_outline.sized(um(3.5)) - drawn(layer, 0).sized(um(3.5))
    added = fill(name, region, [
        {"pitch": (8.0, 8.0), "shapes": [((layer, 22), (0.0, 0.0, 5.0, 5.0))]},
    ])
    report.append((name, added, time.time() - start))

for name, added, seconds in report:
    parts = ", ".join(f"{layer} {100.0 * value / die_area:.1f} %" for layer, value in added.items())
    print(f"fill: {name}: {parts} of the die ({seconds:.0f} s)")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_path, options)
print(f"fill: {output_path} written")
