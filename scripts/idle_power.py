#!/usr/bin/env python3
"""Idle against full-load standard-cell power of the tiles and the top, from netlist replays."""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
CORNER_NAMES = {"SS": "SS 0.63 V 100 C", "TT": "TT 0.7 V 25 C", "FF": "FF 0.77 V 0 C"}
GROUPS = ("Sequential", "Combinational", "Clock")
UNITS = [f"tile{tile}" for tile in range(8)] + ["top"]
RUNS = {"workload": "BENCH PASS", "idle": "IDLE PASS"}

# A closed root gate leaves its tree without edges, so the tree's dynamic power in the idle
# run must be a small part of what it is under load. Anything more means the gate opened or
# the dump did not reach the tree.
GATED_IDLE_SHARE = 0.01


def fail(message):
    print(f"idle_power: {message}", file=sys.stderr)
    sys.exit(1)


def figures(log):
    """FIGURE lines of a simulation log, by name."""
    found = {}
    for line in Path(log).read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            found[words[1]] = float(words[2])
    return found


def trace_file(run_dir, unit):
    """The RTL run's recording of a unit's pins (tile0 to tile7, or top)."""
    pattern = "*.dut.power_trace.trace" if unit == "top" else f"*.dut.u_{unit}.power_trace.trace"
    matches = sorted(Path(run_dir).glob(pattern))
    if len(matches) != 1:
        fail(f"{run_dir} holds {len(matches)} traces of {unit}, not one")
    return matches[0]


def trace_times(path):
    with open(path) as lines:
        return [int(line.split(" ", 1)[0]) for line in lines if line.strip()]


def window(run_dir, run):
    """Falling edges of the recorded clock that open and close a run's measured window."""
    log = Path(run_dir) / "sim.log"
    if not log.is_file():
        fail(f"{log} is missing")
    found = figures(log)
    start_name, end_name = f"{run}_start_ns", f"{run}_end_ns"
    if start_name not in found or end_name not in found:
        fail(f"{log} gives no {start_name} and {end_name}")
    times = trace_times(trace_file(run_dir, "top"))
    start = min((t for t in times if t >= found[start_name] * 1000), default=None)
    end = max((t for t in times if t <= found[end_name] * 1000), default=None)
    if start is None or end is None or end <= start:
        fail(f"{log}: the window {found[start_name]} to {found[end_name]} ns is not in the trace")
    return start, end, times.index(end) - times.index(start)


def replay_arguments(args):
    start, end, _ = window(args.run_dir, args.run)
    trace = trace_file(args.run_dir, args.unit)
    vcd = Path(args.run_dir) / f"{args.unit}.vcd"
    words = [f"+trace={trace}", f"+vcd={vcd}", f"+dump_from_ps={start}", f"+dump_to_ps={end}"]
    if args.unit == "top":
        words.append(f"+tile_trace_prefix={str(trace)[:-len('power_trace.trace')]}")
    print(" ".join(words))


def write_tap_state(args):
    """A module that holds the TAP controller's state flops in Test-Logic-Reset for the first
    two rising edges of tck. From an unknown state the netlist's next-state logic stays
    unknown under TMS alone, where the RTL's case statement resolves it."""
    flop = re.compile(r"^\s*\w+\s+(\\u_tap\.state_q\[(\d+)\]\S*)\s*\(")
    flops = {}
    with open(args.netlist) as lines:
        for line in lines:
            match = flop.match(line)
            if match:
                flops[int(match.group(2))] = match.group(1)
    if sorted(flops) != list(range(4)):
        fail(f"{args.netlist} has TAP state flops {sorted(flops)}, not 0 to 3")
    pins = [f"power_top_replay_tb.dut.{flops[bit]} .D" for bit in range(4)]
    text = [f"// TAP state flops of {args.netlist}", "module power_tap_state;", "", "  initial begin"]
    text += [f"    force {pin} = 1'b1;" for pin in pins]
    text += ["    repeat (2) @(posedge power_top_replay_tb.tck);", "    #1;"]
    text += [f"    release {pin};" for pin in pins]
    text += ["  end", "", "endmodule", ""]
    Path(args.out).write_text("\n".join(text))


# Checks of the simulations

def check_simulations(out):
    """Each run's bench passed, and every replay matched the RTL's outputs."""
    problems = []
    windows = {}
    for run, verdict in RUNS.items():
        log = out / run / "sim.log"
        if not log.is_file() or verdict not in log.read_text(errors="replace"):
            problems.append(f"{log} does not hold {verdict}")
            continue
        windows[run] = window(out / run, run)
        for unit in UNITS:
            replay = out / run / f"replay_{unit}.log"
            vcd = out / run / f"{unit}.vcd"
            text = replay.read_text(errors="replace") if replay.is_file() else ""
            conflicts = re.search(r"^REPLAY cycles with an output bit unlike the RTL's (\d+)$", text, re.M)
            unknown = re.search(r"unknown where the RTL's was known (\d+), (\d+) in the window$", text, re.M)
            if not conflicts or not unknown or not vcd.is_file():
                problems.append(f"{replay}: the replay did not finish")
            elif int(conflicts.group(1)) != 0:
                problems.append(f"{replay}: {conflicts.group(1)} cycles in which the netlist's outputs differ "
                                "from the RTL's")
            else:
                windows[(run, unit)] = int(unknown.group(2))
    return windows, problems


# Power

def run_sta(job):
    """One OpenSTA session: a corner and one unit's dumps."""
    corner, unit, folder, settings = job
    folder.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    environment.update(settings)
    environment["POWER_CORNER"] = corner
    environment["POWER_OUT"] = str(folder)
    environment["POWER_MACRO_LIBS"] = settings["POWER_MACRO_LIBS"].replace("CORNER", corner)
    with open(folder / "sta.log", "w") as output:
        code = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                               str(SCRIPTS / "idle_power.tcl")], stdout=output, stderr=subprocess.STDOUT,
                              env=environment, check=False).returncode
    return corner, unit, folder, code


def read_result(folder, run):
    """Power groups of one report, in watts, the count of pins the dump missed, and the
    gated tree's dynamic power."""
    data = json.loads((folder / f"{run}.power.json").read_text())
    result = {group: data[group] for group in GROUPS}
    annotation = (folder / f"{run}.annotation.txt").read_text()
    match = re.search(r"^unannotated\s+(\d+)$", annotation, re.M)
    if not match:
        raise ValueError(f"{folder / run}.annotation.txt gives no count of unannotated pins")
    result["unannotated"] = int(match.group(1))
    gated = re.search(rf"^POWER {run} gated_dynamic (\S+)$", (folder / "sta.log").read_text(errors="replace"),
                      re.M)
    result["gated_dynamic"] = float(gated.group(1)) if gated else None
    return result


def cell_power(result):
    """Standard-cell power in watts: every group but macros and pads."""
    return sum(result[group]["total"] for group in GROUPS)


def power_table(args, corner, results, estimate):
    """Print one corner's table and return whether it fails."""
    judged = corner == args.judge
    failed = False
    print()
    print(f"{CORNER_NAMES.get(corner, corner)}{' (judged)' if judged else ''}, standard cells in mW")
    print(f"  {'unit':6} {'full':>8} {'idle':>8} {'ratio':>7}   {'idle: seq':>9} {'comb':>7} {'clock':>7} "
          f"{'leakage':>8}   {'gated tree full / idle':>22}")
    totals = {"workload": 0.0, "idle": 0.0}
    for unit in UNITS:
        full, idle = results[(corner, unit, "workload")], results[(corner, unit, "idle")]
        full_power, idle_power = cell_power(full), cell_power(idle)
        totals["workload"] += full_power
        totals["idle"] += idle_power
        ratio = idle_power / full_power if full_power > 0 else float("inf")
        leakage = sum(idle[group]["leakage"] for group in GROUPS)
        gated = ""
        if unit != "top" and full["gated_dynamic"] is not None and idle["gated_dynamic"] is not None:
            gated = f"{1e3 * full['gated_dynamic']:9.3f} / {1e3 * idle['gated_dynamic']:.4f}"
        print(f"  {unit:6} {1e3 * full_power:8.3f} {1e3 * idle_power:8.3f} {100 * ratio:6.2f}%   "
              f"{1e3 * idle['Sequential']['total']:9.3f} {1e3 * idle['Combinational']['total']:7.3f} "
              f"{1e3 * idle['Clock']['total']:7.3f} {1e3 * leakage:8.3f}   {gated}")
        for run, result in (("workload", full), ("idle", idle)):
            if result["unannotated"] != 0:
                print(f"  FAIL: {unit} {run}: {result['unannotated']} pins have no activity from the dump")
                failed = True
        if unit != "top" and (full["gated_dynamic"] is None or idle["gated_dynamic"] is None
                              or full["gated_dynamic"] <= 0
                              or idle["gated_dynamic"] > GATED_IDLE_SHARE * full["gated_dynamic"]):
            print(f"  FAIL: {unit}: the gated clock tree is not quiet in the idle run")
            failed = True
        if judged and unit != "top" and ratio > args.limit:
            print(f"  FAIL: {unit}: idle is {100 * ratio:.2f}% of full load, at most {100 * args.limit:.0f}%")
            failed = True
    ratio = totals["idle"] / totals["workload"]
    print(f"  {'whole':6} {1e3 * totals['workload']:8.3f} {1e3 * totals['idle']:8.3f} {100 * ratio:6.2f}%")
    if judged:
        failed = failed or ratio > args.limit
        verdict = "FAIL" if failed else "PASS"
        note = " (the top's part is an estimate)" if estimate else ""
        print(f"  {verdict}: idle standard-cell power of the top and the eight tiles is {100 * ratio:.2f}% of full "
              f"load{note}, at most {100 * args.limit:.0f}%")
    return failed


def report(args):
    out = Path(args.out)
    windows, problems = check_simulations(out)
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    for run in RUNS:
        start, end, cycles = windows[run]
        unknown = max(windows[(run, unit)] for unit in UNITS)
        print(f"{run}: window {start / 1000:.1f} to {end / 1000:.1f} ns, {cycles} cycles; every replay matches "
              f"the RTL's outputs, with an output bit unknown in at most {unknown} cycles of the window")

    tile = {"POWER_DESIGN": "sgdma_tile", "POWER_NETLIST": args.tile_netlist, "POWER_SPEF": args.tile_spef,
            "POWER_SDC": args.tile_sdc, "POWER_MACRO_LIBS": "", "POWER_SCOPE": "power_tile_replay_tb/dut",
            "POWER_GATE": "u_clock_gate.u_cell/GCLK"}
    top = {"POWER_DESIGN": "sgdma_top", "POWER_NETLIST": args.top_netlist, "POWER_SPEF": args.top_spef,
           "POWER_SDC": args.top_sdc, "POWER_MACRO_LIBS": " ".join(args.top_macro_libs),
           "POWER_SCOPE": "power_top_replay_tb/dut", "POWER_GATE": ""}
    jobs = []
    for corner in args.corners:
        for unit in ["top"] + UNITS[:-1]:
            settings = dict(top if unit == "top" else tile)
            settings["POWER_RUNS"] = " ".join(f"{run} {out / run / unit}.vcd" for run in RUNS)
            jobs.append((corner, unit, out / "sta" / corner / unit, settings))
    if args.reuse:
        finished = [(corner, unit, folder, 0) for corner, unit, folder, _ in jobs]
    else:
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            finished = list(pool.map(run_sta, jobs))

    results = {}
    for corner, unit, folder, code in finished:
        if code != 0:
            problems.append(f"{folder / 'sta.log'}: OpenSTA exited with {code}")
            continue
        try:
            for run in RUNS:
                results[(corner, unit, run)] = read_result(folder, run)
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            problems.append(f"{folder}: {error}")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)

    for corner, unit, folder, _ in finished:
        text = (folder / "sta.log").read_text(errors="replace")
        unmatched = len(re.findall(r"^Warning \d+: .*\.spef line \d+, .* not found", text, re.M))
        if unmatched:
            print(f"Note: {corner} {unit}: {unmatched} nodes of the parasitics were not matched to the netlist.")
    estimate = not args.top_spef
    if estimate:
        print(f"The top is {args.top_netlist} without parasitics or clock tree, so its figures are estimates.")
    failed = False
    for corner in args.corners:
        failed = power_table(args, corner, results, estimate) or failed
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    replay = commands.add_parser("replay", help="plusargs of one netlist replay")
    replay.add_argument("run_dir")
    replay.add_argument("run", choices=list(RUNS))
    replay.add_argument("unit", choices=UNITS)

    state = commands.add_parser("tap-state", help="module that starts the top netlist's TAP in Test-Logic-Reset")
    state.add_argument("netlist")
    state.add_argument("out")

    power = commands.add_parser("report", help="power of every replay and the verdict")
    power.add_argument("out")
    power.add_argument("--tile-netlist", required=True)
    power.add_argument("--tile-spef", required=True)
    power.add_argument("--tile-sdc", required=True)
    power.add_argument("--top-netlist", required=True)
    power.add_argument("--top-spef", default="", help="empty for a top without routing")
    power.add_argument("--top-sdc", required=True)
    power.add_argument("--top-macro-libs", nargs="+", required=True,
                       help="Liberty of the SRAMs and the tile, with CORNER for the corner's name")
    power.add_argument("--corners", nargs="+", default=["SS", "TT"])
    power.add_argument("--judge", default="SS")
    power.add_argument("--limit", type=float, default=0.15)
    power.add_argument("--jobs", type=int, default=4)
    power.add_argument("--reuse", action="store_true", help="judge the reports of an earlier run again")

    args = parser.parse_args()
    if args.command == "replay":
        replay_arguments(args)
    elif args.command == "tap-state":
        write_tap_state(args)
    else:
        inputs = [args.tile_netlist, args.tile_spef, args.tile_sdc, args.top_netlist, args.top_sdc]
        inputs += [lib.replace("CORNER", corner) for lib in args.top_macro_libs for corner in args.corners]
        if args.top_spef:
            inputs.append(args.top_spef)
        missing = [path for path in inputs if not Path(path).is_file()]
        if missing:
            fail(f"missing {', '.join(missing)}")
        if args.judge not in args.corners:
            fail(f"the judged corner {args.judge} is not among {' '.join(args.corners)}")
        report(args)


if __name__ == "__main__":
    main()
