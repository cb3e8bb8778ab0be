# Density fill in the top cell of the merged GDS (klayout -b -r)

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


def outlines(cells):
    region = pya.Region()
    for instance in top.each_inst():
        if instance.cell_index in cells:
            region.insert(instance.bbox())
    region.merge()
    return region


def drawn(layer, datatype, inside=()):
    """Shapes of one layer in the top cell, its vias and the given placed cells, flattened."""
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    iterator = pya.RecursiveShapeIterator(layout, top, index)
    iterator.unselect_cells([cell for cell in placed_cells if cell not in inside])
    return pya.Region(iterator)


# Placed cells by kind
placed_cells = set()
sram_cells = set()
pad_cells = set()
filler_cells = set()
block_cells = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    placed_cells.add(instance.cell_index)
    if name.startswith("RM_IHPSG13_"):
        sram_cells.add(instance.cell_index)
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
        pad_cells.add(instance.cell_index)
    elif name.startswith("sg13g2_fill_"):
        filler_cells.add(instance.cell_index)
    elif not name.startswith("sg13g2_"):
        block_cells.add(instance.cell_index)
logic_cells = placed_cells - sram_cells - pad_cells - filler_cells - block_cells

every_outline = outlines(placed_cells)
block_outline = outlines(block_cells)
sram_outline = outlines(sram_cells)
logic_outline = outlines(logic_cells)
pad_outline = outlines(pad_cells)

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


def fill(name, region, patterns, space, tile=100.0):
    """Fills region with each pattern in turn, the next taking what the last left over.

    Only a pattern's own shapes must lie inside the region, and the
    leftover keeps space from every placed pattern.
    """
    # The region goes in tiles, 100 um for the metals, because the leftover
    # of a whole layer is one polygon with a hole for every fill shape, which
    # takes the fill minutes per pattern. Tiles keep the space apart, since
    # each is filled on its own.
    tile = um(tile)
    gap = um(space / 2)
    pieces = []
    for row in range(0, um(die_side), tile):
        strip = region & pya.Region(pya.Box(0, row + gap, um(die_side), row + tile - gap))
        for column in range(0, um(die_side), tile):
            piece = strip & pya.Region(pya.Box(column + gap, row + gap, column + tile - gap, row + tile - gap))
            if not piece.is_empty():
                pieces.append(piece)

    # Each pattern steps from the origin and then once more from half a
    # pitch beside it. A fixed grid keeps every shape on the 5 nm drawing
    # grid, which klayout's own choice of origin in each polygon does not.
    scratch = layout.create_cell(f"fill_{name}")
    pattern_cells = []
    for pattern in patterns:
        cell = layout.create_cell(f"fill_{name}_{len(pattern_cells)}")
        pattern_cells.append(cell.cell_index())
        footprint = pya.Box()
        for (layer, datatype), box in pattern["shapes"]:
            shape = pya.Box(*[um(value) for value in box])
            cell.shapes(layout.layer(layer, datatype)).insert(shape)
            footprint += shape
        step_x, step_y = [um(value) for value in pattern["pitch"]]
        origin = pya.Vector(*[um(value) for value in pattern.get("origin", (0.0, 0.0))])
        half = pya.Vector(step_x // 10 * 5, 0 if "origin" in pattern else step_y // 10 * 5)
        for start in (origin, origin + half):
            leftovers = []
            for piece in pieces:
                leftover = pya.Region()
                unfilled = pya.Region()
                scratch.fill_region(piece, cell.cell_index(), footprint, pya.Vector(step_x, 0),
                                    pya.Vector(0, step_y), start, leftover, pya.Vector(um(space), um(space)),
                                    unfilled)
                leftover += unfilled
                if not leftover.is_empty():
                    leftovers.append(leftover)
            pieces = leftovers

    added = {}
    for index in layout.layer_indexes():
        shapes = pya.Region(scratch.begin_shapes_rec(index))
        if not shapes.is_empty():
            top.shapes(index).insert(shapes)
            added[str(layout.get_info(index))] = shapes.area() * dbu * dbu
    scratch.delete()
    for index in pattern_cells:
        layout.delete_cell(index)
    return added


die_area = die_side * die_side
report = []

# Activ and GatPoly
# They keep 1.1 um from every placed cell, so no device layer lies over a
# cell, and Activ and GatPoly fill stay 1.1 um apart, so no fill crosses
# into a gate. Fill cells carry most of the rows' Activ and GatPoly, which
# leaves the pad ring's bands, the core margin and the macro halos to
# bring both up to their minimums.
start = time.time()
front = area - every_outline.sized(um(1.1))
for (layer, datatype) in [(1, 0), (5, 0), (6, 0), (14, 0), (28, 0), (31, 0)]:
    front -= drawn(layer, datatype).sized(um(1.1))

# The 800 um windows around the empty notch need more Activ than the rest
# of the die, and GatPoly has only a global minimum, so the quarter of the
# die beside the notch takes Activ alone.
window = 800.0
corner = pya.Region(pya.Box(um(notch_x0 - window / 2), um(notch_y0 - window / 2), um(die_side), um(die_side)))
activ_only = [
    {"pitch": (5.4, 10.8), "shapes": [((1, 22), (0.0, 0.0, 4.8, 10.0))]},
    {"pitch": (3.2, 3.2), "shapes": [((1, 22), (0.0, 0.0, 2.1, 2.1))]},
]
both = [
    {"pitch": (9.9, 10.8), "shapes": [((1, 22), (0.0, 0.0, 2.8, 10.0)),
                                      ((5, 22), (3.9, 0.0, 8.8, 10.0))]},
    {"pitch": (6.6, 5.9), "shapes": [((1, 22), (0.0, 0.0, 2.2, 4.8)),
                                     ((5, 22), (3.3, 0.0, 5.5, 4.8))]},
    {"pitch": (3.2, 3.2), "shapes": [((5, 22), (0.0, 0.0, 2.1, 2.1))]},
    {"pitch": (3.2, 3.2), "shapes": [((1, 22), (0.0, 0.0, 2.1, 2.1))]},
]
added = fill("front_corner", front & corner, activ_only, 1.1, 650.0)
for layer, value in fill("front", front - corner.sized(um(1.1)), both, 1.1, 650.0).items():
    added[layer] = added.get(layer, 0.0) + value
report.append(("Activ, GatPoly", added, time.time() - start))

# Metal1 to Metal5
# Fill keeps the kit's 0.42 um from drawn metal, flattened from the vias,
# pads and fill cells, and clear of the SRAMs and the analog block. Metal1
# keeps clear of the logic cells too, but goes between the rails of the
# fill cells, since the rows hold more fill cells than logic. The SRAMs
# have nothing above Metal4, so Metal5 fills over them too, where the macro
# band would otherwise leave 800 um windows under the coverage minimum.
# Metal2 is the layer that the pads and the routing leave emptiest, so its
# squares are larger, and Metal5, which the SRAM band fills, needs no small
# shapes.
metals = [("Metal1", 8, 3.0), ("Metal2", 10, 3.6), ("Metal3", 30, 3.0), ("Metal4", 50, 3.0), ("Metal5", 67, 3.0)]

# Between the fill cells' Metal1 rails, 0.44 um wide on the row edges, a
# band of 2.5 um is left in every row. It takes two bars on the row grid.
row_height = 3.78
row_bars = {"pitch": (4.5, row_height), "origin": (0.0, float(settings["core_y0"][0]) + 0.64),
            "shapes": [((8, 22), (0.0, 0.0, 4.0, 1.0)), ((8, 22), (0.0, 1.5, 4.0, 2.5))]}

for name, layer, side in metals:
    start = time.time()
    keep_out = block_outline if layer == 67 else block_outline + sram_outline
    if layer == 8:
        keep_out += logic_outline
    shapes = drawn(layer, 0, pad_cells | filler_cells | sram_cells)
    region = metal_area - keep_out.sized(um(0.42)) - shapes.sized(um(0.42))
    bar = (1.0, 4.0) if layer in (10, 50) else (4.0, 1.0)
    patterns = [{"pitch": (4.2, 4.2), "shapes": [((layer, 22), (0.0, 0.0, side, side))]}]
    if layer == 8:
        patterns.append(row_bars)
    if layer != 67:
        patterns += [{"pitch": (bar[0] + 0.5, bar[1] + 0.5), "shapes": [((layer, 22), (0.0, 0.0) + bar)]},
                     {"pitch": (1.5, 1.5), "shapes": [((layer, 22), (0.0, 0.0, 1.0, 1.0))]}]
    added = fill(name, region, patterns, 0.42)
    report.append((name, added, time.time() - start))

# TopMetal1 and TopMetal2
# They fill over the SRAMs as Metal5 does. Fill squares must be 5 um wide
# at least (TM1Fil.a, TM2Fil.a) and 3 um apart. At exactly 5 um they are
# not wide lines, and no square runs 50 um beside another shape, so the
# wide-line spacing does not apply.
for name, layer in [("TopMetal1", 126), ("TopMetal2", 134)]:
    start = time.time()
    keep_out = pad_outline + block_outline
    region = metal_area - keep_out.sized(um(3.5)) - drawn(layer, 0).sized(um(3.5))
    added = fill(name, region, [
        {"pitch": (8.0, 8.0), "shapes": [((layer, 22), (0.0, 0.0, 5.0, 5.0))]},
    ], 3.0, 650.0)
    report.append((name, added, time.time() - start))

for name, added, seconds in report:
    parts = ", ".join(f"{layer} {100.0 * value / die_area:.1f} %" for layer, value in added.items())
    print(f"fill: {name}: {parts} of the die ({seconds:.0f} s)")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_path, options)
print(f"fill: {output_path} written")
