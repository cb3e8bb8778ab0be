#!/usr/bin/env python3
"""The east link mux drives one buffer beside it in the final layout.

The east link mux (an sg13g2_mux2_1) feeds 131 clk_link registers and the
output FIFO's read port. The clock tree stage (flow/cts.tcl) puts a buffer
on the mux output that takes all its loads, and holds the mux and that
buffer on neighbouring sites, so that the mux drives only the buffer's
input. This check reads the final DEF: the mux output's net must have
exactly one load, the input of an sg13g2_buf_* cell, and that cell must
stand within MAX_DISTANCE_UM of the mux (Manhattan distance between the
two cells' origins).
"""

import argparse
import re
import sys

MUX = "u_core.u_link_east_clock_mux.u_cell"
MAX_DISTANCE_UM = 20.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", default="build/flow/6_final.def")
    args = parser.parse_args()
    failed = 0

    def check(name, ok, text):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        failed += 0 if ok else 1

    try:
        text = open(args.def_file).read()
    except OSError as error:
        print(f"FAIL input: {args.def_file}: {error}")
        return 1
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    if units is None:
        print(f"FAIL input: no UNITS line in {args.def_file}")
        return 1
    dbu = float(units.group(1))

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) [^;\n]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                             text, re.MULTILINE):
        components[match.group(1)] = (match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu)
    if MUX not in components:
        print(f"FAIL input: no placed component {MUX} in {args.def_file}")
        return 1
    _, mux_x, mux_y = components[MUX]

    nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    if nets_section is None:
        print(f"FAIL input: no NETS section in {args.def_file}")
        return 1
    output_net = None
    for statement in nets_section.group(1).split(";"):
        if f"( {MUX} X )" in statement:
            output_net = statement
            break
    if output_net is None:
        print(f"FAIL input: no net on {MUX}/X in {args.def_file}")
        return 1
    name = re.search(r"-\s+(\S+)", output_net).group(1)
    connections = output_net.split(" + ")[0]
    loads = [pin for pin in re.findall(r"\( (\S+) (\S+) \)", connections) if pin != (MUX, "X")]
    check("one load", len(loads) == 1,
          f"net {name} on {MUX}/X has {len(loads)} loads: "
          + ", ".join(f"{inst}/{pin}" for inst, pin in loads[:6]))
    if len(loads) != 1:
        print(f"link mux: {failed} items failed")
        return 1
    inst, pin = loads[0]
    master, x, y = components.get(inst, ("(unplaced)", None, None))
    check("load is a buffer", master.startswith("sg13g2_buf_") and pin == "A", f"{inst}/{pin} ({master})")
    if x is None:
        check("buffer beside the mux", False, f"{inst} is not placed")
    else:
        distance = abs(x - mux_x) + abs(y - mux_y)
        check("buffer beside the mux", distance <= MAX_DISTANCE_UM,
              f"{inst} at ({x:.2f}, {y:.2f}) um, mux at ({mux_x:.2f}, {mux_y:.2f}) um, "
              f"{distance:.1f} um apart (at most {MAX_DISTANCE_UM:.0f})")
    print(f"link mux: {'passed' if failed == 0 else f'{failed} items failed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
