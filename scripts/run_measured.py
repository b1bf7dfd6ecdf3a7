#!/usr/bin/env python3
"""Run a command and append its run time and peak memory to a table."""

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

PAGE = os.sysconf("SC_PAGE_SIZE")


def tree_rss(root):
    """Resident memory in bytes of a process and all its descendants."""
    children = {}
    rss = {}
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            fields = (entry / "stat").read_text().rsplit(")", 1)[1].split()
            children.setdefault(int(fields[1]), []).append(int(entry.name))
            rss[int(entry.name)] = int((entry / "statm").read_text().split()[1]) * PAGE
        except (OSError, IndexError, ValueError):
            continue
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


def machine_used():
    info = {}
    for line in Path("/proc/meminfo").read_text().splitlines():
        key, value = line.split(":", 1)
        info[key] = int(value.split()[0]) * 1024
    return info["MemTotal"] - info["MemAvailable"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", type=Path, help="TSV that gets one row for this run")
    parser.add_argument("part", help="name of the part in the table")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if not args.command:
        parser.error("no command given")

    start = time.monotonic()
    process = subprocess.Popen(args.command)
    peak_tree = peak_machine = 0
    while process.poll() is None:
        peak_tree = max(peak_tree, tree_rss(process.pid))
        peak_machine = max(peak_machine, machine_used())
        try:
            process.wait(timeout=5)
        except subprocess.TimeoutExpired:
            pass
    seconds = time.monotonic() - start

    args.table.parent.mkdir(parents=True, exist_ok=True)
    new = not args.table.exists()
    with args.table.open("a") as table:
        if new:
            table.write("part\tseconds\tpeak_rss_gb\tpeak_machine_gb\texit\n")
        table.write(f"{args.part}\t{seconds:.0f}\t{peak_tree / 2**30:.1f}\t{peak_machine / 2**30:.1f}\t{process.returncode}\n")
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
