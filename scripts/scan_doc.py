#!/usr/bin/env python3
"""Scan chain description of both levels, traced in the final netlists and held to the chain files."""

import argparse
import re
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_sim  # noqa: E402

TILE = "sgdma_tile"
TOP = "sgdma_top"
SHIFT_MHZ = 100
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}

HEADER = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def fail(message):
    print(f"scan_doc: {message}", file=sys.stderr)
    sys.exit(1)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def connection_bits(text):
    """The nets of one pin connection, least significant bit first."""
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in reversed(text[1:-1].split(","))]
    return [net_name(text)]


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def unit_of(name):
    """The first level of an instance path, without its bit index or the synthesis suffix."""
    return re.split(r"[.\[$]", name, maxsplit=1)[0]


# Netlist

class Netlist:
    def __init__(self, path, module, macro_outputs=None):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.driver = {}
        ports = scan_sim.module_ports(path, module)
        self.inputs = set()
        for direction, width, name in ports:
            names = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
            if direction == "input":
                self.inputs.update(names)
        macro_outputs = macro_outputs or {}
        statement = None
        with open(path) as file:
            for line in file:
                if statement is None:
                    if line.rstrip().endswith("();"):
                        continue
                    match = HEADER.match(line)
                    if not match or match.group(1) in KEYWORDS:
                        continue
                    statement = [line]
                else:
                    statement.append(line)
                if line.rstrip().endswith(");"):
                    self.add("".join(statement), macro_outputs)
                    statement = None
        if not self.cells:
            fail(f"{path}: no instances read")

    def add(self, text, macro_outputs):
        match = HEADER.match(text)
        cell = match.group(1)
        name = net_name(match.group(2))
        pins = {pin: connection_bits(connection) for pin, connection in PIN.findall(text[match.end():])}
        self.cells[name] = cell
        self.pins[name] = pins
        outputs = macro_outputs.get(cell, OUTPUT_PINS)
        for pin, nets in pins.items():
            if pin in outputs:
                for bit, net in enumerate(nets):
                    self.driver[net] = (name, pin, bit)

    def net(self, inst, pin, bit=0):
        nets = self.pins[inst].get(pin)
        if not nets or bit >= len(nets):
            fail(f"{self.path}: {inst} has no connection on {pin}[{bit}]")
        return nets[bit]

    def clock_of(self, inst, cache):
        """The port that clocks an instance, and the clock gates on the way."""
        net = self.net(inst, "CLK")
        if net in cache:
            return cache[net]
        start = net
        gates = []
        while net not in self.inputs:
            found = self.driver.get(net)
            if found is None:
                cache[start] = (f"undriven net {net}", tuple(gates))
                return cache[start]
            source, _, _ = found
            kind = base_cell(self.cells[source])
            if kind.startswith("ICG"):
                gates.append(source)
                net = self.net(source, "CLK")
            elif kind.startswith(("BUF", "INV", "HB")):
                net = self.net(source, "A")
            else:
                cache[start] = (f"{kind} {source}", tuple(gates))
                return cache[start]
        cache[start] = (net, tuple(gates))
        return cache[start]


def trace_chain(netlist, input_port, output_port, tile_cell=None):
    """The chain from an output port back to its input port, in shift order: flops, lockup
    latches and, at the top, tile instances. Buffers are passed, and inverters counted."""
    elements = []
    inversions = 0
    net = output_port
    seen = set()
    while net != input_port:
        if net in netlist.inputs:
            fail(f"{netlist.path}: {output_port} reaches input {net}, not {input_port}")
        if net in seen:
            fail(f"{netlist.path}: {output_port} runs in a loop at net {net}")
        seen.add(net)
        found = netlist.driver.get(net)
        if found is None:
            fail(f"{netlist.path}: the chain to {output_port} breaks at net {net}, which nothing drives")
        inst, pin, bit = found
        kind = base_cell(netlist.cells[inst])
        if kind.startswith(("BUF", "HB")):
            net = netlist.net(inst, "A")
        elif kind.startswith("INV"):
            inversions += 1
            net = netlist.net(inst, "A")
        elif kind.startswith("DLL"):
            elements.append(("lockup", inst, None))
            net = netlist.net(inst, "D")
        elif kind.startswith("SDF"):
            elements.append(("flop", inst, None))
            net = netlist.net(inst, "SI")
        elif tile_cell is not None and netlist.cells[inst] == tile_cell and pin == "scan_out":
            elements.append(("tile", inst, bit))
            net = netlist.net(inst, "scan_in", bit)
        else:
            fail(f"{netlist.path}: the chain to {output_port} meets {netlist.cells[inst]} {inst} on pin {pin}")
    elements.reverse()
    return elements, inversions


# Chain files

def chain_file_elements(path):
    """Each chain's flops and lockup latches in order, as placement listed them."""
    chains = {}
    current = None
    for line in Path(path).read_text().partition("\n\n")[2].splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            current = chains.setdefault(int(words[1]), [])
        elif words[0] == "lockup":
            current.append(("lockup", words[1]))
        elif len(words) > 1:
            current.append(("flop", scan_sim.unescape(words[0])))
    return chains


def compare(level, index, traced, listed):
    traced = [(kind, name) for kind, name, _ in traced]
    for position, (found, expected) in enumerate(zip(traced, listed)):
        if found != expected:
            fail(f"{level} chain {index}: element {position + 1} is {found[0]} {found[1]} in the netlist, "
                 f"{expected[0]} {expected[1]} in the chain file")
    if len(traced) != len(listed):
        fail(f"{level} chain {index}: {len(traced)} elements in the netlist, {len(listed)} in the chain file")


# Levels

def segments(netlist, elements, cache):
    """Runs of flops on one clock, split at the lockup latches."""
    runs = []
    for kind, name, _ in elements:
        if kind == "lockup":
            runs.append({"lockup": name, "clock": netlist.clock_of(name, cache)})
            continue
        clock = netlist.clock_of(name, cache)
        if not runs or "lockup" in runs[-1] or runs[-1]["clock"] != clock:
            runs.append({"clock": clock, "flops": 0, "units": {}})
        runs[-1]["flops"] += 1
        unit = unit_of(name)
        runs[-1]["units"][unit] = runs[-1]["units"].get(unit, 0) + 1
    return runs


def read_level(netlist, chains_file, level):
    table = scan_sim.read_chains(chains_file)
    listed = chain_file_elements(chains_file)
    cache = {}
    chains = []
    for index, row in enumerate(table):
        elements, inversions = trace_chain(netlist, row["input"], row["output"])
        compare(level, index, elements, listed.get(index, []))
        flops = sum(1 for kind, _, _ in elements if kind == "flop")
        chains.append({"index": index, "input": row["input"], "output": row["output"], "length": flops,
                       "inversions": flops + inversions, "elements": elements,
                       "runs": segments(netlist, elements, cache), "inverts": (flops + inversions) % 2 == 1})
    return chains, cache


def read_tile_chains(top, tile_chains, order_file, tile_cell):
    orders = scan_sim.read_tile_order(order_file)
    result = []
    for chain in tile_chains:
        index = chain["index"]
        elements, inversions = trace_chain(top, f"scan_tile_in[{index}]", f"scan_tile_out[{index}]", tile_cell)
        tiles = []
        for kind, name, bit in elements:
            if kind != "tile" or bit != index:
                fail(f"{top.path}: tile chain {index} passes {kind} {name}"
                     f"{'' if bit is None else f' on scan_out[{bit}]'} between the tiles")
            tiles.append(name)
        if tiles != scan_sim.TILE_ORDER or orders.get(index) != tiles:
            fail(f"tile chain {index} runs through {' '.join(tiles)} in the netlist and "
                 f"{' '.join(orders.get(index, []))} in {order_file}, not {' '.join(scan_sim.TILE_ORDER)}")
        length = len(tiles) * chain["length"]
        result.append({"index": index, "tiles": tiles, "length": length,
                       "inverts": (len(tiles) * chain["inversions"] + inversions) % 2 == 1})
    return result


def unscanned(netlist, cache):
    """Plain flops, which the chains pass by, grouped by clock and edge."""
    groups = {}
    for name, cell in netlist.cells.items():
        kind = base_cell(cell)
        if not kind.startswith("DFF"):
            continue
        root, gates = netlist.clock_of(name, cache)
        edge = "falling" if kind.startswith("DFFL") else "rising"
        groups.setdefault((root, edge), []).append(name)
    return groups


# Description

def table(header, rows):
    return scan_sim.list_table(header, rows)


def paragraph(*sentences):
    return textwrap.fill(" ".join(sentences), width=90, break_long_words=False, break_on_hyphens=False)


def number(value):
    return f"{value:,}"


def clock_text(clock):
    root, gates = clock
    if " " in root:
        return root
    text = f"``{root}``"
    if gates:
        text += " gated by " + ", ".join(f"``{gate}``" for gate in gates)
    return text


def order_text(chain):
    parts = [f"``{chain['input']}``"]
    for run in chain["runs"]:
        if "lockup" in run:
            parts.append(f"latch ``{run['lockup']}``")
            continue
        units = ", ".join(f"{unit} {count}" if len(run["units"]) > 1 else unit
                          for unit, count in run["units"].items())
        parts.append(f"{number(run['flops'])} flops on {clock_text(run['clock'])} ({units})")
    parts.append(f"``{chain['output']}``")
    return ", ".join(parts)


def balance(lengths):
    mean = sum(lengths) / len(lengths)
    return mean, max(abs(length - mean) for length in lengths) / mean * 100


def lockup_kinds(chain):
    """Lockup latches by where they stand: at a change of clock or before the chain output."""
    kinds = {"change": 0, "end": 0}
    runs = chain["runs"]
    for position, run in enumerate(runs):
        if "lockup" in run:
            kinds["end" if position == len(runs) - 1 else "change"] += 1
    return kinds


def yes_no(flag):
    return "yes" if flag else "no"


def cell_kinds(netlists, chains, kind):
    """The cells that serve as one kind of chain element, as one phrase."""
    found = set()
    for netlist, level in zip(netlists, chains):
        for chain in level:
            found.update(base_cell(netlist.cells[name]) for element, name, _ in chain["elements"] if element == kind)
    return ", ".join(sorted(found))


def describe(tile_chains, top_chains, through, tile_unscanned, top_unscanned, flop_cells, latch_cells):
    tiles = len(scan_sim.TILE_ORDER)
    tile_lengths = [chain["length"] for chain in tile_chains]
    top_lengths = [chain["length"] for chain in top_chains]
    through_lengths = [chain["length"] for chain in through]
    longest = max(through_lengths + top_lengths)
    top_plain = sum(len(names) for names in top_unscanned.values())
    tile_plain = sum(len(names) for names in tile_unscanned.values())
    gates = sorted({gate for chain in tile_chains for run in chain["runs"] if "lockup" not in run
                    for gate in run["clock"][1]})
    inverting = any(chain["inverts"] for chain in tile_chains + top_chains + through)
    tile_order = ", ".join(name.replace("u_tile", "") for name in scan_sim.TILE_ORDER)

    lines = [
        ".. Generated by scripts/scan_doc.py (make scan-doc) from the final netlists and the chain",
        "   files that placement writes. Change the script, not this file.",
        "",
        "Scan chains",
        "===========",
        "",
        paragraph(
            f"Every ``clk`` flop of ``{TILE}`` and of the top's own logic is a mux-scan flop ({flop_cells})",
            "that shifts on ``clk`` while ``scan_en`` is high, apart from the first stages of the synchronizers into",
            f"``clk``. Each tile has {len(tile_chains)} chains, and the top joins them through its {tiles} tiles",
            f"into {len(through)} tile chains. The top's own logic has {len(top_chains)} chains. Scan flops are",
            "swapped in after the floorplan and stitched by location after the first global placement, so",
            "the chains follow the placement and not the RTL hierarchy."),
        "",
        paragraph(
            "The tables below were traced in the final netlists of both levels, from each scan output",
            "back through buffers, lockup latches and scan inputs to its scan input port, and were",
            "compared element by element with the chain files that the scan shift simulation reads.",
            "``make scan-doc`` rebuilds this page, and writes the order of every flop of each level",
            "beside the hand-off views."),
        "",
        "Ports",
        "-----",
        "",
        table(["level", "port", "width", "dir", "meaning"], [
            ["both", "``scan_en``", "1", "in",
             "selects the scan input of every scan flop, and opens each tile's root clock gate"],
            [f"``{TOP}``", "``scan_in``, ``scan_out``", str(len(top_chains)), "in, out", "the top's own chains"],
            [f"``{TOP}``", "``scan_tile_in``, ``scan_tile_out``", str(len(through)), "in, out",
             f"the tile chains, through tiles {tile_order}"],
            [f"``{TILE}``", "``scan_in``, ``scan_out``", str(len(tile_chains)), "in, out", "the tile's chains"],
        ]),
        "",
        "Modes",
        "-----",
        "",
        paragraph(
            "``scan_en`` is a pin. ``test_mode`` is set through the TAP's SCAN_CTRL instruction (*TAP",
            "instructions and registers*, Scan control register) and stays set for the whole test. It",
            "holds the synchronizers from ``pclk`` and ``tck`` at their idle values, so that neither",
            "asynchronous clock can disturb a capture. The constraints of each mode hold both by case",
            "analysis."),
        "",
        table(["mode", "``scan_en``", "``test_mode``", "``clk``", "what happens"], [
            ["shift", "1", "1", f"{SHIFT_MHZ} MHz at most",
             "every chain moves by one flop a cycle, and each tile's root clock gate is open"],
            ["capture", "0", "1", "1.5 GHz",
             "every flop loads its functional input, and each tile's root gate follows its own enable"],
            ["functional and memory BIST", "0", "0", "1.5 GHz", "normal operation"],
        ]),
        "",
        paragraph(
            "In capture a tile's gated flops see the clock only if the gate's enable, formed from the",
            "tile's reset register and busy flags as the shift loaded them, is high. The pattern",
            "generator must therefore model the root gate as a functional cell. ``test_mode`` is set",
            "before the first shift and cleared again before ``rst_n`` is released after the test. The",
            "top's shift constraints give the scan ports 3 ns of outside delay on each side."),
        "",
        "Shifting",
        "--------",
        "",
        paragraph(
            "The scan flops have an inverted output only, and each drives the next scan input from QN,",
            "so every flop inverts the bit that passes through it. A chain with an odd number of flops",
            "delivers the inverse of what was shifted in.",
            "The tables mark the chains that invert." if inverting else "No chain here inverts."),
        "",
        paragraph(
            "Each chain ends in a lockup latch that is open while its clock is low, so ``scan_out`` and",
            "``scan_tile_out`` change half a cycle after the rising edge and are sampled at the end of",
            f"the cycle. A full load takes as many shift cycles as the longest chain has flops",
            f"({number(longest)}), which is {longest / SHIFT_MHZ:.0f} us at {SHIFT_MHZ} MHz. The tester pads the",
            "shorter chains."),
        "",
        "Chains of the tile",
        "------------------",
        "",
        paragraph(
            "The tile's flops are cut into strips from west to east, one strip for each chain, with the",
            "flops shared out evenly. A",
            "chain runs north along the first half of its strip and back south along the second, so it",
            "starts and ends at the south edge, which carries the scan pins. Inside each half the flops",
            "of one clock net are kept together, so that few lockup latches are needed. The order column",
            "lists the flops of each clock in shift order, with the units they belong to, and the",
            "latches between them."),
        "",
        table(["chain", "flops", "inverts", "order from scan input to scan output"],
              [[str(chain["index"]), number(chain["length"]), yes_no(chain["inverts"]), order_text(chain)]
               for chain in tile_chains]),
        "",
        "Chains of the top",
        "-----------------",
        "",
        paragraph(
            "The top's own flops are cut into strips from south to north, and each chain runs east from",
            "the west edge and back."),
        "",
        table(["chain", "flops", "inverts", "order from scan input to scan output"],
              [[str(chain["index"]), number(chain["length"]), yes_no(chain["inverts"]), order_text(chain)]
               for chain in top_chains]),
        "",
        paragraph(
            "Tile chain c enters the first tile at its ``scan_in[c]``, leaves it at ``scan_out[c]``, and",
            "goes on through the tiles in the order below. The last tile's ``scan_out[c]`` drives",
            "``scan_tile_out[c]``. The order runs along the north row from west to east and back along",
            "the south row, so that only the link from tile 3 to tile 7 crosses the spine. There are only",
            "buffers between the tiles."),
        "",
        table(["chain", "ports", "tiles in order", "flops", "inverts"],
              [[str(chain["index"]), f"``scan_tile_in[{chain['index']}]``, ``scan_tile_out[{chain['index']}]``",
                ", ".join(chain["tiles"]), number(chain["length"]), yes_no(chain["inverts"])]
               for chain in through]),
        "",
        "Balance",
        "-------",
        "",
        "Every chain of a level must lie within 1% of that level's mean length.",
        "",
    ]
    rows = []
    for name, lengths in ((f"``{TILE}``", tile_lengths), (f"``{TOP}``, own logic", top_lengths),
                          (f"``{TOP}``, tile chains", through_lengths)):
        mean, spread = balance(lengths)
        rows.append([name, str(len(lengths)), number(sum(lengths)),
                     f"{number(min(lengths))} to {number(max(lengths))}", f"{mean:,.1f}", f"{spread:.2f}%"])
    lines += [table(["level", "chains", "scan flops", "length", "mean", "largest deviation"], rows), ""]

    tile_kinds = [lockup_kinds(chain) for chain in tile_chains]
    top_kinds = [lockup_kinds(chain) for chain in top_chains]
    tile_change = sum(kinds["change"] for kinds in tile_kinds)
    tile_end = sum(kinds["end"] for kinds in tile_kinds)
    top_change = sum(kinds["change"] for kinds in top_kinds)
    top_end = sum(kinds["end"] for kinds in top_kinds)
    gate_text = ", ".join(f"``{gate}``" for gate in gates) if gates else "none"
    lines += [
        "Lockup latches",
        "--------------",
        "",
        paragraph(
            f"A lockup latch ({latch_cells}) takes the clock of the flop before it, is open while that clock is low, and",
            "holds the flop's bit for half a cycle. One stands wherever a chain moves from one clock net",
            "to another, and one before every chain output, where the chain leaves its partition. In a",
            f"tile the root clock gate ({gate_text}) clocks most flops, while the intake, the completion",
            "handshake and the gate's enable logic stay on the free ``clk``."),
        "",
        table(["level", "at a change of clock", "before the chain output", "total"], [
            [f"``{TILE}``", str(tile_change), str(tile_end), str(tile_change + tile_end)],
            [f"``{TOP}``, tile chains through {tiles} tiles", str(tiles * tile_change), str(tiles * tile_end),
             str(tiles * (tile_change + tile_end))],
            [f"``{TOP}``, own logic", str(top_change), str(top_end), str(top_change + top_end)],
        ]),
        "",
        paragraph(
            "The latch before each tile's ``scan_out`` also starts the link to the next tile half a",
            "cycle late, which covers the clock skew between the tiles."),
        "",
        "What is not scanned",
        "-------------------",
        "",
        paragraph(
            "The chains shift on ``clk`` alone, so the flops on ``pclk`` and ``tck`` are not scanned.",
            "Nor are the first stages of the synchronizers into ``clk``, because a chain through one",
            "would give that stage a second reader, and the crossing check would then no longer see a",
            "synchronizer.",
            "Every flop of a tile is scanned." if tile_plain == 0 else
            f"A tile leaves {tile_plain} flops out of its chains, the registers that a functional ECO"
            " added to the routed tile after its chains were stitched."),
        "",
    ]
    rows = []
    firsts = []
    added = []
    for (root, edge), names in sorted(top_unscanned.items()):
        if root == "clk":
            firsts = sorted(name for name in names if ".stage1_q" in name)
            added = sorted(name for name in names if ".stage1_q" not in name)
            rows.append(["first stages of synchronizers into ``clk``", str(len(firsts))])
            if added:
                rows.append(["other flops on ``clk``, added by a functional ECO", str(len(added))])
        else:
            rows.append([f"on the {edge} edge of {clock_text((root, ()))}", str(len(names))])
    rows.append(["total", str(top_plain)])
    own = sum(top_lengths) + top_plain
    whole = own + tiles * (sum(tile_lengths) + tile_plain)
    lines += [table([f"flops of ``{TOP}`` outside the chains", "count"], rows), ""]
    if firsts:
        lines += [paragraph("The first stages are", ", ".join(f"``{name}``" for name in firsts) + "."), ""]
    if added:
        lines += [paragraph("The functional ECO added", ", ".join(f"``{name}``" for name in added),
                            "after the chains were stitched."), ""]
    lines += [
        paragraph(
            f"These {top_plain} flops are {top_plain / own * 100:.1f}% of the top's own {number(own)} flops and",
            f"{top_plain / whole * 100:.2f}% of the {number(whole)} flops of the whole block. Scan patterns",
            "neither load nor observe them, so logic that reaches only these flops is not covered by",
            "scan. The TAP and the APB path are tested through their own pins."),
        "",
        "Checks",
        "------",
        "",
        paragraph(
            "``make scan-sim-tile`` and ``make scan-sim-top`` shift a pseudo-random stream through every",
            "chain of the final netlists in a four-state simulation, read every scan flop once the",
            "longest chain is full, and compare every output bit with its input delayed by the chain's",
            "length. The top's run uses eight copies of the tile's netlist, so the tile chains are",
            "checked end to end. ``make scan-doc`` fails, and leaves this page as it was, when a chain in",
            "a netlist differs from its chain file by one element, does not reach its ports, or runs",
            "through the tiles in another order."),
    ]
    return "\n".join(lines) + "\n"


# Scan order for the test integrator

def write_order(path, level, netlist, chains, cache, through=()):
    lines = [f"# {level}: scan chains in shift order, traced in the final netlist",
             "# chain, input, output, flops, then each flop or lockup latch with its clock port and gates"]
    for chain in chains:
        lines.append(f"chain {chain['index']} {chain['input']} {chain['output']} {chain['length']}")
        for kind, name, _ in chain["elements"]:
            root, gates = netlist.clock_of(name, cache)
            lines.append(" ".join(["  " + kind, name, root, *gates]))
    for chain in through:
        index = chain["index"]
        lines.append(f"tile_chain {index} scan_tile_in[{index}] scan_tile_out[{index}] {chain['length']} "
                     + " ".join(chain["tiles"]))
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--tile-order", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--order-dir")
    args = parser.parse_args()

    for path in (args.tile_netlist, args.top_netlist, args.tile_chains, args.top_chains, args.tile_order):
        if not Path(path).is_file():
            fail(f"{path} is missing")

    tile = Netlist(args.tile_netlist, TILE)
    tile_chains, tile_cache = read_level(tile, args.tile_chains, TILE)
    tile_outputs = {name for direction, _, name in scan_sim.module_ports(args.tile_netlist, TILE)
                    if direction == "output"}
    top = Netlist(args.top_netlist, TOP, {TILE: tile_outputs})
    top_chains, top_cache = read_level(top, args.top_chains, TOP)
    through = read_tile_chains(top, tile_chains, args.tile_order, TILE)

    text = describe(tile_chains, top_chains, through, unscanned(tile, tile_cache), unscanned(top, top_cache),
                    cell_kinds((tile, top), (tile_chains, top_chains), "flop"),
                    cell_kinds((tile, top), (tile_chains, top_chains), "lockup"))
    Path(args.out).write_text(text)
    print(f"{args.out}: {len(tile_chains)} tile chains, {len(top_chains)} top chains, "
          f"{len(through)} tile chains through the top")

    if args.order_dir:
        folder = Path(args.order_dir)
        folder.mkdir(parents=True, exist_ok=True)
        write_order(folder / f"{TILE}.scan_order", TILE, tile, tile_chains, tile_cache)
        write_order(folder / f"{TOP}.scan_order", TOP, top, top_chains, top_cache, through)


if __name__ == "__main__":
    main()
