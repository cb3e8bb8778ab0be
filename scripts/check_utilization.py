#!/usr/bin/env python3
"""Core utilization outside the notch, on the final lichen_chip database."""

import argparse
import sys

import layout_data
from check_floorplan import ANALOG_MACRO, UTILIZATION_LIMIT, Report, area


def judge(data, report):
    core = data["core"]
    notch, _ = layout_data.notch_box(data)
    cells = data["cells"]

    # Filler and decap are left out, as in sign-off's cell area. Spares, ties
    # and antenna diodes count like logic.
    counted = [cell for cell in cells if layout_data.is_logic(cell)]
    macros = [cell for cell in cells if cell["type"].startswith("BLOCK") and cell["master"] != ANALOG_MACRO]
    cell_area = sum(area(cell["box"]) for cell in counted)
    decap_area = sum(area(cell["box"]) for cell in cells if layout_data.is_standard(cell) and layout_data.is_decap(cell))
    macro_area = sum(area(cell["box"]) for cell in macros)
    free_area = area(core) - area(notch)
    utilization = (cell_area + macro_area) / free_area
    report.check("utilization", utilization <= UTILIZATION_LIMIT,
                 f"{100 * utilization:.2f}% ({len(counted)} standard cells {cell_area:.0f} um2, "
                 f"{len(macros)} macros {macro_area:.0f} um2, core outside the notch {free_area:.0f} um2, "
                 f"limit {100 * UTILIZATION_LIMIT:.0f}%; decap {decap_area:.0f} um2 not counted)")
    unplaced = [cell["name"] for cell in counted + macros
                if cell["status"] not in ("PLACED", "FIRM", "FIXED", "LOCKED")]
    report.check("all placed", not unplaced, f"{len(unplaced)} cells or macros unplaced {unplaced[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", default="build/flow/6_final.odb")
    args = parser.parse_args()
    try:
        data = layout_data.read(args.db, ["cells"])
        report = Report()
        judge(data, report)
    except layout_data.LayoutError as error:
        print(f"FAIL input: {error}")
        return 1
    print(f"utilization check: {len(report.passes)} passed, {len(report.failures)} failed ({args.db})")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
