#!/usr/bin/env python3
"""Flat timing of sgdma_top with its eight tiles, in every mode at the slow and fast corners,
with the paths that cross the tile boundary held against the top's timing with the tile's
Liberty view."""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spef_join  # noqa: E402

SCRIPT = Path(__file__).resolve().with_suffix(".tcl")
MODES = ("func", "shift", "capture", "bist")
CORNERS = ("SS", "FF")

# An instance with an empty port list (fill, taps) has no timing
UNCONNECTED = re.compile(r"^\s*\S+\s+\S+\s*\(\s*\)\s*;\s*$")

# Log lines that fail a session: errors, names that match nothing, crashes
LOG_FAULT = re.compile(r"^Error|\bnot found\b|segmentation|assertion|core dumped|unknown", re.I)

# Kinds of faulty log lines listed for each session
LOG_KINDS = 8

# A false path whose -to names tile pins, which are endpoints only in the tile's macro view
TILES = [f"u_tile{index}" for index in range(8)]
TILE_PIN_CUT = re.compile(r"^\s*set_false_path\s+-to\s+\[get_pins\s+\{?(u_tile[^\s{}]*/[^\s{}]+?)\}?\]\s*$", re.M)

CLOCK_PORTS = ("clk", "pclk", "tck")

# Port that takes over the clock gates' enables for the skew check
OPEN_ENABLE = "skew_gate_enable"

# Memory kept free for the other users of the machine, in GB
MEMORY_MARGIN_GB = 4.0


def pending_rows(path):
    """Rows of the project's own checks in signoff/pending: keys without a colon."""
    rows = {}
    if path is None or not path.is_file():
        return rows
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or ":" in words[0]:
            continue
        rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def file_identity(path):
    status = path.stat()
    return {"path": str(path), "bytes": status.st_size, "mtime": status.st_mtime}


def strip_netlist(source, target, open_gates=False):
    """Copy a netlist without its unconnected instances. With open_gates, each clock gate's
    enable comes from a new input port, which no register drives. Returns the dropped cells
    by name and the number of gates opened."""
    dropped = Counter()
    gates = 0
    declared = False
    target.parent.mkdir(parents=True, exist_ok=True)
    with source.open() as netlist, target.open("w") as copy:
        in_gate = False
        for line in netlist:
            if UNCONNECTED.match(line):
                dropped[line.split()[0]] += 1
                continue
            if open_gates:
                line = re.sub(r"^module (\S+) \(", rf"module \1 ({OPEN_ENABLE}, ", line, count=1)
                if not declared and re.match(r"^\s*input\b", line):
                    copy.write(f" input {OPEN_ENABLE};\n")
                    declared = True
                if re.match(r"^\s*ICG\w+\s", line):
                    in_gate = True
                if in_gate:
                    line, count = re.subn(r"\.ENA\([^)]*\)", f".ENA({OPEN_ENABLE})", line)
                    gates += count
                    if ";" in line:
                        in_gate = False
            copy.write(line)
    return dropped, gates


def drop_spef_nets(source, target, names):
    """Copy a SPEF without the nets named, and return how many were left out."""
    text = source.read_text()
    ids = set(names)
    for number, name in re.findall(r"^(\*\d+) (\S+)$", text, re.M):
        if name in names:
            ids.add(number)
    kept = []
    dropped = 0
    skipping = False
    for line in text.splitlines(keepends=True):
        if line.startswith("*D_NET "):
            skipping = line.split()[1] in ids
            dropped += skipping
        if not skipping:
            kept.append(line)
        if skipping and line.startswith("*END"):
            skipping = False
    target.write_text("".join(kept))
    return dropped


def available_gb():
    for line in Path("/proc/meminfo").read_text().splitlines():
        if line.startswith("MemAvailable:"):
            return int(line.split()[1]) / 1048576
    return 0.0


class Session:
    """One tool session: its command, environment, log, and share of threads and memory."""

    def __init__(self, name, command, environment, out, threads, memory_gb, timeout):
        self.name = name
        self.command = command
        self.environment = environment
        self.out = out
        self.threads = threads
        self.memory_gb = memory_gb
        self.timeout = timeout
        self.process = None
        self.started = None
        self.wall = None
        self.peak_gb = None
        self.status = None
        self.note = ""

    @property
    def log(self):
        return self.out / "session.log"

    def rss_gb(self):
        try:
            text = Path(f"/proc/{self.process.pid}/status").read_text()
        except OSError:
            return 0.0
        match = re.search(r"VmRSS:\s+(\d+)", text)
        return int(match.group(1)) / 1048576 if match else 0.0

    def start(self):
        self.out.mkdir(parents=True, exist_ok=True)
        for old in self.out.iterdir():
            if old.is_file():
                old.unlink()
        environment = dict(os.environ, **self.environment)
        with self.log.open("w") as log:
            self.process = subprocess.Popen(self.command, env=environment, stdout=log,
                                            stderr=subprocess.STDOUT, start_new_session=True)
        self.started = time.monotonic()

    def poll(self):
        """True once the session has ended, for whatever reason."""
        pid, status, usage = os.wait4(self.process.pid, os.WNOHANG)
        if pid == 0:
            if time.monotonic() - self.started > self.timeout:
                os.killpg(self.process.pid, signal.SIGKILL)
                pid, status, usage = os.wait4(self.process.pid, 0)
                self.note = f"killed after {self.timeout} s"
            else:
                return False
        self.process.returncode = os.waitstatus_to_exitcode(status)
        self.status = self.process.returncode
        self.wall = time.monotonic() - self.started
        self.peak_gb = usage.ru_maxrss / 1048576
        return True


def run_sessions(sessions, threads, memory_wait):
    """Runs the sessions within a number of threads, starting one only while the machine has
    its memory free."""
    waiting = list(sessions)
    running = []
    waited_since = None
    while waiting or running:
        for session in list(waiting):
            used = sum(item.threads for item in running)
            if used + session.threads > threads:
                continue
            # Sessions that are still growing keep the rest of their share
            growing = sum(max(0.0, item.memory_gb - item.rss_gb()) for item in running)
            if available_gb() - growing < session.memory_gb + MEMORY_MARGIN_GB:
                if waited_since is None:
                    waited_since = time.monotonic()
                    print(f"waiting for {session.memory_gb:.0f} GB of free memory", flush=True)
                if not running and time.monotonic() - waited_since > memory_wait:
                    session.status = -1
                    session.note = f"not started: under {session.memory_gb:.0f} GB free for {memory_wait} s"
                    waiting.remove(session)
                continue
            waited_since = None
            print(f"start {session.name} ({session.threads} threads)", flush=True)
            session.start()
            waiting.remove(session)
            running.append(session)
        for session in list(running):
            if session.poll():
                running.remove(session)
                print(f"end {session.name}: exit {session.status}, {session.wall:.0f} s, "
                      f"{session.peak_gb:.1f} GB {session.note}", flush=True)
        time.sleep(2)


def read_result(session):
    """The session's figures as key -> list of value lists, and its faults."""
    faults = []
    if session.status != 0:
        faults.append(f"{session.name}: exit {session.status} {session.note}".rstrip())
    if session.log.is_file():
        kinds = Counter()
        examples = {}
        for line in session.log.read_text(errors="replace").splitlines():
            if LOG_FAULT.search(line):
                kind = re.sub(r"\b(line|net|pin|instance|module|port|cell) \S+", r"\1 X", line.strip())
                kind = re.sub(r"'[^']*'|\d+", "X", kind)
                kinds[kind] += 1
                examples.setdefault(kind, line.strip())
        for kind, count in kinds.most_common(LOG_KINDS):
            faults.append(f"{session.name}: {count} log lines such as: {examples[kind]}")
        if len(kinds) > LOG_KINDS:
            faults.append(f"{session.name}: {len(kinds) - LOG_KINDS} more kinds of faulty log lines")
    result = defaultdict(list)
    path = session.out / "result.txt"
    if path.is_file():
        for line in path.read_text().splitlines():
            key, *values = line.split("\t")
            result[key].append(values)
    if "done" not in result:
        faults.append(f"{session.name}: the session did not finish its figures ({path})")
    return result, faults


def figure(result, key, index=0):
    """A number from the result, or None where it is missing or unreadable."""
    try:
        return float(result[key][0][index])
    except (KeyError, IndexError, ValueError):
        return None


def read_boundary(path):
    rows = []
    if not path.is_file():
        return rows
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        row["slack_ps"] = float(row["slack_ps"])
        row["bus"] = re.sub(r"\[\d+\]$", "", row["port"])
        rows.append(row)
    return rows


def direction(row):
    if row["from"] == "top":
        return "top to tile"
    if row["to"] == "top":
        return "tile to top"
    return "tile to tile"


def boundary_groups(rows):
    """Worst slack and path count for each check, direction, tile and port bus."""
    groups = {}
    for row in rows:
        key = (row["check"], direction(row), row["tile"], row["bus"])
        worst, count = groups.get(key, (None, 0))
        slack = row["slack_ps"]
        groups[key] = (slack if worst is None else min(worst, slack), count + 1)
    return groups


def worst_endpoints(path, count):
    """The worst endpoints of an end-format path report: (slack, endpoint)."""
    found = []
    if not path.is_file():
        return found
    for line in path.read_text().splitlines():
        match = re.match(r"^(\S+) \(.*\)\s+\S+\s+\S+\s+(-?[\d.]+) \((MET|VIOLATED)\)", line)
        if match:
            found.append((float(match.group(2)), match.group(1)))
    return sorted(found)[:count]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=("final", "placed"), default="final",
                        help="final: the routed top with its tree and SPEF; placed: the placed "
                             "top with ideal top clocks, for development")
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--top-parasitics", choices=("spef", "estimate", "none"),
                        help="the top's SPEF, an estimate from its placed DEF, or none")
    parser.add_argument("--top-spef", type=Path, default=Path("build/sgdma_top/final.spef"))
    parser.add_argument("--top-def", type=Path, default=Path("build/sgdma_top/placed.def"))
    parser.add_argument("--tile-netlist", type=Path, default=Path("build/sgdma_tile/final.v"))
    parser.add_argument("--tile-spef", type=Path, default=Path("build/sgdma_tile/final.spef"))
    parser.add_argument("--tile-views", type=Path, default=Path("build/sgdma_tile/abstract"))
    parser.add_argument("--constraints", type=Path, default=Path("constraints/sgdma_top"))
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--arrival-mode", default="func",
                        help="mode whose sessions also write the clock arrival at every register")
    parser.add_argument("--out", type=Path, default=Path("build/checks/flat"))
    parser.add_argument("--threads", type=int, default=8, help="threads for all sessions together")
    parser.add_argument("--session-threads", type=int, default=4)
    parser.add_argument("--session-gb", type=float, default=10.0,
                        help="memory that one flat session needs at its peak")
    parser.add_argument("--memory-wait", type=int, default=1800)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for one session")
    parser.add_argument("--paths", type=int, default=20, help="worst endpoints listed per check")
    parser.add_argument("--boundary-paths", type=int, default=100000,
                        help="paths across the tile boundary kept per path group and check")
    parser.add_argument("--judge-only", action="store_true",
                        help="judge the figures of the last run in --out again, without timing")
    parser.add_argument("--pending", type=Path,
                        help="accepted misses, such as signoff/pending: rows flat_setup_MODE_CORNER "
                             "and flat_hold_MODE_CORNER")
    args = parser.parse_args()

    final = args.stage == "final"
    top_netlist = args.top_netlist or Path(f"build/sgdma_top/{args.stage}.v")
    top_parasitics = args.top_parasitics or ("spef" if final else "estimate")
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    faults = []
    notes = []

    # Inputs
    inputs = [top_netlist, args.tile_netlist, args.tile_spef]
    if top_parasitics == "spef":
        inputs.append(args.top_spef)
    if top_parasitics == "estimate":
        inputs.append(args.top_def)
    for corner in args.corners:
        inputs.append(args.tile_views / f"sgdma_tile_{corner}.lib")
    sdc_files = {mode: args.constraints / f"{mode}.sdc" for mode in args.modes}
    for path in [*inputs, *sdc_files.values()]:
        if not path.is_file():
            faults.append(f"missing {path}")
    if faults:
        report_and_exit(out, faults, notes, [], {}, args, final)
    faults += [f"mode {mode} is not timed" for mode in MODES if mode not in args.modes]

    # The sessions run copies of the scripts, so that an edit cannot reach a running session
    scripts = out / "scripts"
    script = scripts / SCRIPT.name
    if not args.judge_only:
        scripts.mkdir(exist_ok=True)
        for name in (SCRIPT.name, "clock_skew.tcl"):
            shutil.copy(SCRIPT.parent / name, scripts / name)

    platform = os.environ.get("PLATFORM_DIR") or f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7"
    base_environment = {"PLATFORM_DIR": platform}

    # Netlists without fill and taps
    netlists = out / "netlists"
    tile_copy = netlists / "sgdma_tile.v"
    top_copy = netlists / "sgdma_top.v"
    for source, target in ((args.tile_netlist, tile_copy), (top_netlist, top_copy)):
        if args.judge_only:
            continue
        dropped, _ = strip_netlist(source, target)
        notes.append(f"{source}: {sum(dropped.values())} unconnected instances left out "
                     f"({', '.join(f'{name} {count}' for name, count in dropped.most_common(4))})")

    # The top's parasitics
    # Where a net crosses a tile pin, its two parts are joined into one network under the
    # top's net, and the tile's SPEF is read without its port nets
    top_spef = ""
    joined_spef = ""
    tile_spef = str(args.tile_spef)
    if top_parasitics == "spef":
        top_spef = str(args.top_spef)
        joined_spef = str(netlists / "boundary.spef")
        tile_spef = str(netlists / "sgdma_tile.spef")
        if not args.judge_only:
            try:
                joined, ports, _ = spef_join.join(args.top_spef, args.tile_spef, TILES,
                                                  Path(joined_spef), Path(tile_spef))
                notes.append(f"{joined} top nets that cross a tile pin are joined with the tile's "
                             f"nets of its {ports} ports in each tile")
            except (spef_join.SpefError, OSError, ValueError) as error:
                faults.append(f"the SPEFs could not be joined at the tile pins: {error}")
    elif top_parasitics == "estimate":
        estimate = Session("estimate", ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                        str(script)],
                           dict(base_environment, FLAT_VIEW="estimate", FLAT_OUT=str(netlists / "estimate"),
                                FLAT_TOP_DEF=str(args.top_def),
                                FLAT_TILE_LEF=str(args.tile_views / "sgdma_tile.lef"),
                                FLAT_TILE_LIB=str(args.tile_views / "sgdma_tile_SS.lib")),
                           netlists / "estimate", 1, 2.0, 900)
        estimated = netlists / "estimate" / "sgdma_top.spef"
        top_spef = str(netlists / "sgdma_top.spef")
        if not args.judge_only:
            run_sessions([estimate], args.threads, args.memory_wait)
            result, session_faults = read_result(estimate)
            faults += session_faults
        if estimated.is_file() and not args.judge_only:
            dropped = drop_spef_nets(estimated, Path(top_spef), CLOCK_PORTS)
            notes.append(f"the {dropped} clock nets are left out of the estimate, as they have no tree yet")
        notes.append("the top's parasitics are estimated from its placed DEF: figures are estimates")
    else:
        notes.append("the top has no parasitics (pin loads only): figures are estimates")
    if not final:
        notes.append("the top has no clock tree yet: its clocks are ideal up to each tile's clock "
                     "pin, and each tile's own tree is timed from there with a 20 ps slew")
        notes.append("the top's input pins have no driving cell, since a clock port would otherwise "
                     "drive every clock pin of the top through it")
        base_environment["SDC_NO_DRIVERS"] = "1"

    # Sessions: flat and with the tile's view, for each mode and corner
    sessions = []
    for mode in args.modes:
        sdc_text = sdc_files[mode].read_text()
        cuts = " ".join("{" + pattern + "}" for pattern in TILE_PIN_CUT.findall(sdc_text))
        for corner in args.corners:
            for view in ("flat", "abstract"):
                flat = view == "flat"
                environment = dict(
                    base_environment, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_VIEW=view,
                    FLAT_OUT=str(out / f"{mode}_{corner}" / view), FLAT_SDC=str(sdc_files[mode]),
                    FLAT_TREE_BUILT="1" if final else "0", FLAT_TOP_SPEF=top_spef,
                    FLAT_TOP_NETLIST=str(top_copy), FLAT_TILE_NETLIST=str(tile_copy),
                    FLAT_TILE_SPEF=tile_spef, FLAT_JOINED_SPEF=joined_spef,
                    FLAT_TILE_LIB=str(args.tile_views / f"sgdma_tile_{corner}.lib"),
                    FLAT_PATH_COUNT=str(args.paths), FLAT_BOUNDARY_COUNT=str(args.boundary_paths),
                    FLAT_THROUGH_CUTS=cuts,
                    FLAT_ARRIVALS="1" if flat and mode == args.arrival_mode else "0")
                threads = args.session_threads if flat else 1
                command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)]
                sessions.append(Session(f"{mode} {corner} {view}", command, environment,
                                        out / f"{mode}_{corner}" / view, threads,
                                        args.session_gb if flat else 1.5, args.timeout))
    sessions.sort(key=lambda session: session.threads, reverse=True)
    record = out / "sessions.json"
    if args.judge_only:
        # Judge the figures of the last run again, such as after a change of the pending rows
        if not record.is_file():
            report_and_exit(out, faults + [f"missing {record}: there is no run to judge"], notes, [], {},
                            args, final)
        ended = json.loads(record.read_text())
        for session in sessions:
            session.status, session.wall, session.peak_gb, session.note = ended.get(
                session.name, (-1, None, None, "not in the last run"))
    else:
        run_sessions(sessions, args.threads, args.memory_wait)
        record.write_text(json.dumps({session.name: (session.status, session.wall, session.peak_gb,
                                                     session.note) for session in sessions}, indent=1) + "\n")

    # Figures
    results = {}
    boundary_drivers = {}
    for session in sessions:
        result, session_faults = read_result(session)
        faults += session_faults
        results[session.name] = result
        unlinked = figure(result, "unlinked")
        if unlinked:
            faults.append(f"{session.name}: {unlinked:.0f} unlinked instances, such as "
                          f"{' '.join(result['unlinked'][0][1:4])}")
        for kind, words in (("unannotated", "have no parasitics"), ("partial", "miss part of their parasitics")):
            for level, count, *names in result.get(f"{kind}_drivers", []):
                if not int(count) or (level != "tile" and not top_spef):
                    continue
                if kind == "partial" and level == "boundary" and not joined_spef:
                    boundary_drivers[session.name] = int(count)
                    continue
                faults.append(f"{session.name}: {count} drivers ({level}) {words}, such as {' '.join(names)}")
        missing = figure(result, "missing_arrivals")
        if missing:
            faults.append(f"{session.name}: {missing:.0f} register clock pins have no clock arrival")

    cuts = sorted({values[0] for result in results.values() for values in result.get("through_cut", [])})
    if cuts:
        notes.append(f"the false paths to {' '.join(cuts)} are applied through those pins, which are no "
                     f"endpoints once the tiles are flat")
    if boundary_drivers:
        notes.append(f"{max(boundary_drivers.values())} drivers on nets that cross a tile pin see only "
                     f"their own level's part of the net, as the timer does not join the two SPEFs there")

    rows = pending_rows(args.pending)
    used_rows = set()
    table = {}
    for mode in args.modes:
        for corner in args.corners:
            flat = results.get(f"{mode} {corner} flat", {})
            alone = results.get(f"{mode} {corner} abstract", {})
            entry = {"flat": {}, "abstract": {}}
            for check in ("setup", "hold"):
                for view, result in (("flat", flat), ("abstract", alone)):
                    for measure in ("wns", "tns", "violations"):
                        value = figure(result, f"{check}_{measure}")
                        if value is None and "done" in result:
                            faults.append(f"{mode} {corner} {view}: no {check} {measure} in its figures")
                        entry[view][f"{check}_{measure}"] = value
                wns = entry["flat"][f"{check}_wns"]
                key = f"flat_{check}_{mode}_{corner}"
                if wns is None:
                    continue
                if wns < 0 and key not in rows:
                    faults.append(f"{mode} {corner}: flat {check} WNS {wns:.1f} ps, and no pending row {key}")
                elif wns >= 0 and key in rows:
                    faults.append(f"{mode} {corner}: flat {check} WNS {wns:.1f} ps is met, so the row {key} must be removed")
                if key in rows:
                    used_rows.add(key)
            table[(mode, corner)] = entry

    identities = [file_identity(path) for path in inputs if path.is_file()]
    if args.judge_only:
        last = out / "report.json"
        earlier = json.loads(last.read_text())["inputs"] if last.is_file() else []
        if earlier != identities:
            faults.append("the inputs changed since the last run, so its figures cannot be judged again")
        identities = earlier
    report_and_exit(out, faults, notes, sessions, table, args, final, rows, used_rows,
                    inputs=identities, top_parasitics=top_parasitics)


def stage_words(final, top_parasitics):
    if final:
        return "the routed top with its clock tree and extracted parasitics"
    words = {"estimate": "parasitics estimated from placement", "none": "no top parasitics",
             "spef": "the given top SPEF"}[top_parasitics]
    return f"the placed top with ideal top clocks and {words}"


def report_and_exit(out, faults, notes, sessions, table, args, final, rows=None, used_rows=(),
                    inputs=(), top_parasitics="spef"):
    lines = [f"Flat timing of sgdma_top: {stage_words(final, top_parasitics)}", ""]
    lines += [f"note: {note}" for note in notes]

    if sessions:
        lines += ["", "Sessions", f"{'session':<24} {'exit':>5} {'wall s':>8} {'peak GB':>8}"]
        for session in sessions:
            wall = "-" if session.wall is None else f"{session.wall:.0f}"
            peak = "-" if session.peak_gb is None else f"{session.peak_gb:.1f}"
            lines.append(f"{session.name:<24} {str(session.status):>5} {wall:>8} {peak:>8} {session.note}")

    def number(value, digits=1):
        return "-" if value is None else f"{value:.{digits}f}"

    if table:
        lines += ["", "Slack in ps: flat, and the top alone with the tile's Liberty view",
                  f"{'mode':<8} {'corner':<6} {'setup WNS':>10} {'TNS':>12} {'ends':>6} "
                  f"{'hold WNS':>10} {'TNS':>12} {'ends':>6} {'alone setup':>12} {'alone hold':>11}"]
        for (mode, corner), entry in table.items():
            flat = entry["flat"]
            alone = entry["abstract"]
            lines.append(f"{mode:<8} {corner:<6} {number(flat['setup_wns']):>10} {number(flat['setup_tns']):>12} "
                         f"{number(flat['setup_violations'], 0):>6} {number(flat['hold_wns']):>10} "
                         f"{number(flat['hold_tns']):>12} {number(flat['hold_violations'], 0):>6} "
                         f"{number(alone['setup_wns']):>12} {number(alone['hold_wns']):>11}")

    summary = {"stage": "final" if final else "placed", "top_parasitics": top_parasitics,
               "inputs": list(inputs), "modes": {}, "faults": faults, "notes": notes}
    for (mode, corner), entry in table.items():
        folder = out / f"{mode}_{corner}"
        lines += ["", f"{mode} at {corner}"]
        for check in ("setup", "hold"):
            worst = worst_endpoints(folder / "flat" / f"{check}_endpoints.rpt", 5)
            lines.append(f"  worst {check} endpoints, flat:")
            lines += [f"    {slack:9.1f}  {endpoint}" for slack, endpoint in worst] or ["    none"]

        flat_rows = read_boundary(folder / "flat" / "boundary.tsv")
        alone_rows = read_boundary(folder / "abstract" / "boundary.tsv")
        flat_groups = boundary_groups(flat_rows)
        alone_groups = boundary_groups(alone_rows)
        lines.append("  paths across the tile boundary, worst slack in ps by port bus "
                     "(flat, the top alone, flat minus alone):")
        lines.append(f"    {'check':<6} {'direction':<13} {'tile':<8} {'port':<16} {'flat':>8} "
                     f"{'alone':>8} {'change':>8} {'paths':>6}")
        for key in sorted(set(flat_groups) | set(alone_groups)):
            flat_worst, count = flat_groups.get(key, (None, 0))
            alone_worst, _ = alone_groups.get(key, (None, 0))
            change = None if flat_worst is None or alone_worst is None else flat_worst - alone_worst
            lines.append(f"    {key[0]:<6} {key[1]:<13} {key[2]:<8} {key[3]:<16} {number(flat_worst):>8} "
                         f"{number(alone_worst):>8} {number(change):>8} {count:>6}")
        for check in ("setup", "hold"):
            crossing = sorted((row for row in flat_rows if row["check"] == check), key=lambda row: row["slack_ps"])
            lines.append(f"  worst {check} paths across the boundary, flat:")
            lines += [f"    {row['slack_ps']:9.1f}  {direction(row)} {row['tile']} {row['port']}: "
                      f"{row['launch_pin']} -> {row['endpoint']}" for row in crossing[:5]] or ["    none"]
        summary["modes"][f"{mode}_{corner}"] = {
            **entry,
            "boundary": [{"check": key[0], "direction": key[1], "tile": key[2], "bus": key[3],
                          "flat_ps": flat_groups.get(key, (None,))[0],
                          "alone_ps": alone_groups.get(key, (None,))[0]}
                         for key in sorted(set(flat_groups) | set(alone_groups))],
        }

    if rows is not None:
        for key, reason in rows.items():
            if key.startswith("flat_") and key in used_rows:
                lines.append(f"pending {key}: {reason}")

    lines.append("")
    lines += [f"FAIL: {fault}" for fault in faults]
    verdict = "FLAT TIMING FAIL" if faults else "FLAT TIMING OPEN" if used_rows else "FLAT TIMING PASS"
    if not final and not faults:
        verdict += " (placed top: estimate only, not a sign-off figure)"
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    (out / "report.txt").write_text(text)
    summary["verdict"] = verdict
    (out / "report.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(text, end="")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
