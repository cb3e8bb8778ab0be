"""Counts the global routes that cross each channel's mouth, by layer and kind.

Run under OpenROAD's Python on a database that holds route guides (the
global route stage's, 5_1_grt.odb):

    openroad -python scripts/mouth_nets.py DATABASE.odb FLOORPLAN_SETTINGS [HEIGHT_UM]

A channel is the gap between the two hit-map banks of a pair, ordered west
to east; its mouth is the line HEIGHT_UM (default 3) below the band's foot
(band_y0 of the floorplan settings). A net crosses a mouth where one of its
vertical guides spans that line with its centre inside the channel. Each
crossing is counted once per layer, and each crossing net once per channel
by where its pins are: in the search region below the band (S), in that
channel (own), in another channel (C0 to C3) or elsewhere in the band. The
script stops if it finds no hit-map bank or no guide at all.
"""

import collections
import sys

import odb

HITMAP_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 2:
                settings[parts[0]] = parts[1]
    return settings


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: mouth_nets.py DATABASE.odb FLOORPLAN_SETTINGS [HEIGHT_UM]")
    height = float(sys.argv[3]) if len(sys.argv) > 3 else 3.0
    settings = read_settings(sys.argv[2])
    band_y0 = float(settings["band_y0"])
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == HITMAP_MACRO),
                   key=lambda inst: inst.getBBox().xMin())
    if not banks:
        sys.exit("mouth_nets: no hit-map bank in the database")
    channels = [(banks[i].getBBox().xMax() / dbu, banks[i + 1].getBBox().xMin() / dbu)
                for i in range(0, len(banks) - 1, 2)]
    cut = (band_y0 - height) * dbu

    def where(x, y):
        if y < band_y0:
            return "S"
        for index, (x0, x1) in enumerate(channels):
            if x0 - 12 <= x <= x1 + 12:
                return f"C{index}"
        return "band"

    layers = collections.defaultdict(collections.Counter)
    kinds = collections.defaultdict(collections.Counter)
    guides = 0
    for net in block.getNets():
        crossed = set()
        for guide in net.getGuides():
            guides += 1
            box = guide.getBox()
            if not (box.yMin() < cut < box.yMax() and box.dy() > box.dx()):
                continue
            centre = (box.xMin() + box.xMax()) / 2 / dbu
            for index, (x0, x1) in enumerate(channels):
                if x0 <= centre <= x1 and (index, guide.getLayer().getName()) not in crossed:
                    crossed.add((index, guide.getLayer().getName()))
                    layers[index][guide.getLayer().getName()] += 1
        if not crossed:
            continue
        places = collections.Counter()
        for iterm in net.getITerms():
            found, x, y = iterm.getAvgXY()
            if found:
                places[where(x / dbu, y / dbu)] += 1
        for index in sorted({index for index, _ in crossed}):
            own = f"C{index}"
            parts = []
            if places["S"]:
                parts.append("S")
            if places[own]:
                parts.append("own")
            parts += sorted(place for place in places if place not in ("S", own))
            kinds[index]["+".join(parts) or "none"] += 1
    if guides == 0:
        sys.exit("mouth_nets: the database holds no route guides")
    for index, (x0, x1) in enumerate(channels):
        total = sum(kinds[index].values())
        by_layer = ", ".join(f"{layer} {n}" for layer, n in sorted(layers[index].items()))
        print(f"channel {index} (x {x0:.1f} to {x1:.1f} um): {total} nets cross its mouth; {by_layer}")
        for kind, n in kinds[index].most_common(6):
            print(f"    {n:4d} {kind}")


main()
