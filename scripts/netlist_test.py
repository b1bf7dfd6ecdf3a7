#!/usr/bin/env python3
"""IDCODE and memory BIST on the layout's netlists: the TAP's start state and the verdict."""

import argparse
import re
import sys
from pathlib import Path


STATE_FLOP = re.compile(r"^\s*(DFF\w+)\s+(\\u_tap\.state_q\[(\d+)\]\S*)\s*\(")
STATE_BITS = 4


def write_tap_state(netlist, out):
    """A module that forces the D pins of the TAP controller's state flops, by their names in
    the netlist, to a value that the testbench chooses."""
    flops = {}
    with open(netlist) as file:
        for line in file:
            match = STATE_FLOP.match(line)
            if match:
                flops[int(match.group(3))] = match.group(2)
    if sorted(flops) != list(range(STATE_BITS)):
        print(f"netlist_test: {netlist} has TAP state flops {sorted(flops)}, expected 0 to {STATE_BITS - 1}",
              file=sys.stderr)
        return 1
    pins = [f"netlist_tb.dut.{flops[bit]} .D" for bit in range(STATE_BITS)]
    lines = [f"// TAP state flops of {netlist}", "module netlist_tap_state;", "",
             f"  logic [{STATE_BITS - 1}:0] state;", "", f"  task automatic hold(input logic [{STATE_BITS - 1}:0] value);",
             "    state = value;"]
    lines += [f"    force {pin} = state[{bit}];" for bit, pin in enumerate(pins)]
    lines += ["  endtask", "", "  task automatic free();"]
    lines += [f"    release {pin};" for pin in pins]
    lines += ["  endtask", "", "endmodule"]
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"{out}: {STATE_BITS} state flops")
    return 0


def judge(out, run, limit):
    """One run's result line and the problems found with it."""
    log = out / f"{run}.log"
    status = out / f"{run}.status"
    if not status.exists() or not log.exists():
        return "", 0, ["the run left no log or exit status"]
    words = status.read_text().split()
    code = int(words[0]) if words else -1
    seconds = int(words[1]) if len(words) > 1 else 0
    text = log.read_text(errors="replace")
    passed = re.findall(r"^NETLIST PASS: .*$", text, re.MULTILINE)
    failed = re.findall(r"^NETLIST FAIL: .*$", text, re.MULTILINE)
    problems = []
    if code == 124:
        problems.append(f"out of time after {limit} s")
    elif code != 0:
        problems.append(f"the simulator exited with {code}")
    problems.extend(failed)
    if not passed and not failed:
        problems.append("no result line in the log")
    return (passed or failed or [""])[0], seconds, problems


def verdict(args):
    failures = 0
    for run in args.runs:
        line, seconds, problems = judge(args.out, run, args.limit)
        print(f"{run}: {'FAIL' if problems else 'PASS'} after {seconds} s")
        if line:
            print(f"  {line}")
        for problem in problems:
            if problem != line:
                print(f"  {problem}")
        failures += bool(problems)

    if failures:
        print(f"NETLIST FAIL: {failures} of {len(args.runs)} runs")
        return 1
    print(f"NETLIST PASS: {len(args.runs)} runs")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    state = commands.add_parser("tap-state", help="module that sets the TAP controller's state")
    state.add_argument("netlist")
    state.add_argument("out")

    result = commands.add_parser("verdict", help="read the runs' logs and exit codes")
    result.add_argument("out", type=Path)
    result.add_argument("runs", nargs="+")
    result.add_argument("--limit", type=int, default=0, help="time-out of one run in seconds")

    args = parser.parse_args()
    if args.command == "tap-state":
        return write_tap_state(args.netlist, args.out)
    return verdict(args)


if __name__ == "__main__":
    sys.exit(main())
