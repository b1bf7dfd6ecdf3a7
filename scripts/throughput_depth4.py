#!/usr/bin/env python3
"""Rerun the mixed-stride workload with QUEUE_DEPTH set to 4 and judge the worst tile against 20 bytes per cycle."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = Path("build/tb/depth4")
DEPTH = 4
FLOOR = 20.0
RUN = "+test=mixed_stride"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="the RTL folder to copy, relative to the project")
    args = parser.parse_args()
    os.chdir(ROOT)

    # a copy of the RTL with the package edited, so the checkout stays as it is
    rtl = WORK / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(args.rtl, rtl)
    package = rtl / "sgdma_pkg.sv"
    text, edits = re.subn(r"(localparam\s+int\s+QUEUE_DEPTH\s*=\s*)\d+\s*;", rf"\g<1>{DEPTH};", package.read_text())
    if edits != 1:
        print(f"FAIL: QUEUE_DEPTH not found once in {package}")
        return 1
    package.write_text(text)

    environment = dict(os.environ, RTL_DIR=str(rtl), BENCH_DIR=str(WORK))
    done = subprocess.run(["scripts/run_bench.sh", RUN], env=environment, capture_output=True, text=True)
    print(done.stdout, end="")
    log = WORK / "runs" / "test=mixed_stride.log"
    if not log.exists():
        print(f"FAIL: the mixed-stride run at QUEUE_DEPTH {DEPTH} did not run; see {WORK / 'build.log'}")
        return 1

    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", log.read_text(), re.M))
    if "worst_tile_bytes_per_cycle" not in figures:
        print(f"FAIL: no worst_tile_bytes_per_cycle in {log}")
        return 1
    for tile in range(8):
        print(f"tile {tile}: {float(figures.get(f'tile{tile}_bytes_per_cycle', 0)):.2f} bytes per cycle")
    worst = float(figures["worst_tile_bytes_per_cycle"])
    passed = done.returncode == 0 and worst >= FLOOR
    print(f"{'PASS' if passed else 'FAIL'}: worst tile {worst:.2f} bytes per cycle at QUEUE_DEPTH {DEPTH}, against {FLOOR:.0f}"
          + ("" if done.returncode == 0 else f"; the run itself failed, see {log}"))
    return 0 if passed else 1

if __name__ == "__main__":
    sys.exit(main())
