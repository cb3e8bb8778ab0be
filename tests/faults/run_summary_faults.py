#!/usr/bin/env python3
"""Feeds scripts/signoff_summary.py broken copies of a signoff report.

The summary must be written from the report as it is, and must stop with a
message naming the fault on every broken copy.
"""

import argparse
import json
import os
import subprocess
import sys

SUMMARY = "scripts/signoff_summary.py"


def first_with_items(report):
    for name, check in report["checks"].items():
        if check["items"]:
            return name, check
    raise SystemExit("the report has no check with items, so the item faults cannot be planted")


def drop_status(report):
    name = next(iter(report["checks"]))
    del report["checks"][name]["status"]


def unknown_verdict(report):
    report["verdict"] = "MAYBE"


def drop_item_text(report):
    _, check = first_with_items(report)
    del check["items"][0]["text"]


def unknown_item_status(report):
    _, check = first_with_items(report)
    check["items"][0]["status"] = "waived"


def drop_check(report):
    name, _ = first_with_items(report)
    del report["checks"][name]


def unknown_check(report):
    report["not_run"].append("shmoo")


def figure_text(report):
    report["figures"]["setup_slack_ns"] = "met"


# name: (damage, text that the failure message must hold); a damage of None
# is the report as it is, on which the summary must be written.
FAULTS = [
    ("clean", None, None),
    ("missing", "missing", "is missing"),
    ("not_json", "truncate", "cannot be read as JSON"),
    ("status_removed", drop_status, "has no status"),
    ("verdict_unknown", unknown_verdict, "unknown verdict"),
    ("item_text_removed", drop_item_text, "has no text"),
    ("item_status_unknown", unknown_item_status, "unknown status"),
    ("check_dropped", drop_check, "neither run nor listed"),
    ("check_unknown", unknown_check, "unknown to the installed signoff"),
    ("figure_text", figure_text, "is not a number"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", nargs="?", default="build/signoff/lichen_chip/report.json")
    parser.add_argument("--folder", default="build/checks/summary_faults")
    args = parser.parse_args()
    if not os.path.isfile(args.report):
        print(f"FAIL input: {args.report} is missing")
        return 1
    os.makedirs(args.folder, exist_ok=True)
    with open(args.report) as stream:
        original = stream.read()

    expected = 0
    for name, damage, says in FAULTS:
        report = os.path.join(args.folder, f"{name}.json")
        output = os.path.join(args.folder, f"{name}.rst")
        for path in (report, output):
            if os.path.exists(path):
                os.remove(path)
        if damage == "truncate":
            text = original[: len(original) // 2]
        elif damage is None or damage == "missing":
            text = original
        else:
            copy = json.loads(original)
            damage(copy)
            text = json.dumps(copy, indent=1)
        if damage != "missing":
            with open(report, "w") as stream:
                stream.write(text)

        run = subprocess.run([sys.executable, SUMMARY, report, output], capture_output=True, text=True)
        message = (run.stdout + run.stderr).strip()
        if says is None:
            verdict = json.loads(original)['verdict']
            good = run.returncode == 0 and os.path.isfile(output)
            if good:
                with open(output) as stream:
                    good = verdict in stream.read()
        else:
            good = run.returncode != 0 and says in run.stderr and not os.path.exists(output)
        expected += good
        last = message.splitlines()[-1] if message else "no message"
        print(f"{'as expected' if good else 'WRONG'}  {name}: exit {run.returncode}, {last}")

    print(f"summary faults: {expected} of {len(FAULTS)} as expected")
    return 0 if expected == len(FAULTS) else 1


if __name__ == "__main__":
    sys.exit(main())
