#!/usr/bin/env python3
"""Share of SLVT cells in the standard-cell area of a placed or routed level."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def read_lefs(paths):
    """Class and size of every macro of the given LEF files."""
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_components(path):
    """Design name and the master of every component of a DEF file."""
    design = None
    masters = []
    inside = False
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "COMPONENTS":
                    inside = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1].endswith(";"):
                if statement[0] == "-":
                    masters.append(statement[2])
                statement = []
        else:
            raise ValueError(f"{path} has no complete COMPONENTS section")
    return design, masters


def classify(master, macros):
    """Flavour of a standard cell, or the reason it is left out, or None if it is unknown."""
    lef = macros.get(master)
    if lef is None or lef["size"] is None:
        return None
    kind = lef["class"]
    if kind.startswith("BLOCK") or kind.startswith("RING") or kind.startswith("PAD"):
        return "macro"
    if "WELLTAP" in kind:
        return "tap"
    if "SPACER" in kind:
        return "filler"
    match = FLAVOUR.search(master)
    if kind.startswith("CORE") and match:
        return FLAVOURS[match.group(1)]
    return None


def check_level(def_path, macros, limit):
    design, masters = read_components(def_path)
    cells = defaultdict(int)
    area = defaultdict(float)
    unknown = defaultdict(int)
    for master in masters:
        kind = classify(master, macros)
        if kind is None:
            unknown[master] += 1
            continue
        width, height = macros[master]["size"]
        cells[kind] += 1
        area[kind] += width * height

    counted = sum(area[name] for name in FLAVOURS.values())
    print(f"{design} ({def_path})")
    print(f"  {'flavour':8} {'cells':>8} {'area um2':>11} {'share':>7}")
    for name in FLAVOURS.values():
        share = 100 * area[name] / counted if counted else 0.0
        print(f"  {name:8} {cells[name]:8d} {area[name]:11.2f} {share:6.2f}%")
    print(f"  {'counted':8} {sum(cells[n] for n in FLAVOURS.values()):8d} {counted:11.2f}")
    for kind, label in (("tap", "tap cells"), ("filler", "fillers and decaps"), ("macro", "macros")):
        print(f"  left out: {cells[kind]} {label}, {area[kind]:.2f} um2")

    failed = False
    if unknown:
        failed = True
        listed = ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items())[:10])
        print(f"  FAIL: {sum(unknown.values())} cells of {len(unknown)} masters cannot be classified or sized: {listed}")
    elif counted == 0:
        failed = True
        print("  FAIL: no standard cells to count")
    else:
        share = area["SLVT"] / counted
        failed = share > limit
        verdict = "FAIL" if failed else "PASS"
        print(f"  {verdict}: SLVT is {100 * share:.2f}% of the counted cell area, at most {100 * limit:.2f}%")
    return not failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="one DEF per level")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--limit", type=float, default=0.25, help="largest SLVT share, as a fraction")
    args = parser.parse_args()

    missing = [path for path in args.lef if not Path(path).is_file()]
    if missing:
        sys.exit(f"vt_share: missing {', '.join(missing)}")
    macros = read_lefs(args.lef)
    passed = True
    for path in args.defs:
        if not Path(path).is_file():
            print(f"{path}\n  FAIL: the layout is missing")
            passed = False
            continue
        try:
            passed = check_level(path, macros, args.limit) and passed
        except (ValueError, IndexError) as error:
            print(f"{path}\n  FAIL: {error}")
            passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
