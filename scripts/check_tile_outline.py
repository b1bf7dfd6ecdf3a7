#!/usr/bin/env python3
"""The routed tile's aspect and utilization against the targets: 1.25:1 and 62%."""
import argparse
import re
import sys
from pathlib import Path

ASPECT = 1.25
ASPECT_TOLERANCE = 0.01
UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 2.0


def die_size(def_file):
    units = None
    for line in def_file.open():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match and units:
            x0, y0, x1, y1 = (int(value) / units for value in match.groups())
            return x1 - x0, y1 - y0
    raise ValueError(f"{def_file} has no UNITS and DIEAREA lines")


def routed_utilization(report):
    match = re.search(r"^utilization_pct\s+([\d.]+)", report.read_text(), re.M)
    if not match:
        raise ValueError(f"{report} gives no utilization_pct")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="the tile's final DEF")
    parser.add_argument("utilization_report", type=Path, help="the utilization report of the routed tile's last repair")
    args = parser.parse_args()

    try:
        width, height = die_size(args.def_file)
        used = routed_utilization(args.utilization_report)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL tile_outline: {error}")

    aspect = width / height
    failed = False
    for name, value, target, tolerance, text in (
            ("aspect", aspect, ASPECT, ASPECT_TOLERANCE, f"{width:.2f} x {height:.2f} um is {aspect:.3f}:1"),
            ("utilization", used, UTILIZATION, UTILIZATION_TOLERANCE, f"{used:.1f}% of the core routed")):
        ok = abs(value - target) <= tolerance
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}, target {target} within {tolerance}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
