#!/usr/bin/env python3
"""Feeds the floorplan check broken copies of the placed database.

Each fault script damages a copy of build/flow/3_place.odb in one way, and
the check must fail on exactly the item that the damage breaks.
"""

import os
import subprocess
import sys

FAULTS = {
    "cell_in_notch": "notch cells",
    "macro_facing_away": "macro orientation",
    "macro_out_of_band": "hit-map macros",
    "strap_in_notch": "notch straps",
    "scan_enable_open": "scan stitched",
}


def main():
    build = os.environ.get("FLOW_BUILD", "build/flow")
    source = os.path.join(build, "3_place.odb")
    folder = os.path.join(build, "faults")
    os.makedirs(folder, exist_ok=True)
    caught = 0
    for name, item in FAULTS.items():
        broken = os.path.join(folder, f"{name}.odb")
        environment = dict(os.environ, FAULT_IN=source, FAULT_OUT=broken)
        damage = subprocess.run(["openroad", "-no_init", "-exit", f"tests/faults/floorplan/{name}.tcl"],
                                env=environment, capture_output=True, text=True)
        if damage.returncode != 0 or not os.path.exists(broken):
            print(f"FAIL {name}: the fault could not be built\n{damage.stdout[-2000:]}{damage.stderr[-2000:]}")
            continue
        check = subprocess.run([sys.executable, "scripts/check_floorplan.py", "--db", broken,
                                "--settings", os.path.join(build, "floorplan.settings")],
                               capture_output=True, text=True)
        failed_items = [line[5:].split(":")[0] for line in check.stdout.splitlines() if line.startswith("FAIL ")]
        if check.returncode != 0 and item in failed_items:
            caught += 1
            print(f"PASS {name}: the check failed on '{item}' as it must")
        else:
            print(f"FAIL {name}: the check did not fail on '{item}' (it failed on {failed_items})")
    print(f"floorplan faults: {caught} of {len(FAULTS)} caught")
    return 0 if caught == len(FAULTS) else 1


if __name__ == "__main__":
    sys.exit(main())
