#!/usr/bin/env python3
"""Compare the top's port path slacks under the flow's and sign-off's extractions."""
import argparse
import re
import sys
from pathlib import Path


def read(paths):
    ports = {}
    wires = {}
    for path in paths:
        text = Path(path).read_text()
        if "Error" in text and not re.search(r"^port ", text, re.M):
            sys.exit(f"port_readings: {path} holds an error and no results")
        for line in text.splitlines():
            fields = line.split()
            if len(fields) == 5 and fields[0] == "port":
                ports[(fields[1], fields[2], fields[3])] = float(fields[4])
            elif len(fields) == 5 and fields[0] == "wire":
                wires[(fields[1], fields[2], fields[3])] = float(fields[4])
            elif fields and fields[0] in ("port", "wire"):
                sys.exit(f"port_readings: unparsed line in {path}: {line}")
    return ports, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    ports, wires = read(args.logs)
    lines = []
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        names = sorted({name for (extraction, c, name) in ports if c == corner})
        pairs = [(name, ports.get(("flow", corner, name)), ports.get(("signoff", corner, name))) for name in names]
        missing = [name for name, flow, signoff in pairs if flow is None or signoff is None]
        if not names or missing:
            sys.exit(f"port_readings: {corner} has no ports or misses {missing[:3]}")
        worst_flow = min(pairs, key=lambda pair: pair[1])
        worst_signoff = min(pairs, key=lambda pair: pair[2])
        shifts = [signoff - flow for name, flow, signoff in pairs]
        lines.append(f"{check} at {corner}, {len(pairs)} ports")
        lines.append(f"  worst in the flow's extraction: {worst_flow[0]} {worst_flow[1]:+.1f} ps (sign-off's {worst_flow[2]:+.1f} ps)")
        lines.append(f"  worst in sign-off's extraction: {worst_signoff[0]} {worst_signoff[2]:+.1f} ps (flow's {worst_signoff[1]:+.1f} ps)")
        lines.append(f"  sign-off minus flow: {min(shifts):+.1f} to {max(shifts):+.1f} ps, mean {sum(shifts) / len(shifts):+.1f} ps")
        for (extraction, c, name), delay in sorted(wires.items()):
            if c == corner:
                lines.append(f"  wire delay of {name}, {extraction}'s extraction: {delay:.1f} ps")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
