#!/usr/bin/env python3
"""Run the testbench with QUEUE_DEPTH set to another value, on a copy of the RTL under build/."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("depth", type=int, help="QUEUE_DEPTH of the copy, 4 to 20")
    parser.add_argument("runs", nargs="*", help="plusargs of the runs to make; default every run of tb/bench_runs.json")
    parser.add_argument("--rtl", default=os.environ.get("RTL_DIR", "rtl"), help="RTL folder to copy")
    args = parser.parse_intermixed_args()
    os.chdir(ROOT)

    # the package edited in a copy, so the checkout stays as it is
    work = Path(f"build/tb/bench-depth{args.depth}")
    rtl = work / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    work.mkdir(parents=True, exist_ok=True)
    shutil.copytree(args.rtl, rtl)
    package = rtl / "sgdma_pkg.sv"
    text, edits = re.subn(r"(localparam\s+int\s+QUEUE_DEPTH\s*=\s*)\d+\s*;", rf"\g<1>{args.depth};", package.read_text())
    if edits != 1:
        print(f"FAIL: QUEUE_DEPTH not found once in {package}")
        return 1
    package.write_text(text)

    # The bench plans issue from the depth, so every run is told it.
    runs = args.runs or [run["plusargs"] for run in json.loads(Path("tb/bench_runs.json").read_text())]
    runs = [f"{run} +queue_depth={args.depth}" for run in runs]
    environment = dict(os.environ, RTL_DIR=str(rtl), BENCH_DIR=str(work))
    done = subprocess.run(["scripts/run_bench.sh", *runs], env=environment)

    # the mixed-stride figure, when that run was made
    for log in sorted((work / "runs").glob("test=mixed_stride*.log")):
        figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", log.read_text(), re.M))
        if "worst_tile_bytes_per_cycle" in figures:
            print(f"worst tile of the mixed-stride workload at QUEUE_DEPTH {args.depth}: "
                  f"{float(figures['worst_tile_bytes_per_cycle']):.2f} bytes per cycle (tile {figures.get('worst_tile', '?')})")
    print(f"{'PASS' if done.returncode == 0 else 'FAIL'}: {len(runs)} runs at QUEUE_DEPTH {args.depth}, logs in {work / 'runs'}")
    return done.returncode


if __name__ == "__main__":
    sys.exit(main())
