#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

LAYERS = [f"M{n}" for n in range(1, 10)]

TARGETS = {
    "sgdma_tile": {
        "aspect": 1.25,
        "aspect_tolerance": 0.02,
        "utilization": (57.0, 63.0),
        "signal_top": "M6",
        "supply_pin_layer": "M6",
        "clock_from_centre_um": 2.0,
        "gate_from_centre_um": 5.0,
        "band_region": "memory_port_band_",
        "chains": 16,
        "balance": 0.01,
        "slvt_share": 0.25,
        "slot_gates": 128,
        "slot_gate_margin_um": 2.0,
        "lockups_max": 240,
        "scan_wire_mm": 45.0,
        "slot_spread_um": 25.0,
        # Release 1.1's outline (Specification, Floorplan), in um, and how far the die may stray
        "outline_um": (144.882, 116.37),
        "outline_tolerance_um": 0.5,
    },
    "sgdma_top": {
        "signal_top": "M7",
        "supply_layers": {"M7", "M8", "M9"},
        "supply_pin_layer": "M9",
        "channel_um": 10.0,
        "outline_um": (596.97, 340.74),
        "outline_tolerance_um": 0.5,
        "chains": 8,
        "tile_chains": 16,
        "tile_order": [0, 1, 2, 3, 7, 6, 5, 4],
        "balance": 0.01,
        "slvt_share": 0.25,
        "lockups_max": 40,
        "west": ("desc_", "rst_n", "tck", "tap_", "scan_"),
        "east": ("sem_", "apb_", "pclk", "presetn"),
    },
}

MEMORY_PORTS = ("mem_rd_valid", "mem_rd_row", "mem_rd_data", "mem_wr_valid", "mem_wr_row",
                "mem_wr_data", "mem_wr_strb", "mem_wr_credit")
# Bits of each memory port per bank
BANK_WIDTH = {"mem_rd_valid": 1, "mem_rd_row": 10, "mem_rd_data": 32, "mem_wr_valid": 1, "mem_wr_row": 10,
              "mem_wr_data": 32, "mem_wr_strb": 4, "mem_wr_credit": 1}
ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


def clean(name):
    return name.replace("\\", "")


def bus(name):
    """Split 'port[3]' into ('port', 3)."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


class Lef:
    """Sizes, classes and pin centres of the macros in LEF files."""

    def __init__(self, paths):
        self.size = {}
        self.kind = {}
        self.pins = defaultdict(dict)
        for path in paths:
            self.read(Path(path))

    def read(self, path):
        macro = pin = None
        in_port = False
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                self.size[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and pin is None:
                self.kind[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "PORT":
                in_port = True
            elif pin and in_port and words[0] == "RECT" and pin not in self.pins[macro]:
                x0, y0, x1, y1 = map(float, words[1:5])
                self.pins[macro][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                in_port = False
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None


class Def:
    """The parts of a placed DEF that the checks read."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(v) / self.dbu for v in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, count_x * step_x / self.dbu, max(count_y, 1)))
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            status, x, y, orient = (place.group(1), int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu,
                                    place.group(4)) if place else ("UNPLACED", None, None, None)
            region = re.search(r"\+ REGION (\S+)", statement)
            self.components[clean(words[1])] = {"master": words[2], "status": status, "x": x, "y": y,
                                                "orient": orient, "region": clean(region.group(1)) if region else None}
        self.pins = {}
        for statement in self.section(text, "PINS"):
            words = statement.split()
            name = clean(words[1])
            use = re.search(r"\+ USE (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            self.pins[name] = {
                "net": clean(re.search(r"\+ NET (\S+)", statement).group(1)),
                "use": use.group(1) if use else "SIGNAL",
                "layers": re.findall(r"\+ LAYER (\S+)", statement),
                "at": (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None,
            }
        self.special_layers = defaultdict(set)
        for statement in self.section(text, "SPECIALNETS"):
            name = clean(statement.split()[1])
            self.special_layers[name].update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
        self.net_pins = {}
        self.pin_net = {}
        for statement in self.section(text, "NETS"):
            name = clean(statement.split()[1])
            connections = [(clean(a), clean(b)) for a, b in re.findall(r"\( (\S+) (\S+) \)", statement)]
            self.net_pins[name] = connections
            for connection in connections:
                self.pin_net[connection] = name
        self.regions = {}
        for statement in self.section(text, "REGIONS"):
            words = statement.split()
            boxes = [tuple(int(v) / self.dbu for v in box)
                     for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
            self.regions[clean(words[1])] = boxes
        self.groups = {}
        for statement in self.section(text, "GROUPS"):
            words = statement.split()
            region = re.search(r"\+ REGION (\S+)", statement)
            members = [clean(w) for w in words[2:] if not w.startswith("+")]
            if region:
                members = [clean(w) for w in statement.split("+")[0].split()[2:]]
            self.groups[clean(words[1])] = (clean(region.group(1)) if region else None, members)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [s.strip() for s in re.split(r";\s*\n", match.group(1)) if s.strip().startswith("-")]

    def core(self):
        x0 = min(r[0] for r in self.rows)
        y0 = min(r[1] for r in self.rows)
        x1 = max(r[0] + r[2] for r in self.rows)
        y1 = max(r[1] for r in self.rows)
        return x0, y0, x1, y1

    def net(self, inst, pin):
        return self.pin_net.get((inst, pin))


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, name, ok, detail):
        self.lines.append(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1

    def note(self, text):
        self.lines.append(f"NOTE {text}")


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else -1


def cell_box(design, lef, name):
    component = design.components[name]
    width, height = lef.size[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def pin_position(design, lef, inst, pin):
    """Where a pin of a placed macro lies on the die."""
    component = design.components[inst]
    width, height = lef.size[component["master"]]
    px, py = lef.pins[component["master"]][pin]
    x, y = component["x"], component["y"]
    orient = component["orient"]
    if orient == "N":
        return x + px, y + py
    if orient == "FS":
        return x + px, y + height - py
    if orient == "FN":
        return x + width - px, y + py
    if orient == "S":
        return x + width - px, y + height - py
    raise ValueError(f"{inst} is placed {orient}")


def edge_of(design, at, tolerance=0.5):
    x0, y0, x1, y1 = design.die
    x, y = at
    if abs(y - y1) < tolerance:
        return "north"
    if abs(y - y0) < tolerance:
        return "south"
    if abs(x - x0) < tolerance:
        return "west"
    if abs(x - x1) < tolerance:
        return "east"
    return "inside"


def standard_cells(design, lef):
    for name, component in design.components.items():
        kind = lef.kind.get(component["master"], "")
        if kind.startswith("CORE") and "WELLTAP" not in kind and "SPACER" not in kind:
            yield name, component


def ports_behind_buffers(design, net):
    """The ports on a net, or behind the buffers that it drives."""
    ports = []
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for inst, pin in design.net_pins.get(current, []):
            if inst == "PIN":
                ports.append(pin)
            elif inst in design.components and design.components[inst]["master"].startswith("BUF") and pin == "A":
                frontier.append(design.net(inst, "Y"))
    return ports


def check_cells(report, design, lef, target):
    unplaced = [n for n, c in design.components.items() if c["status"] == "UNPLACED"]
    report.check("placed", not unplaced, f"{len(unplaced)} unplaced instances" + (f", such as {unplaced[0]}" if unplaced else ""))
    total = slvt = 0.0
    for name, component in standard_cells(design, lef):
        width, height = lef.size[component["master"]]
        total += width * height
        if component["master"].endswith("_SL"):
            slvt += width * height
    share = slvt / total if total else 0.0
    report.check("slvt_share", share <= target["slvt_share"],
                 f"SLVT is {100 * share:.1f}% of {total:.0f} um2 of cells, at most {100 * target['slvt_share']:.0f}%")
    return total


def utilization(design, lef):
    x0, y0, x1, y1 = design.core()
    used = 0.0
    for component in design.components.values():
        if component["status"] == "UNPLACED":
            continue
        width, height = lef.size[component["master"]]
        used += width * height
    return 100 * used / ((x1 - x0) * (y1 - y0))


def trace_chains(report, design, count, inputs, outputs, lockup_prefix="DLL", through=None, gated_nets=()):
    """Follow each chain from its input port, over SI pins, lockup latches and, at the top, the
    tiles' own chains, to its output port. Returns the lengths, the tiles passed, the number of
    lockup latches and the scan wire length in um, from element to element."""
    lengths = []
    passed = []
    latches = 0
    wire = 0.0
    for chain in range(count):
        start, end = f"{inputs}[{chain}]", f"{outputs}[{chain}]"
        net = design.pins.get(start, {}).get("net")
        flops = 0
        tiles = []
        elements = []
        problem = None
        while net is not None and problem is None:
            connections = design.net_pins.get(net, [])
            if ("PIN", end) in connections:
                break
            # repair may have put buffers or inverters between two elements
            nexts = []
            frontier = [net]
            seen = set()
            while frontier:
                current = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in design.net_pins.get(current, []):
                    if inst == "PIN":
                        if pin == end and current != net:
                            nexts.append((None, "end", None))
                        continue
                    if inst not in design.components:
                        continue
                    master = design.components[inst]["master"]
                    if master.startswith("SDF") and pin == "SI":
                        nexts.append((inst, "flop", "QN"))
                    elif master.startswith(lockup_prefix) and pin == "D":
                        nexts.append((inst, "lockup", "Q"))
                    elif through and master == through and pin == f"scan_in[{chain}]":
                        nexts.append((inst, "tile", f"scan_out[{chain}]"))
                    elif master.startswith(("BUF", "INV", "HB")) and pin == "A":
                        following = design.net(inst, "Y")
                        if following:
                            frontier.append(following)
            if nexts == [(None, "end", None)]:
                break
            if len(nexts) != 1:
                problem = f"{len(nexts)} scan loads on net {net}"
                break
            inst, kind, out = nexts[0]
            if kind == "flop":
                flops += 1
                elements.append(("flop", inst, design.net(inst, "CLK")))
            elif kind == "lockup":
                elements.append(("lockup", inst, design.net(inst, "CLK")))
            else:
                tiles.append(inst)
            net = design.net(inst, out)
            if len(elements) > 200000:
                problem = "loop"
        if net is None and problem is None:
            problem = "chain ends on an unconnected pin"
        report.check(f"chain_{inputs}_{chain}", problem is None,
                     f"{start} to {end}: {flops} flops" + (f", {len(tiles)} tiles" if through else "")
                     + (f"; {problem}" if problem else ""))
        if problem is None and not through:
            lockup_problems = []
            for previous, current in zip(elements, elements[1:]):
                if previous[0] == "flop" and current[0] == "flop" and previous[2] != current[2]:
                    lockup_problems.append(f"no lockup between {previous[1]} and {current[1]}")
                if previous[0] == "flop" and current[0] == "lockup" and previous[2] != current[2]:
                    lockup_problems.append(f"{current[1]} is not clocked like {previous[1]}")
            if not elements or elements[-1][0] != "lockup":
                lockup_problems.append("no lockup latch before the output")
            elif elements[-1][2] in gated_nets:
                lockup_problems.append(f"the end latch {elements[-1][1]} is clocked behind a slot gate")
            report.check(f"lockups_{inputs}_{chain}", not lockup_problems,
                         "; ".join(lockup_problems[:3]) if lockup_problems else
                         f"{sum(1 for e in elements if e[0] == 'lockup')} lockup latches at clock changes and the end")
        lengths.append(flops)
        passed.append(tiles)
        latches += sum(1 for e in elements if e[0] == "lockup")
        spots = [design.pins[start]["at"]] + [(design.components[e[1]]["x"], design.components[e[1]]["y"])
                                              for e in elements] + [design.pins[end]["at"]]
        wire += sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(spots, spots[1:]) if a and b)
    return lengths, passed, latches, wire


def check_balance(report, name, lengths, balance):
    if not lengths:
        return
    mean = sum(lengths) / len(lengths)
    worst = max(abs(length - mean) for length in lengths)
    report.check(f"{name}_balance", mean > 0 and worst <= balance * mean,
                 f"lengths {min(lengths)} to {max(lengths)}, mean {mean:.1f}, worst {100 * worst / mean if mean else 0:.2f}% off, "
                 f"at most {100 * balance:.0f}%")


def check_outline(report, design, target):
    """The die against the outline that the specification gives the level."""
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    want_width, want_height = target["outline_um"]
    tolerance = target["outline_tolerance_um"]
    report.check("outline", abs(width - want_width) <= tolerance and abs(height - want_height) <= tolerance,
                 f"die {width:.3f} x {height:.3f} um, the specification's {want_width} x {want_height} um "
                 f"within {tolerance} um")


def check_common(report, design, settings, target):
    top = settings["signal_layers"].split("-")[1]
    report.check("signal_layers", layer_index(top) <= layer_index(target["signal_top"]),
                 f"the flow routes signals on {settings['signal_layers']}, top layer at most {target['signal_top']}")
    high = [n for n, p in design.pins.items() if p["use"] == "SIGNAL"
            and any(layer_index(layer) > layer_index(target["signal_top"]) for layer in p["layers"])]
    report.check("signal_pins_layers", not high, f"{len(high)} signal pins above {target['signal_top']}")
    supply = {n: p for n, p in design.pins.items() if p["use"] in ("POWER", "GROUND")}
    layers = {layer for p in supply.values() for layer in p["layers"]}
    report.check("supply_pins", bool(supply) and layers == {target["supply_pin_layer"]},
                 f"supply pins {sorted(supply)} on {sorted(layers)}, wanted {target['supply_pin_layer']}")
    if settings.get("supply_pin_layer"):
        report.check("supply_pin_setting", settings["supply_pin_layer"] == target["supply_pin_layer"],
                     f"the flow puts supply pins on {settings['supply_pin_layer']}")


def check_tile(report, design, lef, settings, target):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    report.check("aspect", abs(aspect - target["aspect"]) <= target["aspect_tolerance"] * target["aspect"],
                 f"{width:.2f} x {height:.2f} um is {aspect:.3f}:1, landscape at {target['aspect']}:1")
    report.check("aspect_setting", abs(float(settings["aspect"]) - target["aspect"]) < 1e-6,
                 f"the flow aims at {settings['aspect']}:1")
    used = utilization(design, lef)
    low, high = target["utilization"]
    report.check("utilization", low <= used <= high, f"{used:.1f}% of the core after placement, wanted {low} to {high}%")

    # Memory port on the north edge, bank by bank from west to east
    spans = []
    misplaced = []
    for bank in range(8):
        xs = []
        for port in MEMORY_PORTS:
            for bit in range(BANK_WIDTH[port] * bank, BANK_WIDTH[port] * (bank + 1)):
                pin = design.pins.get(f"{port}[{bit}]")
                if pin is None or pin["at"] is None or edge_of(design, pin["at"]) != "north":
                    misplaced.append(f"{port}[{bit}]")
                    continue
                xs.append(pin["at"][0])
        spans.append((min(xs), max(xs)) if xs else (0, 0))
    report.check("memory_pins_north", not misplaced,
                 f"{len(misplaced)} memory-port pins off the north edge" + (f", such as {misplaced[0]}" if misplaced else ""))
    ordered = all(spans[b][1] < spans[b + 1][0] for b in range(7))
    report.check("memory_pins_by_bank", ordered,
                 "banks 0 to 7 from west to east: " + ", ".join(f"{a:.1f}-{b:.1f}" for a, b in spans))

    others = [n for n, p in design.pins.items() if p["use"] == "SIGNAL" and not n.startswith("mem_")]
    off_south = [n for n in others if design.pins[n]["at"] is None or edge_of(design, design.pins[n]["at"]) != "south"]
    report.check("spine_pins_south", not off_south,
                 f"{len(others) - len(off_south)} of {len(others)} dispatch, completion, scan, test and clock pins on the south edge"
                 + (f"; {off_south[0]} is not" if off_south else ""))
    clock = design.pins.get("clk", {}).get("at")
    centre = (x0 + x1) / 2
    report.check("clock_pin_centre", clock is not None and abs(clock[0] - centre) <= target["clock_from_centre_um"],
                 f"clk at x = {clock[0]:.2f} um, centre {centre:.2f} um" if clock else "clk is not placed")

    # Root clock gate at the clock pin
    clock_net = design.pins.get("clk", {}).get("net")
    gates = [n for n, c in design.components.items() if c["master"].startswith("ICG")]
    roots = [n for n in gates if design.net(n, "CLK") == clock_net]
    if len(roots) == 1:
        gate = design.components[roots[0]]
        distance = abs(gate["x"] - centre)
        report.check("root_gate", gate["status"] in ("FIXED", "FIRM") and distance <= target["gate_from_centre_um"]
                     and gate["y"] - y0 < 5,
                     f"{roots[0]} {gate['status']} at ({gate['x']:.2f}, {gate['y']:.2f}), {distance:.2f} um from the centre")
    else:
        report.check("root_gate", False, f"{len(roots)} clock gates on the clk port's net, wanted one")

    # Slot clock gates, each by the registers that it clocks
    slots = [n for n in gates if n not in roots]
    slot_nets = set()
    spreads = []
    astray = []
    margin = target["slot_gate_margin_um"]
    for name in slots:
        net = design.net(name, "GCLK")
        slot_nets.add(net)
        members = [design.components[i] for i, pin in design.net_pins.get(net, [])
                   if pin == "CLK" and i in design.components and design.components[i]["master"].startswith("SDF")]
        if not members:
            astray.append(f"{name} clocks no scan flop")
            continue
        xs = [m["x"] for m in members]
        ys = [m["y"] for m in members]
        spreads.append((max(xs) - min(xs) + max(ys) - min(ys), name))
        gate = design.components[name]
        if not (min(xs) - margin <= gate["x"] <= max(xs) + margin and min(ys) - margin <= gate["y"] <= max(ys) + margin):
            astray.append(f"{name} lies outside its registers' box")
    report.check("slot_gates", len(slots) == target["slot_gates"] and not astray,
                 f"{len(slots)} slot clock gates, {target['slot_gates']} wanted, {len(slots) - len(astray)} by their registers"
                 + (f"; {astray[0]}" if astray else ""))
    spreads.sort()
    if spreads:
        middle = spreads[len(spreads) // 2][0]
        report.check("slot_spread", spreads[-1][0] <= target["slot_spread_um"],
                     f"slot register groups span {middle:.1f} um (median) to {spreads[-1][0]:.1f} um "
                     f"({spreads[-1][1]}) in width plus height, at most {target['slot_spread_um']:.0f} um")
    else:
        report.check("slot_spread", False, "no slot register groups")

    # Memory-port registers in their band along the north edge, bank by bank under the pins
    bands = {name: boxes for name, boxes in design.regions.items() if name.startswith(target["band_region"])}
    members = [n for n, c in design.components.items() if c["region"] in bands]
    outside = []
    for name in members:
        bx0, by0, bx1, by1 = bands[design.components[name]["region"]][0]
        x, y = design.components[name]["x"], design.components[name]["y"]
        if not (bx0 - 0.01 <= x <= bx1 and by0 - 0.01 <= y <= by1):
            outside.append(name)
    tops = [boxes[0][3] for boxes in bands.values()]
    lows = [boxes[0][1] for boxes in bands.values()]
    report.check("port_band", len(bands) == 8 and members and not outside and min(tops) >= design.core()[3] - 0.01,
                 f"{len(members) - len(outside)} of {len(members)} port registers and gates in {len(bands)} bank "
                 f"bands from {min(lows, default=0):.2f} to {max(tops, default=0):.2f} um")

    lengths, _, latches, wire = trace_chains(report, design, target["chains"], settings["scan_inputs"],
                                             settings["scan_outputs"], gated_nets=slot_nets)
    report.check("chain_count", int(settings["scan_chains"]) == target["chains"] and len(lengths) == target["chains"],
                 f"{settings['scan_chains']} chains in the flow, {target['chains']} wanted")
    report.check("lockup_count", latches <= target["lockups_max"],
                 f"{latches} lockup latches in all, at most {target['lockups_max']}")
    report.check("scan_wire", wire / 1000 <= target["scan_wire_mm"],
                 f"{wire / 1000:.1f} mm of scan wire from element to element, at most {target['scan_wire_mm']:.0f} mm")
    scan_flops = sum(1 for c in design.components.values() if c["master"].startswith("SDF"))
    report.check("chains_cover_flops", sum(lengths) == scan_flops, f"{sum(lengths)} of {scan_flops} scan flops in chains")
    check_balance(report, "chains", lengths, target["balance"])


def check_top(report, design, lef, settings, target):
    tiles = {n: c for n, c in design.components.items() if c["master"] == "sgdma_tile"}
    srams = {n: c for n, c in design.components.items() if c["master"].startswith("fakeram")}
    report.check("tile_count", len(tiles) == 8, f"{len(tiles)} tiles")

    # Which tile each instance is, from the bits of mem_rd_valid that it drives
    index = {}
    for name in tiles:
        ports = ports_behind_buffers(design, design.net(name, "mem_rd_valid[0]"))
        if ports and bus(ports[0])[1] is not None:
            index[bus(ports[0])[1] // 8] = name
    report.check("tile_index", sorted(index) == list(range(8)), f"tiles found by their memory ports: {sorted(index)}")
    if sorted(index) != list(range(8)):
        return

    x0, y0, x1, y1 = design.die
    north = [index[t] for t in range(4)]
    south = [index[t] for t in range(4, 8)]
    boxes = {n: cell_box(design, lef, n) for n in list(tiles) + list(srams)}
    row_ok = (all(tiles[n]["orient"] == "N" for n in north) and all(tiles[n]["orient"] == "FS" for n in south)
              and all(boxes[a][0] < boxes[b][0] for a, b in zip(north, north[1:]))
              and all(boxes[a][0] < boxes[b][0] for a, b in zip(south, south[1:]))
              and min(boxes[n][1] for n in north) > max(boxes[n][3] for n in south))
    report.check("tile_rows", row_ok,
                 "tiles 0-3 north in R0 and 4-7 south in MX, west to east: "
                 + ", ".join(f"{t}:{ORIENTS.get(tiles[index[t]]['orient'])}@{boxes[index[t]][0]:.1f}" for t in range(8)))
    channels = [boxes[b][0] - boxes[a][2] for row in (north, south) for a, b in zip(row, row[1:])]
    report.check("tile_channels", all(0 <= c <= target["channel_um"] for c in channels),
                 f"channels {', '.join(f'{c:.2f}' for c in channels)} um, at most {target['channel_um']}")

    # SRAMs in the spine: descriptor SRAMs west with pins to the east, the log SRAM east facing west
    spine_low = max(boxes[n][3] for n in south)
    spine_high = min(boxes[n][1] for n in north)
    descriptor = sorted((n for n, c in srams.items() if c["master"] == "fakeram_256x128"), key=lambda n: boxes[n][0])
    log = [n for n, c in srams.items() if c["master"] == "fakeram_256x64"]
    in_spine = all(spine_low <= boxes[n][1] and boxes[n][3] <= spine_high for n in srams)
    report.check("srams_in_spine", len(descriptor) == 2 and len(log) == 1 and in_spine,
                 f"{len(descriptor)} descriptor and {len(log)} log SRAMs between y = {spine_low:.1f} and {spine_high:.1f}")
    if len(descriptor) == 2 and len(log) == 1:
        west_end = all(boxes[n][0] < x0 + (x1 - x0) / 4 for n in descriptor)
        report.check("descriptor_srams", west_end and all(srams[n]["orient"] == "FN" for n in descriptor),
                     "descriptor SRAMs " + ", ".join(f"{n} {ORIENTS.get(srams[n]['orient'])} at x = {boxes[n][0]:.1f}"
                                                     for n in descriptor) + ", wanted MY at the west end")
        east = boxes[log[0]][0] > x0 + (x1 - x0) / 2
        report.check("log_sram", east and srams[log[0]]["orient"] == "N",
                     f"{log[0]} {ORIENTS.get(srams[log[0]]['orient'])} at x = {boxes[log[0]][0]:.1f}, wanted R0 in the east half")

    # Keep-outs: no standard cell on a macro or in a tile channel
    halo = float(settings.get("macro_halo", 0))
    keep_outs = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    for row in (north, south):
        for a, b in zip(row, row[1:]):
            keep_outs.append((boxes[a][2], boxes[a][1], boxes[b][0], boxes[a][3]))
    intruders = []
    for name, component in standard_cells(design, lef):
        cx0, cy0, cx1, cy1 = cell_box(design, lef, name)
        for kx0, ky0, kx1, ky1 in keep_outs:
            if cx0 < kx1 - 1e-3 and cx1 > kx0 + 1e-3 and cy0 < ky1 - 1e-3 and cy1 > ky0 + 1e-3:
                intruders.append(name)
                break
    report.check("keep_outs", not intruders,
                 f"{len(intruders)} cells on macros, their halos of {halo} um or tile channels"
                 + (f", such as {intruders[0]}" if intruders else ""))

    # Strips of rows between each tile row and the die edge
    north_strip = any(r[1] >= max(boxes[n][3] for n in north) for r in design.rows)
    south_strip = any(r[1] + 0.27 <= min(boxes[n][1] for n in south) for r in design.rows)
    report.check("edge_strips", north_strip and south_strip, "rows between each tile row and its die edge")
    north_edge = max(boxes[n][3] for n in north)
    south_edge = min(boxes[n][1] for n in south)
    feeds = outside = 0
    for name, pin in design.pins.items():
        if not name.startswith("mem_"):
            continue
        for inst, _ in design.net_pins.get(pin["net"], []):
            if inst == "PIN" or inst not in design.components or design.components[inst]["master"] == "sgdma_tile":
                continue
            feeds += 1
            _, y0_cell, _, y1_cell = cell_box(design, lef, inst)
            if not (y0_cell >= north_edge - 1e-3 or y1_cell <= south_edge + 1e-3):
                outside += 1
    report.check("strip_buffers", feeds > 0 and outside == 0,
                 f"{feeds - outside} of {feeds} memory-port buffers in the strips by the die edges")

    # Memory pins on the tiles' outer edges, each above or below its tile pin
    misaligned = []
    for port in MEMORY_PORTS:
        width = BANK_WIDTH[port] * 8
        for bit in range(width * 8):
            tile, local = divmod(bit, width)
            pin = design.pins.get(f"{port}[{bit}]")
            wanted = "north" if tile < 4 else "south"
            if pin is None or pin["at"] is None or edge_of(design, pin["at"]) != wanted:
                misaligned.append(f"{port}[{bit}] off the {wanted} edge")
                continue
            tile_x, _ = pin_position(design, lef, index[tile], f"{port}[{local}]")
            if abs(tile_x - pin["at"][0]) > 0.05:
                misaligned.append(f"{port}[{bit}] at x = {pin['at'][0]:.3f}, its tile pin at {tile_x:.3f}")
    report.check("memory_pins_aligned", not misaligned,
                 f"{len(misaligned)} memory-port pins off their edge or their tile pin" + (f", such as {misaligned[0]}" if misaligned else ""))
    # Clock pin on the north edge in the channel between tiles 1 and 2
    clock = design.pins.get("clk", {}).get("at")
    channel = (boxes[index[1]][2], boxes[index[2]][0])
    report.check("clock_pin_channel",
                 clock is not None and edge_of(design, clock) == "north" and channel[0] < clock[0] < channel[1],
                 f"clk at {clock[0]:.2f}, {clock[1]:.2f} um, channel between tiles 1 and 2 from x = {channel[0]:.2f} to {channel[1]:.2f}"
                 if clock else "clk is not placed")

    wrong = []
    for name, pin in design.pins.items():
        if pin["use"] != "SIGNAL" or name.startswith("mem_") or name == "clk":
            continue
        side = "west" if name.startswith(target["west"]) else "east" if name.startswith(target["east"]) else None
        if side is None or pin["at"] is None or edge_of(design, pin["at"]) != side:
            wrong.append(name)
    report.check("link_pins_sides", not wrong,
                 "descriptor link, reset, TAP and scan pins west, semaphore link and APB east"
                 + (f"; {len(wrong)} are not, such as {wrong[0]}" if wrong else ""))

    supply_layers = set().union(*(design.special_layers.get(n, set()) for n in ("VDD", "VSS")))
    upper = {layer for layer in supply_layers if layer_index(layer) >= layer_index("M7")}
    report.check("supply_mesh", upper == target["supply_layers"],
                 f"supply wires above M6 on {sorted(upper)}, wanted {sorted(target['supply_layers'])}")

    lengths, _, latches, _ = trace_chains(report, design, target["chains"], settings["scan_inputs"],
                                          settings["scan_outputs"])
    report.check("chain_count", int(settings["scan_chains"]) == target["chains"] and len(lengths) == target["chains"],
                 f"{settings['scan_chains']} chains in the flow, {target['chains']} wanted")
    report.check("lockup_count", latches <= target["lockups_max"],
                 f"{latches} lockup latches in all, at most {target['lockups_max']}")
    scan_flops = sum(1 for c in design.components.values() if c["master"].startswith("SDF"))
    report.check("chains_cover_flops", sum(lengths) == scan_flops, f"{sum(lengths)} of {scan_flops} scan flops in chains")
    check_balance(report, "chains", lengths, target["balance"])

    order = [index[t] for t in target["tile_order"]]
    _, passed, _, _ = trace_chains(report, design, target["tile_chains"], "scan_tile_in", "scan_tile_out",
                                   through="sgdma_tile")
    report.check("tile_chain_order", all(p == order for p in passed),
                 "tile chains through tiles " + ", ".join(map(str, target["tile_order"])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("block", choices=sorted(TARGETS))
    parser.add_argument("folder", type=Path, help="the level's build folder, with placed.def")
    parser.add_argument("--def", dest="def_file", type=Path, help="another DEF to check")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as abstracts")
    args = parser.parse_args()

    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
    lefs = sorted(platform.glob("lef/asap7sc7p5t_28_*_1x_220121a.lef")) + [platform / "lef/fakeram_256x128.lef",
                                                                           platform / "lef/fakeram_256x64.lef"]
    if args.block == "sgdma_top":
        lefs.append(Path("build/sgdma_tile/abstract/sgdma_tile.lef"))
    lefs += args.lef
    def_file = args.def_file or args.folder / "placed.def"
    settings_file = args.folder / "reports/place/settings.json"
    for path in [def_file, settings_file, *lefs]:
        if not Path(path).exists():
            sys.exit(f"check_floorplan: {path} is missing")

    lef = Lef(lefs)
    design = Def(def_file)
    settings = json.loads(settings_file.read_text())
    target = TARGETS[args.block]
    report = Report()
    check_common(report, design, settings, target)
    check_outline(report, design, target)
    check_cells(report, design, lef, target)
    if args.block == "sgdma_tile":
        check_tile(report, design, lef, settings, target)
    else:
        check_top(report, design, lef, settings, target)

    text = "\n".join(report.lines) + f"\n{len(report.lines) - report.failed} passed, {report.failed} failed\n"
    print(text, end="")
    out = args.folder / "reports/check_floorplan.txt"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
