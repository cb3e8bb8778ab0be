#!/usr/bin/env python3
"""Counts the detailed router's violations by region of the macro band.

Reads the router's reports (``5_2_route_drc.rpt`` and the per-round
``5_2_route_drc.rpt-N.rpt``, written after the router's iteration N, that
is its (N+1)th round) and the floorplan settings of a build folder,
and writes one row per report: the total and the counts in each channel
(between banks 2L and 2L+1, above the band's foot), at each channel's mouth
(the 100 um below the foot, from 60 um west of the channel to 60 um east
of it), elsewhere in the band, and in the search region below.

    scripts/route_regions.py BUILD_FLOW_DIR [--column-width UM] [--rst]

The macro column width is the turned hit-map macro's height (118.78 um for
RM_IHPSG13_1P_256x64_c2_bm_bist). The script stops on a report line that
it cannot read.
"""

import argparse
import glob
import os
import re
import sys

REGIONS = ["channel 0", "channel 1", "channel 2", "channel 3",
           "mouth 0", "mouth 1", "mouth 2", "mouth 3", "band, other",
           "below, other"]


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            key, value = line.split(None, 1)
            settings[key] = value.strip()
    return settings


def channels(settings, column_width):
    # Same arithmetic as flow/floorplan.tcl: from the band's west end, each
    # layer's even bank, its channel, the odd bank and the back gap.
    x = float(settings["core_x0"]) + float(settings["west_margin"])
    channel = float(settings["channel"])
    back_gap = float(settings["back_gap"])
    spans = []
    for _ in range(4):
        x0 = x + column_width
        spans.append((x0, x0 + channel))
        x = x0 + channel + column_width + back_gap
    return spans


def region(x, y, spans, foot):
    if y >= foot:
        for k, (a, b) in enumerate(spans):
            if a <= x <= b:
                return "channel %d" % k
        return "band, other"
    if y >= foot - 100.0:
        for k, (a, b) in enumerate(spans):
            if a - 60.0 <= x <= b + 60.0:
                return "mouth %d" % k
    return "below, other"


BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def count(path, spans, foot):
    counts = dict.fromkeys(REGIONS, 0)
    total = 0
    kinds = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("violation type"):
                kinds += 1
                continue
            if "bbox" not in line:
                continue
            match = BOX.search(line)
            if not match:
                sys.exit("%s:%d: unreadable line: %s" % (path, number, line.strip()))
            x = (float(match.group(1)) + float(match.group(3))) / 2
            y = (float(match.group(2)) + float(match.group(4))) / 2
            counts[region(x, y, spans, foot)] += 1
            total += 1
    if total != kinds:
        sys.exit("%s: %d violations but %d boxes" % (path, kinds, total))
    return total, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flow_dir")
    parser.add_argument("--column-width", type=float, default=118.78)
    parser.add_argument("--rst", action="store_true", help="write a list-table")
    args = parser.parse_args()
    settings_path = os.path.join(args.flow_dir, "floorplan.settings")
    if not os.path.exists(settings_path):
        sys.exit("no floorplan.settings in %s" % args.flow_dir)
    settings = read_settings(settings_path)
    spans = channels(settings, args.column_width)
    foot = float(settings["band_y0"])
    reports = glob.glob(os.path.join(args.flow_dir, "5_2_route_drc.rpt-*.rpt"))
    reports.sort(key=lambda p: int(re.search(r"-(\d+)\.rpt$", p).group(1)))
    final = os.path.join(args.flow_dir, "5_2_route_drc.rpt")
    rows = [(os.path.basename(p), p) for p in reports]
    if os.path.exists(final):
        rows.append(("final", final))
    if not rows:
        sys.exit("no router report in %s" % args.flow_dir)
    results = [(name,) + count(path, spans, foot) for name, path in rows]
    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - Report\n     - Total")
        for name in REGIONS:
            print("     - " + name.capitalize())
        for name, total, counts in results:
            round_name = re.search(r"-(\d+)\.rpt$", name)
            # the router's report N follows its iteration N, the (N+1)th round
            print("   * - " + ("after round %d" % (int(round_name.group(1)) + 1) if round_name else name))
            print("     - {:,}".format(total))
            for key in REGIONS:
                print("     - {:,}".format(counts[key]))
    else:
        print("%-26s %7s " % ("report", "total") + " ".join("%9s" % r.replace("channel", "ch").replace("mouth", "m")[:9] for r in REGIONS))
        for name, total, counts in results:
            print("%-26s %7d " % (name, total) + " ".join("%9d" % counts[r] for r in REGIONS))


if __name__ == "__main__":
    main()
