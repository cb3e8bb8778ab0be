#!/usr/bin/env python3
"""Decap check of a lichen_chip layout database."""

import argparse
import sys

import layout_data
from check_floorplan import Report, area

# Targets from the requirements (Targets) and the specification (Spares and decap)
AREA_SHARE = 0.04
TILE = 100.0
SUPPLIES = {"VDD": "VDD", "VSS": "VSS"}


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def tile_of(box, origin):
    x, y = centre(box)
    return int((x - origin[0]) // TILE), int((y - origin[1]) // TILE)


def judge(data, report):
    die = data["die"]
    cells = data["cells"]
    logic = [cell for cell in cells if layout_data.is_logic(cell)]
    decaps = [cell for cell in cells if layout_data.is_decap(cell)]

    # Area
    logic_area = sum(area(cell["box"]) for cell in logic)
    decap_area = sum(area(cell["box"]) for cell in decaps)
    share = decap_area / logic_area if logic_area else 0.0
    report.check("decap area", share >= AREA_SHARE,
                 f"{100 * share:.2f}% ({len(decaps)} cells, {decap_area:.0f} of {logic_area:.0f} um2 of standard "
                 f"cells other than fill and decap, limit {100 * AREA_SHARE:.0f}%)")

    # Placed and on the supply nets
    loose = [cell["name"] for cell in decaps if cell["status"] not in ("PLACED", "FIRM", "FIXED", "LOCKED")]
    unpowered = [cell["name"] for cell in decaps
                 if any(cell["pins"].get(pin) != net for pin, net in SUPPLIES.items())]
    report.check("decap connected", decaps and not loose and not unpowered,
                 f"{len(loose)} unplaced, {len(unpowered)} off the VDD and VSS nets {unpowered[:3]}")

    # Tiles of 100 um on the die's grid, as the flow's decap step uses, each
    # cell counted in the tile that holds its centre. Every tile with logic
    # needs decap of at least the area share of its own logic.
    tile_logic = {}
    tile_decap = {}
    for cell in logic:
        key = tile_of(cell["box"], die)
        tile_logic[key] = tile_logic.get(key, 0.0) + area(cell["box"])
    for cell in decaps:
        key = tile_of(cell["box"], die)
        tile_decap[key] = tile_decap.get(key, 0.0) + area(cell["box"])
    shares = {key: tile_decap.get(key, 0.0) / value for key, value in tile_logic.items()}
    thin = sorted((share, key) for key, share in shares.items() if share < AREA_SHARE)
    examples = [f"({die[0] + x * TILE:.0f}, {die[1] + y * TILE:.0f}) {100 * share:.1f}%" for share, (x, y) in thin[:4]]
    lowest = min(shares.values()) if shares else 0.0
    report.check("decap tiles", shares and not thin,
                 f"{len(thin)} of {len(shares)} {TILE:.0f} um tiles with placed logic hold decap under "
                 f"{100 * AREA_SHARE:.0f}% of their logic, lowest {100 * lowest:.2f}%, lower left corners {examples}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", default="build/flow/6_final.odb")
    args = parser.parse_args()
    try:
        data = layout_data.read(args.db, ["cells"])
    except layout_data.LayoutError as error:
        print(f"FAIL input: {error}")
        return 1
    report = Report()
    judge(data, report)
    print(f"decap check: {len(report.passes)} passed, {len(report.failures)} failed ({args.db})")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
