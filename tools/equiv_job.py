#!/usr/bin/env python3
"""Write the inputs and the job of an eqcheck run for one level."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Findings of `gatesyn ref` after which an x of the reference may take any value
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def liberty_files(record):
    """The Liberty files that synthesis read, macros last, from its run record."""
    if not record.is_file():
        sys.exit(f"missing {record}")
    inputs = json.loads(record.read_text()).get("inputs", [])
    files = [Path(entry["path"]).resolve() for entry in inputs if entry.get("role") == "liberty"]
    if not files:
        sys.exit(f"{record} names no Liberty file")
    return files


def strip_outputs(text, top, ports):
    """Turn output ports of the top module into plain wires."""
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"no module {top} in the netlist")
    header_end = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():header_end].split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"{top} has no port {port}")
    kept = [name for name in names if name not in ports]
    header = text[:start.end()] + ",\n    ".join(kept) + ");"

    body = text[header_end + 2:]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?{re.escape(port)}\s*;)",
                              r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"no output declaration of {port}")
    return header + body


def link_tree(source, target):
    """Hard links where the file system allows them, else copies."""
    try:
        shutil.copytree(source, target, copy_function=os.link)
    except OSError:
        shutil.rmtree(target, ignore_errors=True)
        shutil.copytree(source, target)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth-tool", default="gatesyn")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--folder", type=Path, required=True, help="working folder, emptied first")
    parser.add_argument("--run-record", type=Path, required=True, help="run record of the level's synthesis")
    parser.add_argument("--stages", type=Path, required=True, help="inner stages of that synthesis")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--budget", type=int, required=True, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("rtl", nargs="+", type=Path)
    args = parser.parse_args()

    for path in [args.netlist, *args.rtl]:
        if not path.is_file():
            sys.exit(f"missing {path}")
    if not (args.stages / "hints.lec").is_file():
        sys.exit(f"no hints.lec in {args.stages}")
    libraries = liberty_files(args.run_record)

    # The checker refuses inputs in its working folder, so they go one folder below
    shutil.rmtree(args.folder, ignore_errors=True)
    inputs = args.folder / "in"
    inputs.mkdir(parents=True)

    # Reference, with the scan outputs that the RTL ties low taken off
    command = [args.synth_tool, "ref", "--top", args.top, "-o", str(inputs / "ref.v"),
               "--findings", str(inputs / "findings.txt")]
    for library in libraries:
        command += ["--lib", str(library)]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += [str(path) for path in args.rtl]
    with open(args.folder / "ref.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"no reference was written, see {args.folder / 'ref.log'}")

    findings = (inputs / "findings.txt").read_text().splitlines()
    kinds = {line.split()[0] for line in findings if line.strip()}
    if "stop" in kinds:
        sys.exit(f"no reference was written, see {inputs / 'findings.txt'}")
    golden_x = "dont_care" if kinds & X_FINDINGS else "free"

    # The same outputs off a copy of the netlist
    netlist = inputs / "netlist.v"
    netlist.write_text(strip_outputs(args.netlist.read_text(), args.top, args.remove_port))

    link_tree(args.stages, inputs / "stages")

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "hints: ['in/stages']",
    ]
    # The pulse rule is off: it takes the scan chains' lockup latches, which have no
    # partner in the RTL, for hazards, and with several clocks it needs a timer. Glitches
    # and crossings are left to the crossing check of sign-off.
    lines.append("control_rule: off")
    if args.constant:
        pairs = ", ".join(": ".join(pair.split("=", 1)) for pair in args.constant)
        lines.append(f"constants: {{{pairs}}}")
    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (args.folder / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"{args.folder / 'job.yaml'}: golden_x {golden_x}, clocks {' '.join(args.clock)}, "
          f"{len(libraries)} libraries")


if __name__ == "__main__":
    main()
