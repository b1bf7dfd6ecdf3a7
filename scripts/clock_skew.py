#!/usr/bin/env python3
"""Clock skew within the tile, from its routed netlist and parasitics alone, and across the
hierarchy, from the clock arrivals of the flat timing run."""

import argparse
import json
import os
import re
import shutil
import sys
from pathlib import Path
from statistics import mean

from flat_timing import Session, file_identity, pending_rows, read_result, run_sessions, strip_netlist

SCRIPT = Path(__file__).resolve().with_suffix(".tcl")

MEASURES = """\
Measures. A register's clock arrival is the latency of its active edge (the falling edge for
the lockup latches) from the clock port, midway between its early and late arrival. The
spread is the latest arrival minus the earliest over a set of registers. The skew of a
timing path is the arrival at its launching register minus the arrival at its capturing
register. Within the tile it is found by report_clock_skew, without the OCV derates and
with the root gate's enable cut, and the largest value in either direction is kept.
Across the hierarchy it is taken over the worst path of every endpoint whose path crosses
a tile pin. Each figure must be at most the limit."""


def read_arrivals(path):
    """clock -> list of (group, midway ps, pin)."""
    arrivals = {}
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        arrivals.setdefault(row["clock"], []).append((row["group"], float(row["midway_ps"]), row["pin"]))
    return arrivals


def spread(sinks):
    earliest = min(sinks, key=lambda sink: sink[1])
    latest = max(sinks, key=lambda sink: sink[1])
    return latest[1] - earliest[1], earliest, latest


def judge(value, limit, key, rows, what, faults):
    """A fault line when a figure is over its limit without a pending row, or met with one."""
    if value > limit and key not in rows:
        faults.append(f"{what} {value:.1f} ps is over {limit:.0f} ps, and no pending row {key}")
    elif value <= limit and key in rows:
        faults.append(f"{what} {value:.1f} ps is within {limit:.0f} ps, so the row {key} must be removed")


def tile_part(args, rows, lines, faults):
    missing = [path for path in (args.tile_netlist, args.tile_spef, args.tile_sdc) if not path.is_file()]
    if missing:
        faults += [f"missing {path}" for path in missing]
        return

    netlist = args.out / "netlists" / "sgdma_tile.v"
    dropped, gates = strip_netlist(args.tile_netlist, netlist, open_gates=True)
    lines.append(f"note: {sum(dropped.values())} unconnected instances left out of the tile's netlist, "
                 f"and the enable of {gates} clock gate cut")
    if gates == 0:
        faults.append("no clock gate found in the tile's netlist, whose root gate must be there")

    script = args.out / "netlists" / SCRIPT.name
    shutil.copy(SCRIPT, script)
    platform = os.environ.get("PLATFORM_DIR") or f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7"
    sessions = []
    for corner in args.corners:
        environment = {"PLATFORM_DIR": platform, "SKEW_CORNER": corner, "SKEW_OUT": str(args.out / f"tile_{corner}"),
                       "SKEW_NETLIST": str(netlist), "SKEW_SPEF": str(args.tile_spef), "SKEW_SDC": str(args.tile_sdc)}
        command = ["sta", "-no_init", "-no_splash", "-threads", str(args.session_threads), "-exit", str(script)]
        sessions.append(Session(f"tile {corner}", command, environment, args.out / f"tile_{corner}",
                                args.session_threads, 2.0, args.timeout))
    run_sessions(sessions, args.threads, args.memory_wait)

    lines += ["", f"Within the tile (limit {args.tile_limit:.0f} ps), in ps",
              f"{'corner':<7} {'registers':>9} {'earliest':>9} {'mean':>8} {'latest':>8} {'spread':>7} "
              f"{'setup skew':>11} {'hold skew':>10} {'session s':>10} {'GB':>5}"]
    details = []
    for corner, session in zip(args.corners, sessions):
        result, session_faults = read_result(session)
        faults += session_faults
        arrivals_file = session.out / "arrivals.tsv"
        if session_faults or not arrivals_file.is_file():
            lines.append(f"{corner:<7} no figures")
            continue
        missing_arrivals = int(result["missing_arrivals"][0][0])
        if missing_arrivals:
            faults.append(f"tile {corner}: {missing_arrivals} register clock pins have no clock arrival")
        sinks = read_arrivals(arrivals_file).get("clk", [])
        if not sinks:
            faults.append(f"tile {corner}: no register clock arrival on clk")
            continue
        width, earliest, latest = spread(sinks)
        skews = {values[0]: (float(values[1]), values[2], values[3]) for values in result["skew"]}
        if set(skews) != {"setup", "hold"}:
            faults.append(f"tile {corner}: report_clock_skew gave no setup and hold figures")
            continue
        largest = max(skews["setup"][0], -skews["hold"][0])
        lines.append(f"{corner:<7} {len(sinks):>9} {earliest[1]:>9.1f} {mean(sink[1] for sink in sinks):>8.1f} "
                     f"{latest[1]:>8.1f} {width:>7.1f} {skews['setup'][0]:>11.1f} {skews['hold'][0]:>10.1f} "
                     f"{session.wall:>10.0f} {session.peak_gb:>5.1f}")
        details += [f"  {corner}: earliest {earliest[2]}, latest {latest[2]}",
                    f"  {corner}: setup skew from {skews['setup'][1]} to {skews['setup'][2]}",
                    f"  {corner}: hold skew from {skews['hold'][1]} to {skews['hold'][2]}"]
        judge(width, args.tile_limit, f"tile_skew_{corner}", rows, f"tile {corner}: arrival spread", faults)
        judge(largest, args.tile_limit, f"tile_skew_{corner}", rows, f"tile {corner}: path skew", faults)
    lines += details


def hierarchy_part(args, rows, lines, faults):
    report = args.flat / "report.json"
    if not report.is_file():
        faults.append(f"missing {report}: run the flat timing first")
        return
    flat = json.loads(report.read_text())
    for item in flat["inputs"]:
        path = Path(item["path"])
        if not path.is_file() or file_identity(path) != item:
            faults.append(f"the flat run is older than {path}: run the flat timing again")
    session_faults = [fault for fault in flat["faults"] if re.match(rf"{args.flat_mode} \S+ flat:", fault)]
    if session_faults:
        faults.append(f"the flat run's {args.flat_mode} sessions had {len(session_faults)} faults, "
                      f"so their clock arrivals are not trusted, such as: {session_faults[0]}")
    if flat["stage"] != "final":
        faults.append("the flat run is on the placed top, which has no clock tree, so the skew "
                      "across the hierarchy is not measured")

    lines += ["", f"Across the hierarchy (limit {args.hierarchy_limit:.0f} ps), in ps, from the flat "
              f"run in {args.flat_mode} mode on the {flat['stage']} top"]
    found = sorted(args.flat.glob(f"{args.flat_mode}_*/flat/arrivals.tsv"))
    if not found:
        faults.append(f"the flat run wrote no clock arrivals in {args.flat_mode} mode")
        return
    for arrivals_file in found:
        corner = arrivals_file.parent.parent.name.split("_", 1)[1]
        arrivals = read_arrivals(arrivals_file)
        lines += ["", f"{corner}: arrival by level",
                  f"  {'clock':<6} {'group':<8} {'registers':>9} {'earliest':>9} {'mean':>8} {'latest':>8}"]
        for clock, sinks in sorted(arrivals.items()):
            groups = sorted({sink[0] for sink in sinks}, key=lambda name: (name != "top", name))
            for group in groups:
                times = [sink[1] for sink in sinks if sink[0] == group]
                lines.append(f"  {clock:<6} {group:<8} {len(times):>9} {min(times):>9.1f} {mean(times):>8.1f} "
                             f"{max(times):>8.1f}")
        for clock, sinks in sorted(arrivals.items()):
            width, earliest, latest = spread(sinks)
            lines.append(f"  {clock} spread over all levels: {width:.1f}, from {earliest[2]} ({earliest[1]:.1f}) "
                         f"to {latest[2]} ({latest[1]:.1f})")
            judge(width, args.hierarchy_limit, f"hierarchy_skew_{corner}", rows,
                  f"hierarchy {corner}: {clock} arrival spread", faults)

        # Paths across the tile boundary, from register to register
        latency = {sink[2]: sink[1] for sinks in arrivals.values() for sink in sinks}
        boundary = arrivals_file.parent / "boundary.tsv"
        if not boundary.is_file():
            faults.append(f"missing {boundary}")
            continue
        text = boundary.read_text().splitlines()
        header = text[0].split("\t")
        pairs = []
        for line in text[1:]:
            row = dict(zip(header, line.split("\t")))
            launch = latency.get(row["launch_pin"])
            capture = latency.get(row["capture_clock_pin"])
            if launch is not None and capture is not None:
                pairs.append((launch - capture, row))
        if not pairs:
            faults.append(f"hierarchy {corner}: no register-to-register path across the tile boundary")
            continue
        late = max(pairs, key=lambda pair: pair[0])
        early = min(pairs, key=lambda pair: pair[0])
        lines.append(f"  launch minus capture arrival on {len(pairs)} register paths across the boundary: "
                     f"largest {late[0]:.1f} ({late[1]['launch_pin']} to {late[1]['capture_clock_pin']}), "
                     f"smallest {early[0]:.1f} ({early[1]['launch_pin']} to {early[1]['capture_clock_pin']})")
        judge(max(late[0], -early[0]), args.hierarchy_limit, f"hierarchy_skew_{corner}", rows,
              f"hierarchy {corner}: path skew across the boundary", faults)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--parts", nargs="+", choices=("tile", "hierarchy"), default=["tile", "hierarchy"])
    parser.add_argument("--tile-netlist", type=Path, default=Path("build/sgdma_tile/final.v"))
    parser.add_argument("--tile-spef", type=Path, default=Path("build/sgdma_tile/final.spef"))
    parser.add_argument("--tile-sdc", type=Path, default=Path("constraints/sgdma_tile/func.sdc"))
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--tile-limit", type=float, default=60.0)
    parser.add_argument("--hierarchy-limit", type=float, default=120.0)
    parser.add_argument("--flat", type=Path, default=Path("build/checks/flat"))
    parser.add_argument("--flat-mode", default="func")
    parser.add_argument("--out", type=Path, default=Path("build/checks/skew"))
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--session-threads", type=int, default=2)
    parser.add_argument("--memory-wait", type=int, default=1800)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--pending", type=Path,
                        help="accepted misses: rows tile_skew_CORNER and hierarchy_skew_CORNER")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    rows = pending_rows(args.pending)
    lines = ["Clock skew of sgdma_tile and across sgdma_top", "", *MEASURES.splitlines(), ""]
    faults = []
    if "tile" in args.parts:
        tile_part(args, rows, lines, faults)
    if "hierarchy" in args.parts:
        hierarchy_part(args, rows, lines, faults)

    lines += ["", *(f"pending {key}: {reason}" for key, reason in rows.items() if key.endswith(
        tuple(f"_skew_{corner}" for corner in ("SS", "TT", "FF"))))]
    lines += [f"FAIL: {fault}" for fault in faults]
    lines.append("CLOCK SKEW FAIL" if faults else "CLOCK SKEW PASS")
    text = "\n".join(lines) + "\n"
    (args.out / "report.txt").write_text(text)
    print(text, end="")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
