#!/usr/bin/env python3
"""Pinout of lichen_chip from the placed pad ring, written as doc/pinout.rst."""

import argparse
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_data  # noqa: E402

# Supply pads by master: the pin whose net names the pad, and its function
SUPPLY_PADS = {
    "sg13g2_IOPadVdd": ("vdd", "core supply, 1.2 V"),
    "sg13g2_IOPadVss": ("vss", "core ground"),
    "sg13g2_IOPadIOVdd": ("iovdd", "pad ring supply, 3.3 V"),
    "sg13g2_IOPadIOVss": ("iovss", "pad ring ground"),
}
ANALOG_PAD = "sg13g2_IOPadAnalog"
BOND_PREFIX = "IO_BOND_"
# Counter-clockwise from the north end of the west edge
EDGES = ("west", "south", "east", "north")


def signal_functions(path):
    """Function of every signal pin, from the Signal pins table of the interface document."""
    with open(path) as handle:
        text = handle.read()
    start = text.index(".. list-table:: Signal pins")
    end = text.find(".. list-table::", start + 1)
    rows = re.split(r"\n   \* - ", text[start:end if end > 0 else len(text)])[2:]
    functions = {}
    for row in rows:
        cells = [" ".join(cell.split()) for cell in re.split(r"\n     - ", row)]
        for name in cells[0].split(", "):
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
            if bus:
                low, high = sorted((int(bus[2]), int(bus[3])))
                for bit in range(low, high + 1):
                    functions[f"{bus[1]}[{bit}]"] = cells[-1]
            else:
                functions[name] = cells[-1]
    return functions


def centre(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


def edge_of(point, die):
    distances = {"west": point[0] - die[0], "east": die[2] - point[0],
                 "south": point[1] - die[1], "north": die[3] - point[1]}
    return min(distances, key=distances.get)


def pads(data, functions):
    port_of_net = {port["net"]: name for name, port in data["ports"].items() if port["net"]}
    bond_pads = {cell["name"][len(BOND_PREFIX):]: cell for cell in data["cells"]
                 if cell["name"].startswith(BOND_PREFIX)}
    found = []
    for cell in data["cells"]:
        if not cell["type"].startswith("PAD") or cell["type"] == "PAD_SPACER":
            continue
        master = cell["master"]
        if master in SUPPLY_PADS:
            pin, function = SUPPLY_PADS[master]
            name = cell["pins"].get(pin)
        else:
            name = port_of_net.get(cell["pins"].get("pad"))
            function = functions.get(name)
            if function is None:
                raise layout_data.LayoutError(f"{name or cell['name']} has no row in the Signal pins table")
        if name is None:
            raise layout_data.LayoutError(f"pad {cell['name']} reaches no port")
        bond = bond_pads.get(cell["name"])
        if bond is None:
            raise layout_data.LayoutError(f"pad {cell['name']} has no bond pad")
        position = centre(bond["box"])
        found.append({"name": name, "function": function, "master": master, "instance": cell["name"],
                      "edge": edge_of(position, data["die"]), "position": position,
                      "bond_size": bond["box"][2] - bond["box"][0]})

    # Numbered counter-clockwise, as seen from above
    along = {"west": lambda pad: -pad["position"][1], "south": lambda pad: pad["position"][0],
             "east": lambda pad: pad["position"][1], "north": lambda pad: -pad["position"][0]}
    ordered = []
    for edge in EDGES:
        ordered += sorted((pad for pad in found if pad["edge"] == edge), key=along[edge])
    return ordered


def table(rows, headings):
    widths = [max(len(heading), *(len(row[index]) for row in rows)) for index, heading in enumerate(headings)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def document(ordered, data, database):
    die = data["die"]
    bond_size = ordered[0]["bond_size"]
    counts = {edge: sum(pad["edge"] == edge for pad in ordered) for edge in EDGES}
    kinds = {"signal": 0, "analog": 0, "core supply": 0, "pad ring supply": 0}
    for pad in ordered:
        if pad["master"] in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss"):
            kinds["core supply"] += 1
        elif pad["master"] in SUPPLY_PADS:
            kinds["pad ring supply"] += 1
        elif pad["master"] == ANALOG_PAD:
            kinds["analog"] += 1
        else:
            kinds["signal"] += 1
    rows = [[str(number), pad["name"], pad["edge"], f"{pad['position'][0]:.1f}", f"{pad['position'][1]:.1f}",
             pad["master"], pad["function"]] for number, pad in enumerate(ordered, 1)]
    title = "Lichen-TSF pinout"
    generated = (f"This page is generated by scripts/pinout.py (make pinout) from the pad placement in "
                 f"{os.path.basename(database)}. Change the pad plan in flow/floorplan.tcl and generate it "
                 f"again rather than editing it.")
    summary = (f"The die is {die[2] - die[0]:.0f} um square with {len(ordered)} pads: "
               + ", ".join(f"{count} {kind}" for kind, count in list(kinds.items())[:-1])
               + " and {} {} pads.".format(*reversed(list(kinds.items())[-1]))
               + f" The west edge holds {counts['west']}, the south {counts['south']}, the east "
               f"{counts['east']} and the north {counts['north']}. Pads are numbered counter-clockwise as seen "
               f"from above, starting at the north end of the west edge. Positions are the centres of the "
               f"{bond_size:.0f} um bond pads, measured from the south-west corner of the die.")
    return "\n".join([
        title,
        "=" * len(title),
        "",
        textwrap.fill(generated, 78),
        "",
        textwrap.fill(summary, 78),
        "",
        table(rows, ["No.", "Pad", "Edge", "X (um)", "Y (um)", "Pad cell", "Function"]),
        "",
    ])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="placed database")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        data = layout_data.read(args.db, ["cells"])
        ordered = pads(data, signal_functions(args.interface))
    except (layout_data.LayoutError, OSError, ValueError) as error:
        print(f"pinout: {error}")
        return 1
    with open(args.output, "w") as handle:
        handle.write(document(ordered, data, args.db))
    print(f"pinout: {len(ordered)} pads in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
