#!/usr/bin/env python3
"""Writes a reStructuredText summary of the report.json of a signoff run."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VERDICTS = ("PASS", "OPEN", "PARTIAL", "FAIL")
CHECK_STATES = ("pass", "fail", "error", "open", "n/a")
ITEM_STATES = ("pass", "fail", "error")
RESULT = {"pass": "pass", "fail": "fail", "error": "fail (error)", "open": "pending", "n/a": "N/A"}

# Shown in each row of the check table
FIGURES_SHOWN = 3
MISSES_SHOWN = 2
TEXT_LENGTH = 90
INPUTS_SHOWN = 10


class BadReport(Exception):
    pass


def need(condition, message):
    if not condition:
        raise BadReport(message)


def is_number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool)


# Reading the report

def load(path):
    need(os.path.isfile(path), "the file is missing")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise BadReport(f"it cannot be read as JSON: {error}")
    need(isinstance(report, dict), "it holds no JSON object")

    for key, kind in (("version", str), ("name", str), ("verdict", str), ("release", bool), ("not_run", list),
                      ("figures", dict), ("checks", dict)):
        need(key in report, f"the report has no '{key}'")
        need(isinstance(report[key], kind), f"the report's '{key}' is not a {kind.__name__}")
    need(report["verdict"] in VERDICTS,
         f"unknown verdict '{report['verdict']}' (a report holds one of {', '.join(VERDICTS)})")
    need(all(isinstance(name, str) for name in report["not_run"]), "'not_run' holds something other than names")
    for name, value in report["figures"].items():
        need(is_number(value), f"figure {name} is not a number: {value!r}")
    need(isinstance(report.get("inputs", {}), dict)
         and all(isinstance(digest, str) for digest in report.get("inputs", {}).values()),
         "the report's 'inputs' is not a table of file digests")
    need(report["checks"] or report["not_run"], "the report holds no check")
    for name, check in report["checks"].items():
        parse_check(name, check)
    return report


def parse_check(name, check):
    where = f"check '{name}'"
    need(isinstance(check, dict), f"{where} is not an object")
    need("status" in check, f"{where} has no status")
    need(check["status"] in CHECK_STATES, f"{where} has an unknown status '{check['status']}'")
    for key, kind in (("items", list), ("figures", dict), ("notes", list)):
        need(isinstance(check.get(key), kind), f"{where} has no list or table of {key}")
    for number, item in enumerate(check["items"]):
        need(isinstance(item, dict), f"{where}, item {number} is not an object")
        for key in ("name", "status", "text"):
            need(isinstance(item.get(key), str), f"{where}, item {number} has no {key}")
        need(item["status"] in ITEM_STATES, f"{where}, item '{item['name']}' has an unknown status '{item['status']}'")
        need(isinstance(item.get("pending", ""), str),
             f"{where}, item '{item['name']}' has a pending reason that is no text")
    for figure, entry in check["figures"].items():
        need(isinstance(entry, dict) and is_number(entry.get("value")), f"{where}, figure {figure} has no value")
    need(all(isinstance(note, str) for note in check["notes"]), f"{where} has a note that is no text")



# The verdict line as the run printed it, or the report's verdict with the
# checks named by result

def named(report, *states):
    return [name for name, check in report["checks"].items() if check["status"] in states]


def verdict_line(report, log):
    if log:
        need(os.path.isfile(log), f"the run's log {log} is missing")
        with open(log, errors="replace") as stream:
            lines = [line.strip() for line in stream if line.startswith(f"SIGNOFF {report['verdict']} ")]
        need(lines, f"the run's log {log} has no line 'SIGNOFF {report['verdict']} ...'")
        return lines[-1]
    parts = []
    for words, names in (("passed", named(report, "pass")), ("failed", named(report, "fail", "error")),
                         ("pending", named(report, "open")), ("not applicable", named(report, "n/a")),
                         ("not run", report["not_run"])):
        if names:
            parts.append(f"{words}: {', '.join(names)}")
    return f"{report['verdict']} ({'; '.join(parts)})"


# Kinds and groups of the installed signoff

def check_groups():
    try:
        run = subprocess.run(["signoff", "help", "checks"], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise BadReport(f"'signoff help checks' cannot run: {error}")
    need(run.returncode == 0, f"'signoff help checks' exited with {run.returncode}")
    kinds = {}
    kind = None
    for line in run.stdout.splitlines():
        heading = re.match(r"^(\w+):$", line)
        entry = re.match(r"^\s+(\S+)\s+\((\w+)\)", line)
        if heading:
            kind = heading.group(1)
            kinds[kind] = {}
        elif entry and kind:
            kinds[kind][entry.group(1)] = entry.group(2)
    need(kinds, "'signoff help checks' lists no check")
    return kinds


def installed_version():
    try:
        run = subprocess.run(["signoff", "--version"], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired):
        return "unknown"
    return run.stdout.split()[-1] if run.returncode == 0 and run.stdout.split() else "unknown"


def kind_of(report, kinds):
    # Every check of the kind is either in the report or on its not_run list.
    named = list(report["checks"]) + report["not_run"]
    need(len(set(named)) == len(named), "a check is both run and on the not_run list, or listed twice")
    matching = [kind for kind, groups in kinds.items() if set(groups) == set(named)]
    if len(matching) == 1:
        return matching[0]
    closest = "block" if report.get("top") else min(kinds, key=lambda kind: len(set(kinds[kind]) ^ set(named)))
    missing = [check for check in kinds[closest] if check not in named]
    unknown = [check for check in named if check not in kinds[closest]]
    message = f"the report's checks are not those of a {closest}"
    if missing:
        message += f": neither run nor listed as not run: {', '.join(missing)}"
    if unknown:
        message += f"; unknown to the installed signoff {installed_version()}: {', '.join(unknown)}"
    raise BadReport(message)


def changed_inputs(report):
    changed = []
    for path, digest in report.get("inputs", {}).items():
        path = os.path.join(ROOT, path)
        if not os.path.isfile(path):
            changed.append(os.path.relpath(path, ROOT))
            continue
        content = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                content.update(block)
        if content.hexdigest() != digest:
            changed.append(os.path.relpath(path, ROOT))
    return changed


# Writing the record

def escape(text):
    # Only an underscore at the end of a word makes a reference.
    text = re.sub(r"([\\*`|])", r"\\\1", text)
    return re.sub(r"_(?![A-Za-z0-9])", r"\\_", text)


def shorten(text, length=TEXT_LENGTH):
    text = " ".join(text.split())
    if len(text) <= length:
        return text
    return text[:length].rsplit(" ", 1)[0] + " ..."


def number(value):
    if isinstance(value, float) and value.is_integer():
        value = int(value)
    if isinstance(value, int) or abs(value) >= 10000:
        return f"{value:,.0f}"
    return f"{value:.5g}"


def count(number, total, what):
    return f"{number} of {total} {'item' if total == 1 else 'items'} {what}"


def summary(check):
    items = check["items"]
    missed = [item for item in items if item["status"] != "pass"]
    # Misses that are not on the pending list come first, as signoff prints them.
    missed.sort(key=lambda item: "pending" in item)
    if check["status"] == "n/a":
        return [escape(shorten(check["notes"][0]))]
    if check["status"] == "pass":
        figures = sorted(check["figures"].items(), key=lambda entry: not entry[1].get("recorded"))
        shown = [f"``{name}`` {number(entry['value'])}" for name, entry in figures[:FIGURES_SHOWN]]
        if len(figures) > FIGURES_SHOWN:
            shown.append(f"{len(figures) - FIGURES_SHOWN} more")
        return [count(len(items), len(items), "passed")] + ([", ".join(shown)] if shown else [])
    pending = sum("pending" in item for item in missed)
    lines = [count(len(missed), len(items), "missed")]
    if pending:
        lines[0] += ", all pending" if pending == len(missed) else f", {pending} of them pending"
    for item in missed[:MISSES_SHOWN]:
        tag = " (pending)" if "pending" in item else ""
        lines.append(f"``{item['name']}``{tag}: {escape(shorten(item['text']))}")
    return lines


def write(report, kind, groups, source, output, verdict):
    name = report["name"]
    title = f"Sign-off summary of {name}"
    bars = "with the release bars" if report["release"] else "without the release bars"
    early = ", on an unrouted database (--early)" if report.get("early") else ""
    lines = [
        f".. Generated by scripts/signoff_summary.py from {source}: regenerate it rather than edit it.",
        "",
        title,
        "=" * len(title),
        "",
        f"Generated by scripts/signoff_summary.py from {escape(source)}, which signoff "
        f"{escape(report['version'])} wrote for {escape(name)}, a {kind}, {bars}{early}. "
        "The run ended with this verdict::",
        "",
        f"    {verdict}",
        "",
    ]
    standing = {
        "OPEN": "Every miss is on the pending list, so the design is not signed off by this run.",
        "PARTIAL": "The run left checks out, so it is no sign-off.",
        "FAIL": "The design is not signed off by this run.",
    }
    if report["verdict"] in standing:
        lines += [standing[report["verdict"]], ""]

    # Inputs are compared with the files of the checkout that holds this script.
    inputs = report.get("inputs", {})
    changed = changed_inputs(report)
    if not inputs:
        lines += ["The report lists no input files.", ""]
    elif changed:
        shown = ", ".join(changed[:INPUTS_SHOWN])
        if len(changed) > INPUTS_SHOWN:
            shown += f" and {len(changed) - INPUTS_SHOWN} more"
        lines += [f"Of the run's {len(inputs)} input files, {len(changed)} differ from this checkout or are missing: "
                  f"{escape(shown)}.", ""]
    else:
        lines += [f"The run's {len(inputs)} input files equal those of this checkout.", ""]

    lines += [
        "Checks",
        "------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Check",
        "     - Group",
        "     - Result",
        "     - Main figures or first misses",
    ]
    for check_name, check in report["checks"].items():
        cell = summary(check)
        lines += [
            f"   * - {check_name}",
            f"     - {groups[check_name]}",
            f"     - {RESULT[check['status']]}",
            f"     - {cell[0]}",
        ]
        for extra in cell[1:]:
            lines += ["", f"       {extra}"]
    lines.append("")

    lines += ["Checks not run", "--------------", ""]
    if report["not_run"]:
        lines += [f"{len(report['not_run'])} checks were left out: {', '.join(report['not_run'])}.", ""]
    else:
        lines += ["None. Every check of the configuration ran.", ""]

    lines += ["Figures", "-------", ""]
    if report["figures"]:
        lines += [
            ".. list-table::",
            "   :header-rows: 1",
            "",
            "   * - Figure",
            "     - Value",
        ]
        for figure, value in report["figures"].items():
            lines += [f"   * - ``{figure}``", f"     - {number(value)}"]
    else:
        lines.append("The run gave no figures.")
    lines.append("")

    folder = os.path.dirname(output)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(output, "w") as stream:
        stream.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", nargs="?", default="build/signoff/lichen_chip/report.json")
    parser.add_argument("output", nargs="?", default="runs/signoff_release.rst")
    parser.add_argument("--log", help="output of the signoff run, for its verdict line")
    args = parser.parse_args()

    try:
        report = load(args.report)
        kinds = check_groups()
        kind = kind_of(report, kinds)
        verdict = verdict_line(report, args.log)
        write(report, kind, kinds[kind], args.report, args.output, verdict)
    except BadReport as error:
        print(f"signoff summary FAILED: {args.report}: {error}", file=sys.stderr)
        return 1
    print(f"{args.output}: {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
