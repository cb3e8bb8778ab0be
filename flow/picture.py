# Layout picture from the outline shapes that flow/picture.tcl writes (klayout -b -r)

import pya

shapes_path = globals()["shapes"]
png_path = globals()["png"]
size = int(globals().get("size", "1600"))

# Drawing order and style: fill colour, frame colour, dither pattern (0 solid, 1 hollow)
styles = [
    ("die", 0xffffff, 0x000000, 1),
    ("core", 0xf4f4f4, 0x808080, 0),
    ("decap", 0xd5e8d4, 0xd5e8d4, 0),
    ("cell", 0x9ec5e8, 0x9ec5e8, 0),
    ("clock", 0x1f4e9e, 0x1f4e9e, 0),
    ("spare", 0xc0392b, 0xc0392b, 0),
    ("pad", 0xd9d9d9, 0x404040, 0),
    ("macro", 0xf3d9a4, 0x8a6d1f, 0),
    ("blockage", 0xc0392b, 0xc0392b, 5),
    ("obstruction", 0x7f1d1d, 0x7f1d1d, 9),
    ("Metal5", 0x2e7d32, 0x2e7d32, 0),
    ("TopMetal1", 0xd35400, 0xd35400, 0),
    ("TopMetal2", 0x8e44ad, 0x8e44ad, 0),
    ("violation", 0xe00000, 0xe00000, 0),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for index, (name, _, _, _) in enumerate(styles):
    layers[name] = layout.layer(pya.LayerInfo(index + 1, 0, name))

with open(shapes_path) as handle:
    for line in handle:
        name, *numbers = line.split()
        x0, y0, x1, y1 = (float(value) for value in numbers)
        top.shapes(layers[name]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, fill, frame, dither in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{name}"
    properties.source_layer_index = layers[name]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.transparent = name in ("Metal5", "TopMetal1", "TopMetal2")
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
if "window" in globals():
    x0, y0, x1, y1 = (float(value) for value in globals()["window"].split())
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
else:
    view.zoom_fit()
view.save_image(png_path, size, size)
