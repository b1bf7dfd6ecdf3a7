#!/usr/bin/env python3
"""Placed setup slack, routed slack, router markers and constraint warnings of each level,
held against signoff/pending."""

import argparse
import re
import sys
from pathlib import Path

# OpenSTA's warnings for an object that is not found and for an exception left empty
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing)")
UNCONSTRAINED = re.compile(r"unconstrained endpoint", re.I)
LOGS = ("floorplan/floorplan.log", "place/place.log")


def pending_rows(path):
    """Rows of the project's own checks: keys without a colon, with their text."""
    rows = {}
    if not path.is_file():
        return rows
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or ":" in words[0]:
            continue
        rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def worst_setup_slack(summary):
    match = re.search(r"^worst slack max\s+(-?[\d.]+)", summary.read_text(), re.M)
    if not match:
        raise ValueError(f"{summary} gives no worst setup slack")
    return float(match.group(1))


def check_level(level, reports, rows):
    """Faults of one level, as lines of text, and its worst slack in ps."""
    faults = []
    for name in ("place/summary.txt", "place/worst_paths.tsv", *LOGS):
        if not (reports / name).is_file():
            faults.append(f"missing {reports / name}")
    if faults:
        return faults, None

    try:
        slack = worst_setup_slack(reports / "place/summary.txt")
    except ValueError as error:
        return [str(error)], None

    key = f"placed_setup_{level}"
    if slack < 0 and key not in rows:
        faults.append(f"worst setup slack {slack:.1f} ps, and signoff/pending has no row {key}")
    elif slack >= 0 and key in rows:
        faults.append(f"worst setup slack {slack:.1f} ps is met, so the row {key} must be removed")

    groups = [line.split("\t")[0] for line in (reports / "place/worst_paths.tsv").read_text().splitlines()[1:]]
    if "unconstrained" in groups:
        faults.append("worst_paths.tsv lists unconstrained paths")

    for name in LOGS:
        for line in (reports / name).read_text().splitlines():
            if UNMATCHED.search(line) or UNCONSTRAINED.search(line):
                faults.append(f"{name}: {line.strip()}")
    faults += check_routed(level, reports, rows)
    return faults, slack


def held(value, key, rows, what):
    """A fault line when a figure misses and pending lacks its row, or meets and still has one."""
    if value < 0 and key not in rows:
        return [f"{what} {value:.1f}, and signoff/pending has no row {key}"]
    if value >= 0 and key in rows:
        return [f"{what} {value:.1f} is met, so the row {key} must be removed"]
    return []


def check_routed(level, reports, rows):
    """A level that has routed is held to its extracted slack and the router's markers, from
    the repair on the routed database where the level has one."""
    stage = next((name for name in ("eco", "route") if (reports / name / "summary.txt").is_file()), None)
    if stage is None:
        return []
    summary = reports / stage / "summary.txt"
    faults = []
    text = summary.read_text()
    for kind, key in (("max", f"routed_setup_{level}"), ("min", f"routed_hold_{level}")):
        match = re.search(rf"^worst slack {kind}\s+(-?[\d.]+)", text, re.M)
        if not match:
            faults.append(f"{summary} gives no worst slack {kind}")
            continue
        faults += held(float(match.group(1)), key, rows, f"routed worst slack {kind} (ps)")
    markers = reports / stage / "drc_check.rpt"
    if not markers.is_file():
        faults.append(f"missing {markers}")
    else:
        count = len(re.findall(r"violation type:", markers.read_text()))
        faults += held(-count if count else 0, f"router_drc_{level}", rows, "router markers (negated)")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    rows = pending_rows(args.pending)
    failed = False
    print(f"{'level':<12} {'setup slack ps':>15}  result")
    for level in args.levels:
        faults, slack = check_level(level, args.build / level / "reports", rows)
        figure = "-" if slack is None else f"{slack:.1f}"
        key = f"placed_setup_{level}"
        if faults:
            result = "FAIL"
        elif key in rows:
            result = f"pending: {rows[key]}"
        else:
            result = "pass"
        print(f"{level:<12} {figure:>15}  {result}")
        for fault in faults:
            print(f"  {fault}")
        failed |= bool(faults)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
