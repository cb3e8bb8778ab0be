#!/usr/bin/env python3
"""Write signoff/pending from a sign-off report: one row for each failing item.

Each row names the item (lichen_chip:GROUP:ITEM) and gives its reason: the
report's own text for the item (figure, worst path or pin, count) with the
run named, after the project's explanation of that kind of miss. The
explanations below are the project's text for the run named by --run; the
overflow flag's output budget is read from the same run's slow-corner
setup report. An item of a kind that has no explanation here stops the
script, so that no row is written without one.

    python3 scripts/pending_rows.py --report build/signoff/lichen_chip/report.json \\
        --run "full run of COMMIT (...)" --out signoff/pending
"""

import argparse
import json
import os
import re
import sys

TDO = ("tdo misses its output budget by design of the kit's pads (R6): it leaves on the falling TCK edge at 25.0 ns "
       "and must be at the pin by 50 - 22.5 - 1.5 = 26.0 ns, 1.0 ns after the launch; at the slow corner with the 5% "
       "derate the board driver and the tck pad's falling edge take 1.08 ns, one sg13g2_inv_4 at the pad 0.11 ns, the "
       "flop beside the pad 0.33 ns, its output inverter 0.08 ns and the 16 mA three-state pad at 5 pF 3.74 ns, 5.34 ns "
       "in all, and the kit has no faster pad at 5 pF; at the typical and fast corners the enable's path is the worst. "
       "The constraint is kept as the specification states it. ")
SETUP = "the typical and fast corners meet setup. Full run of 347c395: -1.11 ns, 256 endpoints, TNS -69.5 ns"
PORT_SKEW = ("The overflow flag flop beside its pad (and in jtag its synchronizer's second stage) stands on the short "
             "branch that the overflow budget needs (design review D5), ahead of the mean of all clk_link registers, "
             "131 of which are on the east branch behind the east link mux. Full run of 347c395: 0.82 ns at slow, "
             "0.52 ns at typical")
SLEW = ("the worst at antenna diodes on long nets, which the antenna stage adds after the last timing repair; the "
        "typical and fast corners meet slew. Full run of 347c395: 122 pins")
LOAD = "Full run of 347c395: 44, 27 and 6 pins at the slow, typical and fast corners"
ANTENNA = "not mended"


def overflow_slack(report_dir):
    """Slack of the overflow output in func at the slow corner, from the run's setup report."""
    path = os.path.join(report_dir, "timing", "func", "slow_1p08V_125C", "setup.rpt")
    text = open(path).read()
    block = re.search(r"Endpoint: overflow \(output port.*?(-?\d+\.\d+)\s+slack", text, re.DOTALL)
    if block is None:
        raise SystemExit(f"pending_rows: no overflow path in {path}")
    return float(block.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", default="build/signoff/lichen_chip/report.json")
    parser.add_argument("--run", required=True, help="the run, as the rows name it")
    parser.add_argument("--out", default="signoff/pending")
    args = parser.parse_args()
    report = json.load(open(args.report))
    overflow = overflow_slack(os.path.dirname(args.report))

    rows = []
    for group, check in report["checks"].items():
        for item in check.get("items", []):
            name = item["name"]
            # A row with nothing under it fails as pending/...; it is removed, not kept
            if item.get("status") != "fail" or name.startswith("pending/"):
                continue
            text = item.get("text", "").split(" [open:")[0]
            key = f"lichen_chip:{group}:{name}"
            if group == "slack" and name.startswith("output_setup/"):
                reason = f"{TDO}{args.run}: {text}"
                if "slow" in name and ("func" in name or "mbist" in name):
                    reason += (f"; the same item holds the overflow flag's output budget, which misses by "
                               f"{-overflow:.3f} ns at the slow corner (design review D5; full run of 347c395: "
                               "-0.11 ns; four attempts at it in runs/pad_side_timing.rst)")
            elif group == "slack" and name.startswith("setup/"):
                reason = f"setup at the slow corner, {args.run}: {text}; {SETUP}"
            elif group == "clocks" and name.startswith("port_skew/") and name.endswith("/clk_link"):
                reason = f"clk_link port skew, {args.run}: {text}. {PORT_SKEW}"
            elif group == "electrical" and name.startswith("slew/"):
                reason = f"slew, {args.run}: {text}; {SLEW}"
            elif group == "electrical" and name.startswith("capacitance/"):
                reason = f"load, {args.run}: {text}. {LOAD}"
            elif group == "antenna":
                reason = f"antenna, {args.run}: {text}; {ANTENNA}"
            else:
                raise SystemExit(f"pending_rows: no explanation for {key}: {text}")
            rows.append(f"{key}  {reason}")
    with open(args.out, "w") as out:
        out.write("\n".join(rows) + "\n")
    print(f"pending_rows: {len(rows)} rows written to {args.out}; overflow budget {overflow:.4f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
