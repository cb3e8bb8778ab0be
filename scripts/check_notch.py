#!/usr/bin/env python3
"""Notch check of a routed lichen_chip database and, when given, its GDS."""

import argparse
import sys

import layout_data
from check_floorplan import Report

BOUNDARY_LAYER = 189
# The seal ring script marks the whole die on EdgeSeal.boundary
SEAL_BOUNDARY = (39, 4)
DBU = 0.001


def exempt(shape, window, pin_boxes):
    """A shape may enter the notch only where it lands on an analog block pin of its own net."""
    part = layout_data.clip(shape["box"], window)
    return any(pin["net"] == shape["net"] and layout_data.inside(part, pin["box"]) for pin in pin_boxes)


def judge_database(data, notch, analog, report):
    pin_boxes = [dict(pin, net=analog["pins"].get(pin["pin"])) for pin in analog.get("pin_boxes", [])]

    cells = [cell for cell in data["cells"] if cell is not analog and not cell["type"].startswith("PAD")
             and layout_data.clip(cell["box"], notch)]
    macros = [cell["name"] for cell in cells if cell["type"].startswith("BLOCK")]
    others = [f"{cell['name']} ({cell['master']})" for cell in cells if not cell["type"].startswith("BLOCK")]
    report.check("notch cells", not others, f"{len(others)} cells, fill and decap included {others[:4]}")
    report.check("notch macros", not macros, f"{len(macros)} macros besides {analog['name']} {macros[:4]}")

    straps = [shape for shape in data["special"] if layout_data.clip(shape["box"], notch)
              and not exempt(shape, notch, pin_boxes)]
    report.check("notch straps", not straps,
                 f"{len(straps)} supply shapes of {data['counts']['special']} "
                 f"{[(shape['net'], shape['layer']) for shape in straps[:4]]}")

    wires = [shape for shape in data["wires"] if layout_data.clip(shape["box"], notch)
             and not exempt(shape, notch, pin_boxes)]
    report.check("notch wires", not wires,
                 f"{len(wires)} signal wire shapes of {data['counts']['wires']} "
                 f"{[(shape['net'], shape['layer']) for shape in wires[:4]]}")
    return pin_boxes


def judge_gds(path, notch, analog, pin_boxes, report):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1 or abs(layout.dbu - DBU) > 1e-9:
        report.check("GDS notch", False, f"{path}: {len(tops)} top cells, database unit {layout.dbu} um")
        return

    def box(values):
        return kdb.Box(*(int(round(value / DBU)) for value in values))

    window = kdb.Region(box(notch))
    allowed = kdb.Region()
    for pin in pin_boxes:
        allowed.insert(box(pin["box"]))

    # Everything drawn in the notch, apart from the analog block's own cell,
    # the die boundary and the seal ring's outline of the die, on every layer
    found = []
    layers = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == BOUNDARY_LAYER or (info.layer, info.datatype) == SEAL_BOUNDARY:
            continue
        layers += 1
        shapes = tops[0].begin_shapes_rec_touching(index, box(notch))
        shapes.unselect_cells(analog["master"])
        inside = (kdb.Region(shapes) & window) - allowed
        if not inside.is_empty():
            corner = inside.bbox()
            found.append(f"{info.layer}/{info.datatype} {inside.count()} at "
                         f"({corner.left * DBU:.1f}, {corner.bottom * DBU:.1f})")
    report.check("GDS notch", layers > 0 and not found,
                 f"{len(found)} of {layers} layers draw inside the notch {found[:4]} ({path})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", default="build/flow/6_final.odb")
    parser.add_argument("--gds")
    args = parser.parse_args()
    try:
        data = layout_data.read(args.db, ["cells"])
        notch, analog = layout_data.notch_box(data)
        shapes = layout_data.read(args.db, ["special", "wires"], window=notch)
    except layout_data.LayoutError as error:
        print(f"FAIL input: {error}")
        return 1
    report = Report()
    data.update(special=shapes["special"], wires=shapes["wires"], counts=shapes["counts"])
    report.check("routed", data["counts"]["wires"] > 0,
                 f"{data['counts']['wires']} signal wire shapes, notch ({notch[0]:.2f}, {notch[1]:.2f}) "
                 f"to ({notch[2]:.2f}, {notch[3]:.2f})")
    pin_boxes = judge_database(data, notch, analog, report)
    if args.gds:
        try:
            judge_gds(args.gds, notch, analog, pin_boxes, report)
        except (RuntimeError, OSError) as error:
            report.check("GDS notch", False, f"{args.gds} could not be read: {error}")
    print(f"notch check: {len(report.passes)} passed, {len(report.failures)} failed ({args.db})")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
