"""Lists the signal nets whose routed wire runs far beyond their pins' box.

Run under OpenROAD's Python on a routed database:

    openroad -python scripts/net_detours.py DATABASE.odb [COUNT]

For every signal net with a detailed wire it compares the wire's length
with the half perimeter of the box round its pins (instance pins at their
average point, ports at their box's centre), and prints how many nets run
more than 200 um and more than 500 um beyond that box, then the COUNT
nets (default 25) with the largest excess. A net without a wire or with
fewer than two pins is not counted. The script stops if the database has
no block.
"""

import sys

import odb


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: net_detours.py DATABASE.odb [COUNT]")
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 25
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"net_detours: no block in {sys.argv[1]}")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    rows = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        length = wire.getLength() / dbu
        xs, ys = [], []
        for iterm in net.getITerms():
            found, x, y = iterm.getAvgXY()
            if found:
                xs.append(x / dbu)
                ys.append(y / dbu)
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            xs.append((box.xMin() + box.xMax()) / 2 / dbu)
            ys.append((box.yMin() + box.yMax()) / 2 / dbu)
        if len(xs) < 2:
            continue
        half_perimeter = (max(xs) - min(xs)) + (max(ys) - min(ys))
        rows.append((length - half_perimeter, length, half_perimeter, net.getName(), len(xs)))
    rows.sort(reverse=True)
    print(f"{len(rows)} routed signal nets; "
          f"{sum(1 for row in rows if row[0] > 200)} more than 200 um beyond their pins' box, "
          f"{sum(1 for row in rows if row[0] > 500)} more than 500 um")
    for excess, length, half_perimeter, name, pins in rows[:count]:
        print(f"{excess:8.1f} um beyond, {length:8.1f} um routed, box {half_perimeter:8.1f} um, {name} ({pins} pins)")


main()
