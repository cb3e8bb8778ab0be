#!/usr/bin/env python3
"""Closure pass ran through, and its east link tap is in the final layout.

The routed repair's closure pass (flow/closure.tcl) holds the layout's mends
of removal, of clk_core's port skew in the scan modes and of scan-mode hold.
This check reads the pass's log and the final DEF: each step of the pass
must have reported its end, the pass must not have stopped or been dropped,
and the final layout must hold the buffer that feeds the east link mux's
test input, on a net that reaches that input.
"""

import argparse
import re
import sys

# Lines that each step of the pass prints when it ends
STEPS = [
    ("removal step", r"^closure: \d+ delay cells ahead of reset pins"),
    ("east link tap", r"^closure: east link mux's test input moved from \S+ to \S+"),
    ("macro outputs", r"^closure: \d+ macro outputs over their load limit buffered at the pin"),
    ("weak drivers", r"^closure: \d+ weak drivers on failing setup paths buffered beside them"),
    ("route", r"^eco: router violations \d+ before, \d+ after"),
]
# Lines of a pass that stopped or whose result was not kept
STOPPED = r"^eco: (repair stopped|dropped|failed)"
TAP = "closure_east_tap"
MUX = "u_core.u_link_east_clock_mux.u_cell"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", default="build/flow/logs/5_3_closure.log")
    parser.add_argument("--def", dest="def_file", default="build/flow/6_final.def")
    args = parser.parse_args()
    failed = 0

    def check(name, ok, text):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        failed += 0 if ok else 1

    try:
        log = open(args.log).read()
    except OSError as error:
        print(f"FAIL input: {args.log}: {error}")
        return 1
    for name, pattern in STEPS:
        found = re.search(pattern, log, re.MULTILINE)
        check(name, found is not None, found.group(0) if found else f"no line matching '{pattern}' in {args.log}")
    stopped = [match.group(0) for match in re.finditer(STOPPED + r".*$", log, re.MULTILINE)]
    check("pass kept", not stopped, stopped[0] if stopped else "no stop, drop or failure in the log")

    try:
        text = open(args.def_file).read()
    except OSError as error:
        print(f"FAIL input: {args.def_file}: {error}")
        return 1
    component = re.search(rf"^\s*- {TAP} (\S+) ", text, re.MULTILINE)
    check("tap placed", component is not None,
          f"{TAP} ({component.group(1)})" if component else f"no component {TAP} in {args.def_file}")
    net = re.search(rf"^\s*- (\S+) [^;]*\( {TAP} X \)[^;]*", text, re.MULTILINE)
    reaches = net is not None and f"( {MUX} A1 )" in net.group(0)
    check("tap drives the mux", reaches,
          f"net {net.group(1)} drives {MUX}/A1" if reaches else f"no net from {TAP}/X to {MUX}/A1")
    print(f"closure: {'passed' if failed == 0 else f'{failed} items failed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
