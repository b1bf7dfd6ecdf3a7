#!/usr/bin/env python3
"""Scan shift simulation of a placed level against its chain descriptions."""

import argparse
import glob
import gzip
import json
import os
import re
import subprocess
import sys
from pathlib import Path

TILE_ORDER = ["u_tile0", "u_tile1", "u_tile2", "u_tile3", "u_tile7", "u_tile6", "u_tile5", "u_tile4"]
LIBERTY_GROUPS = ["SEQ", "INVBUF", "SIMPLE", "AO", "OA"]
LIBERTY_FLAVOURS = ["LVT", "RVT", "SLVT"]

# Shift at 100 MHz, inputs driven at the start of each cycle and outputs read at its end
PERIOD_NS = 10.0
CHECKS_PER_TASK = 2000
BENCH_BODY = Path(__file__).resolve().parent.parent / "tb" / "scan" / "scan_shift.svh"

# The flops are read once every chain is full. Shifting on for the longest chain's length,
# but no more than this, brings every flop's bit, or a long run of them, to the outputs.
FLUSH_CYCLES = 1024

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.MULTILINE)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;")


def fail(message):
    print(f"scan_sim: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    """A netlist instance name as Verilog writes it, escaped where it is not a plain identifier."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# Chain descriptions

def read_chains(path):
    """The chains of one level's description: table rows, then each chain's elements in order."""
    text = Path(path).read_text()
    table, _, details = text.partition("\n\n")
    chains = {}
    for line in table.splitlines():
        if line.startswith("#") or not line.strip():
            continue
        index, port_in, port_out, length, lockups = line.split("\t")
        chains[int(index)] = {"input": port_in, "output": port_out, "length": int(length),
                              "lockups": int(lockups), "flops": [], "lockup_names": []}
    current = None
    for line in details.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            current = chains[int(words[1])]
            if words[2] != current["input"]:
                fail(f"{path}: chain {words[1]} starts at {words[2]}, the table says {current['input']}")
        elif words[0] == "lockup":
            current["lockup_names"].append(words[1])
        elif len(words) == 1:
            if words[0] != current["output"]:
                fail(f"{path}: a chain ends at {words[0]}, the table says {current['output']}")
        else:
            current["flops"].append(unescape(words[0]))
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"] or len(chain["lockup_names"]) != chain["lockups"]:
            fail(f"{path}: chain {index} lists {len(chain['flops'])} flops and "
                 f"{len(chain['lockup_names'])} lockups, the table says {chain['length']} and {chain['lockups']}")
    return [chains[index] for index in sorted(chains)]


def read_tile_order(path):
    orders = {}
    for line in Path(path).read_text().splitlines():
        if line.strip():
            index, tiles = line.split("\t")
            orders[int(index)] = tiles.split()
    return orders


def test_chains(level, chains_file, tile_chains_file, tile_order_file):
    """Every chain that the level's ports see, with the flops in shift order as Verilog paths."""
    result = []
    for chain in read_chains(chains_file):
        result.append({"name": f"{chain['input']} to {chain['output']}", "input": chain["input"],
                       "output": chain["output"], "length": chain["length"],
                       "flops": [verilog_name(flop) for flop in chain["flops"]],
                       "names": chain["flops"]})
    if level == "top":
        tile_chains = read_chains(tile_chains_file)
        orders = read_tile_order(tile_order_file)
        for index, chain in enumerate(tile_chains):
            tiles = orders.get(index)
            if tiles != TILE_ORDER:
                fail(f"{tile_order_file}: tile chain {index} runs through {tiles}, not {TILE_ORDER}")
            flops = [f"{tile}.{verilog_name(flop)}" for tile in tiles for flop in chain["flops"]]
            names = [f"{tile}/{flop}" for tile in tiles for flop in chain["flops"]]
            result.append({"name": f"scan_tile_in[{index}] to scan_tile_out[{index}]",
                           "input": f"scan_tile_in[{index}]", "output": f"scan_tile_out[{index}]",
                           "length": len(flops), "flops": flops, "names": names})
    return result


# Netlist

def module_ports(netlist, module):
    """The ports of a module in a netlist as (direction, width, name)."""
    ports = []
    inside = False
    with open(netlist) as file:
        for line in file:
            if not inside:
                inside = re.match(rf"\s*module\s+{module}\b", line) is not None
                continue
            match = PORT.match(line)
            if match:
                direction, _, high, low, name = match.groups()
                width = int(high) - int(low) + 1 if high is not None else 1
                ports.append((direction, width, name))
            elif re.match(r"\s*(wire|endmodule)\b", line) or INSTANCE.match(line):
                break
    if not ports:
        fail(f"no module {module} in {netlist}")
    return ports


def cell_types(netlists):
    """Cell types used in the netlists, and whether every instance of a type is unconnected."""
    types = {}
    for netlist in netlists:
        with open(netlist) as file:
            for line in file:
                match = INSTANCE.match(line)
                if not match or match.group(1) in ("module", "assign", "input", "output", "wire"):
                    continue
                empty = line.rstrip().endswith("();")
                types[match.group(1)] = types.get(match.group(1), True) and empty
    return types


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(MODULE.findall(Path(path).read_text()))
    return names


# Cell models

CLOCK_GATE_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def write_models(out, netlists, sources, platform, yosys):
    libraries = []
    for flavour in LIBERTY_FLAVOURS:
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*"))
            if not found:
                fail(f"no {group} {flavour} Liberty under {platform}/lib/NLDM")
            libraries.append(found[-1])

    # Functions from Liberty, by Yosys
    out = Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    raw = out.with_suffix(".liberty.v")
    script = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    script.append(f"write_verilog -noattr {raw}")
    run = subprocess.run([yosys, "-q", "-p", "; ".join(script)], capture_output=True, text=True,
                         env=dict(os.environ, TMPDIR="/tmp"))
    if run.returncode != 0:
        fail(f"Yosys could not read the Liberty files:\n{run.stderr}")
    text = raw.read_text()
    have = set(MODULE.findall(text))

    # Clock gates carry a state table that Yosys leaves out, and physical cells have no function
    clock_gates = set()
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as file:
            cells = file.read()
        clock_gates.update(re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", cells))
    extra = [CLOCK_GATE_MODEL.format(name=name) for name in sorted(clock_gates - have)]
    known = have | clock_gates | defined_modules(list(netlists) + list(sources))
    for name, empty in sorted(cell_types(netlists).items()):
        if name in known:
            continue
        if not empty:
            fail(f"no model for {name}, which has connected pins")
        extra.append(f"module {name} ();\nendmodule\n")
    out.write_text(text + "\n" + "\n".join(extra))
    print(f"{out}: {len(have)} cells from Liberty, {len(clock_gates - have)} clock gates, "
          f"{len(extra) - len(clock_gates - have)} physical cells")


# Testbench

def port_range(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if not match:
        fail(f"{name} is not a bit of a scan port")
    return match.group(1), int(match.group(2))


def write_bench(out, level, module, netlist, chains):
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    ports = module_ports(netlist, module)
    scan_inputs = {port_range(chain["input"])[0] for chain in chains}
    scan_outputs = {port_range(chain["output"])[0] for chain in chains}
    longest = max(chain["length"] for chain in chains)
    fill = longest
    total = fill + min(longest, FLUSH_CYCLES) + 8

    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int FILL = {fill};")
    lines.append(f"  localparam int TOTAL = {total};")
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};")
    lines.append(f"  localparam real PERIOD_NS = {PERIOD_NS};")
    lines.append("")
    lines.append("  logic clk = 1'b0;")
    lines.append("  logic scan_en = 1'b1;")
    for direction, width, name in ports:
        if name in scan_inputs:
            lines.append(f"  logic [{width - 1}:0] {name} = '0;")
        elif name in scan_outputs:
            lines.append(f"  wire [{width - 1}:0] {name};")
    lines.append("")

    # DUT with the other inputs held low
    connections = []
    for direction, width, name in ports:
        if name in ("clk", "scan_en") or name in scan_inputs or name in scan_outputs:
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(f"  {module} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    lines.append(f'  `include "{BENCH_BODY}"')
    lines.append("")

    # Inputs and outputs of each chain
    lines.append("  task automatic drive(int edges);")
    for index, chain in enumerate(chains):
        lines.append(f"    {chain['input']} = pattern({index}, edges);")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic sample(int edges);")
    for index, chain in enumerate(chains):
        lines.append(f"    check_output({index}, edges, {chain['output']});")
    lines.append("  endtask")
    lines.append("")

    # Every flop of every chain, in groups to keep the compiled tasks small
    checks = [(index, position + 1, flop) for index, chain in enumerate(chains)
              for position, flop in enumerate(chain["flops"])]
    groups = [checks[start:start + CHECKS_PER_TASK] for start in range(0, len(checks), CHECKS_PER_TASK)]
    for number, group in enumerate(groups):
        lines.append(f"  task automatic check_flops_{number};")
        for index, position, flop in group:
            lines.append(f"    check_flop({index}, {position}, dut.{flop}.QN);")
        lines.append("  endtask")
        lines.append("")
    lines.append("  task automatic check_flops;")
    for number in range(len(groups)):
        lines.append(f"    check_flops_{number}();")
    lines.append("  endtask")
    lines.append("")
    lines.append("endmodule")
    (out / "scan_tb.sv").write_text("\n".join(lines) + "\n")

    # Names for the report
    description = {"level": level, "netlist": str(netlist), "fill": fill, "total": total,
                   "chains": [{"name": chain["name"], "length": chain["length"], "flops": chain["names"]}
                              for chain in chains]}
    (out / "chains.json").write_text(json.dumps(description))
    print(f"{out / 'scan_tb.sv'}: {len(chains)} chains, {len(checks)} flops, {total} shift cycles")




# Verdict

def verdict(out, log):
    description = json.loads((Path(out) / "chains.json").read_text())
    chains = description["chains"]
    text = Path(log).read_text(errors="replace") if Path(log).exists() else ""
    rows = {}
    for match in re.finditer(r"CHAIN (\d+) length (\d+) output (\d+)/(\d+) wrong first_edge (\d+) "
                             r"flops (\d+)/(\d+) wrong first_position (\d+)", text):
        values = [int(value) for value in match.groups()]
        rows[values[0]] = values[1:]
    problems = []
    print(f"{description['level']}: {description['netlist']}, {description['total']} shift cycles")
    for index, chain in enumerate(chains):
        row = rows.get(index)
        if row is None:
            problems.append(f"{chain['name']}: no result")
            continue
        length, out_wrong, out_checked, first_edge, flops_wrong, flops_checked, first_position = row
        status = "ok"
        if out_wrong or flops_wrong or flops_checked != chain["length"] or length != chain["length"]:
            status = "WRONG"
            where = ""
            if flops_wrong:
                where = f", first wrong flop {first_position}: {chain['flops'][first_position - 1]}"
            problems.append(f"{chain['name']}: {out_wrong} of {out_checked} output bits and "
                            f"{flops_wrong} of {flops_checked} flops wrong{where}")
        print(f"  {chain['name']:36s} {chain['length']:6d} flops  output {out_checked - out_wrong}/{out_checked}"
              f"  flops {flops_checked - flops_wrong}/{flops_checked}  {status}")
    status = Path(out) / "status"
    if status.exists() and status.read_text().strip() != "0":
        code = status.read_text().strip()
        problems.append("the simulation ran out of time" if code == "124" else f"the simulator exited with {code}")
    if "SCAN PASS" not in text and not problems:
        problems.append("the simulation did not finish")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"SCAN FAIL: {description['level']}")
        return 1
    print(f"SCAN PASS: {description['level']}, {len(chains)} chains")
    return 0


# Figures for the scan description

def lockup_counts(chains_file, free_clock="clk"):
    """Lockup latches by the place they guard: after the free clock, after a gated branch,
    or before the chain's output port."""
    counts = {"free": 0, "gated": 0, "end": 0}
    pending = None
    for line in Path(chains_file).read_text().partition("\n\n")[2].splitlines():
        words = line.split()
        if not words or words[0] == "chain":
            continue
        if words[0] == "lockup":
            pending = words[2]
            continue
        if pending is not None:
            if len(words) == 1:
                counts["end"] += 1
            elif pending == free_clock:
                counts["free"] += 1
            else:
                counts["gated"] += 1
            pending = None
    return counts


def unscanned_flops(netlist, swap_report):
    """Flops left without a scan twin, with the reason that the scan swap gave."""
    reasons = {}
    for line in Path(swap_report).read_text().splitlines():
        if "\t" in line:
            name, reason = line.split("\t")
            reasons[unescape(name)] = reason
    flops = []
    with open(netlist) as file:
        for line in file:
            match = INSTANCE.match(line)
            if not match or not match.group(1).startswith("DFF"):
                continue
            name = match.group(2).lstrip("\\").strip()
            clock = re.search(r"\.CLK\(([^)]*)\)", line)
            edge = "falling" if match.group(1).startswith("DFFL") else "rising"
            reason = reasons.get(name, f"clocked from {clock.group(1) if clock else 'no port'}")
            flops.append((name, reason, edge))
    return flops


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(f"   {'*' if column == 0 else ' '} - {cell}")
    return "\n".join(lines)


def balance(lengths):
    mean = sum(lengths) / len(lengths)
    return mean, max(abs(length - mean) for length in lengths) / mean * 100


def write_tables(tile_chains_file, top_chains_file, tile_order_file, top_netlist, tile_swap, top_swap):
    tile = read_chains(tile_chains_file)
    top = read_chains(top_chains_file)
    orders = read_tile_order(tile_order_file)
    tiles = len(TILE_ORDER)
    if any(orders.get(index) != TILE_ORDER for index in range(len(tile))):
        fail(f"{tile_order_file}: a tile chain leaves the order {' '.join(TILE_ORDER)}")

    print("Tile chains")
    print()
    rows = [[f"``scan_in[{index}]``, ``scan_out[{index}]``", str(chain["length"]), str(chain["lockups"]),
             f"``scan_tile_in[{index}]``, ``scan_tile_out[{index}]``", f"{tiles * chain['length']:,}"]
            for index, chain in enumerate(tile)]
    print(list_table(["tile ports", "flops", "lockups", "top ports", "flops in eight tiles"], rows))
    print()

    print("Top chains")
    print()
    rows = [[f"``{chain['input']}``, ``{chain['output']}``", str(chain["length"]), str(chain["lockups"])]
            for chain in top]
    print(list_table(["ports", "flops", "lockups"], rows))
    print()

    print("Summary")
    print()
    rows = []
    for name, chains, chains_file in (("``sgdma_tile``", tile, tile_chains_file),
                                      ("``sgdma_top``, own logic", top, top_chains_file)):
        lengths = [chain["length"] for chain in chains]
        mean, spread = balance(lengths)
        counts = lockup_counts(chains_file)
        rows.append([name, str(len(chains)), f"{sum(lengths):,}", f"{min(lengths)} to {max(lengths)}",
                     f"{mean:.1f}", f"{spread:.2f}%", str(counts["free"]), str(counts["gated"]), str(counts["end"])])
    lengths = [tiles * chain["length"] for chain in tile]
    mean, spread = balance(lengths)
    counts = lockup_counts(tile_chains_file)
    rows.append(["``sgdma_top``, tile chains", str(len(tile)), f"{sum(lengths):,}", f"{min(lengths)} to {max(lengths)}",
                 f"{mean:.1f}", f"{spread:.2f}%", str(tiles * counts["free"]), str(tiles * counts["gated"]),
                 str(tiles * counts["end"])])
    print(list_table(["level", "chains", "scan flops", "length", "mean", "largest deviation",
                      "lockups after clk", "lockups after the gated clock", "lockups before the output"], rows))
    print()

    print("Not scanned")
    print()
    rows = []
    for level, netlist, report in (("``sgdma_tile``", None, tile_swap), ("``sgdma_top``", top_netlist, top_swap)):
        if netlist is None:
            kept = [line for line in Path(report).read_text().splitlines() if "\t" in line]
            if kept:
                fail(f"{report}: the tile keeps {len(kept)} flops out of its chains")
            rows.append([level, "none", "0"])
            continue
        flops = unscanned_flops(netlist, report)
        groups = {}
        for name, reason, edge in flops:
            if reason.startswith("first stage after"):
                key = "first stage of a ``clk`` synchronizer"
            elif edge == "falling":
                key = f"{reason.replace('clocked from ', '``')}``, falling edge"
            else:
                key = f"{reason.replace('clocked from ', '``')}``"
            groups.setdefault(key, []).append(name)
        for key, names in sorted(groups.items()):
            rows.append([level, key, str(len(names))])
        rows.append([level, "total", str(len(flops))])
    print(list_table(["level", "flops", "count"], rows))
    print()
    firsts = [name for name, reason, edge in unscanned_flops(top_netlist, top_swap) if reason.startswith("first stage")]
    print("Synchronizer first stages: " + ", ".join(f"``{name}``" for name in sorted(firsts)))


# A broken copy for the check's own test

def break_chain(netlist, chains_file, chain, position, out):
    """Reconnect the scan input of the flop at a chain position to the one before it, so that
    the flop in between drops out of the chain."""
    flops = read_chains(chains_file)[chain]["flops"]
    if not 1 < position <= len(flops):
        fail(f"position {position} is not inside chain {chain}")
    wanted = {verilog_name(flops[position - 2]).strip(): "before", verilog_name(flops[position - 1]).strip(): "target"}
    lines = Path(netlist).read_text().splitlines(keepends=True)
    found = {}
    owner = None
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match:
            owner = wanted.get(match.group(2).strip())
        if owner:
            si = re.search(r"\.SI\(([^)]*)\)", line)
            if si:
                found[owner] = (number, si.group(1))
        if line.rstrip().endswith(");"):
            owner = None
    if set(found) != {"before", "target"}:
        fail(f"flops {position - 1} and {position} of chain {chain} not found in {netlist}")
    number, old = found["target"]
    lines[number] = lines[number].replace(f".SI({old})", f".SI({found['before'][1]})")
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("".join(lines))
    print(f"{out}: SI of {flops[position - 1]} moved from {old} to {found['before'][1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models", help="cell models from the kit's Liberty")
    models.add_argument("out")
    models.add_argument("--netlist", nargs="*", default=[])
    models.add_argument("--sources", nargs="*", default=[])
    models.add_argument("--yosys", default="yosys")

    bench = commands.add_parser("bench", help="testbench for one level")
    bench.add_argument("level", choices=["tile", "top"])
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--chains", required=True)
    bench.add_argument("--tile-chains")
    bench.add_argument("--tile-order")
    bench.add_argument("--out", required=True)

    result = commands.add_parser("verdict", help="read a simulation log")
    result.add_argument("out")
    result.add_argument("log")

    tables = commands.add_parser("tables", help="figures of the chains for the scan description")
    tables.add_argument("--tile-chains", default="build/sgdma_tile/scan/chains.txt")
    tables.add_argument("--top-chains", default="build/sgdma_top/scan/chains.txt")
    tables.add_argument("--tile-order", default="build/sgdma_top/scan/tile_chains.txt")
    tables.add_argument("--top-netlist", default="build/sgdma_top/placed.v")
    tables.add_argument("--tile-swap", default="build/sgdma_tile/reports/place/scan_swap.txt")
    tables.add_argument("--top-swap", default="build/sgdma_top/reports/place/scan_swap.txt")

    broken = commands.add_parser("break", help="copy a netlist with one scan input moved")
    broken.add_argument("netlist")
    broken.add_argument("out")
    broken.add_argument("--chains", required=True)
    broken.add_argument("--chain", type=int, default=0)
    broken.add_argument("--position", type=int, default=100)

    args = parser.parse_args()
    if args.command == "models":
        platform = os.environ.get("PLATFORM_DIR") or fail("PLATFORM_DIR is not set")
        write_models(args.out, args.netlist, args.sources, platform, args.yosys)
    elif args.command == "bench":
        if args.level == "top" and not (args.tile_chains and args.tile_order):
            fail("the top needs --tile-chains and --tile-order")
        module = "sgdma_tile" if args.level == "tile" else "sgdma_top"
        chains = test_chains(args.level, args.chains, args.tile_chains, args.tile_order)
        write_bench(args.out, args.level, module, args.netlist, chains)
    elif args.command == "verdict":
        sys.exit(verdict(args.out, args.log))
    elif args.command == "tables":
        write_tables(args.tile_chains, args.top_chains, args.tile_order, args.top_netlist, args.tile_swap,
                     args.top_swap)
    elif args.command == "break":
        break_chain(args.netlist, args.chains, args.chain, args.position, args.out)


if __name__ == "__main__":
    main()
