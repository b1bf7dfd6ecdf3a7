#!/usr/bin/env python3
"""Cells of a hierarchical netlist by unit and by kind."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
KINDS = ["storage", "hold", "slot_select", "word_pick", "read_select",
         "control_flops", "control_hold", "control_logic"]

UNITS = [
    ("sgdma_tile_intake", "intake"),
    ("sgdma_tile_decode", "decode"),
    ("sgdma_tile_agu", "address generator"),
    ("sgdma_tile_former", "burst former"),
    ("sgdma_tile_issue", "issue"),
    ("sgdma_tile_readpipe", "read pipeline"),
    ("sgdma_tile_crossbar", "crossbar"),
    ("sgdma_tile_queue", "reorder queues"),
    ("sgdma_tile_credits", "credits"),
    ("sgdma_tile_retire", "retirement"),
    ("sgdma_tile_back", "back glue"),
    ("sgdma_tile_front", "front glue"),
    ("sgdma_clock_gate", "root clock gate"),
    ("sgdma_tile", "tile glue"),
]


class Module:
    def __init__(self, name):
        self.name = name
        self.cells = {}        # instance -> (master, {pin: net})
        self.children = []     # instances of other modules
        self.outputs = set()


def parse(path):
    modules = {}
    module = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.startswith("module "):
                module = Module(text.split()[1].split("(")[0])
                modules[module.name] = module
                statement = [] if text.endswith(";") else ["header"]
                continue
            if text.startswith("endmodule"):
                module = None
                continue
            if module is None:
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            head = body.split()[0]
            if head == "header":
                continue
            if head in ("input", "inout", "wire", "reg", "assign"):
                if head == "assign":
                    raise SystemExit(f"{module.name}: assign statements are not handled: {body[:80]}")
                continue
            if head == "output":
                for name in re.sub(r"\[[^\]]*\]", "", body[len("output"):]).strip(" ;").split(","):
                    module.outputs.add(name.strip())
                continue
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;$", body)
            if not match:
                raise SystemExit(f"{module.name}: unparsed statement: {body[:120]}")
            master, instance, pins = match.groups()
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins):
                connections[pin] = net.strip()
            if "_ASAP7_" in master:
                module.cells[instance] = (master, connections)
            else:
                module.children.append((master, instance))
    return modules


def bit_nets(net):
    """The net names of one pin connection, bus concatenations split."""
    net = net.strip()
    if net.startswith("{"):
        return [part.strip() for part in net.strip("{}").split(",")]
    return [net]


def classify(module, storage_pattern):
    drivers = {}
    loads = collections.defaultdict(list)
    for instance, (master, pins) in module.cells.items():
        for pin, net in pins.items():
            for bit in bit_nets(net):
                if not bit or bit.startswith(("1'", "0'")):
                    continue
                if pin in OUTPUT_PINS:
                    drivers[bit] = instance
                else:
                    loads[bit].append((instance, pin))

    def outputs_of(instance):
        return [bit for pin, net in module.cells[instance][1].items() if pin in OUTPUT_PINS
                for bit in bit_nets(net)]

    def inputs_of(instance):
        return [bit for pin, net in module.cells[instance][1].items() if pin not in OUTPUT_PINS
                for bit in bit_nets(net)]

    def is_register(instance):
        return REGISTER.match(module.cells[instance][0]) is not None

    def exclusive_cone(flop):
        d_nets = bit_nets(module.cells[flop][1].get("D", ""))
        cone = set()
        frontier = [drivers[n] for n in d_nets if n in drivers]
        changed = True
        candidates = set()
        while frontier:
            cell = frontier.pop()
            if cell in candidates or is_register(cell):
                continue
            candidates.add(cell)
            frontier.extend(drivers[n] for n in inputs_of(cell) if n in drivers)
        while changed:
            changed = False
            for cell in candidates - cone:
                ok = True
                for net in outputs_of(cell):
                    if net in module.outputs:
                        ok = False
                        break
                    for load, pin in loads.get(net, []):
                        if load == flop and pin == "D":
                            continue
                        if load not in cone:
                            ok = False
                            break
                    if not ok:
                        break
                if ok:
                    cone.add(cell)
                    changed = True
        return cone

    kind = {}
    flops = [name for name in module.cells if is_register(name)]
    storage = [name for name in flops if storage_pattern and re.search(storage_pattern, name)]
    storage_set = set(storage)

    def feedback(flop, cone):
        own = set(outputs_of(flop))
        held = set()
        for cell in cone:
            master = module.cells[cell][0]
            if master.startswith("INV") and own & set(inputs_of(cell)):
                own |= set(outputs_of(cell))
        for cell in cone:
            if own & set(inputs_of(cell)):
                held.add(cell)
        return held

    for flop in flops:
        in_storage = flop in storage_set
        kind[flop] = "storage" if in_storage else "control_flops"
    for flop in flops:
        cone = exclusive_cone(flop)
        held = feedback(flop, cone)
        for cell in cone:
            if cell in kind:
                continue
            if flop in storage_set:
                kind[cell] = "hold" if cell in held else "slot_select"
            elif cell in held:
                kind[cell] = "control_hold"

    # read select: everything downstream of storage up to the next register
    frontier = [net for flop in storage for net in outputs_of(flop)]
    seen = set()
    while frontier:
        net = frontier.pop()
        for load, _pin in loads.get(net, []):
            if load in kind or load in seen:
                continue
            seen.add(load)
            kind[load] = "read_select"
            frontier.extend(outputs_of(load))

    # word pick: shared logic upstream of the storage inputs
    frontier = [net for flop in storage for net in bit_nets(module.cells[flop][1].get("D", ""))]
    for cell, value in list(kind.items()):
        if value == "slot_select":
            frontier.extend(inputs_of(cell))
    seen = set()
    while frontier:
        net = frontier.pop()
        cell = drivers.get(net)
        if cell is None or cell in seen or is_register(cell):
            continue
        seen.add(cell)
        if cell not in kind:
            kind[cell] = "word_pick"
            frontier.extend(inputs_of(cell))
        elif kind[cell] in ("slot_select", "hold"):
            frontier.extend(inputs_of(cell))

    for cell in module.cells:
        kind.setdefault(cell, "control_logic")
    return kind


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty-area", help="file of 'master area' lines for cell area")
    parser.add_argument("--storage", default=r"entries\[|stored\[",
                        help="regular expression for the storage registers of the queues")
    parser.add_argument("--top", default="sgdma_tile")
    args = parser.parse_args()

    modules = parse(args.netlist)
    if args.top not in modules:
        raise SystemExit(f"no module {args.top} in {args.netlist}")

    # instances of each module under the top, each under the unit of its own module, and a
    # clock gate under the unit that holds it
    labels = dict(UNITS)
    placed = collections.Counter()

    def base_of(name):
        return re.sub(r"__[0-9a-f]{8}$", "", name)

    def walk(name, parent_label):
        base = base_of(name)
        if base not in labels:
            raise SystemExit(f"module {name} belongs to no unit")
        label = labels[base]
        if base == "sgdma_clock_gate" and parent_label not in (None, labels["sgdma_tile"]):
            label = parent_label
        placed[(name, label)] += 1
        for master, _ in modules[name].children:
            if master not in modules:
                raise SystemExit(f"{name}: no module {master}")
            walk(master, label)
    walk(args.top, None)

    table = collections.OrderedDict()
    for unit_module, label in UNITS:
        table[label] = collections.Counter()
    kinds_of = {}
    for (name, label), times in placed.items():
        if name not in kinds_of:
            pattern = args.storage if base_of(name) == "sgdma_tile_queue" else None
            kinds_of[name] = collections.Counter(classify(modules[name], pattern).values())
        for value, cells in kinds_of[name].items():
            table[label][value] += cells * times

    header = ["unit"] + KINDS + ["total"]
    print("\t".join(header))
    totals = collections.Counter()
    for label, counts in table.items():
        row = [label] + [str(counts[k]) for k in KINDS] + [str(sum(counts.values()))]
        totals.update(counts)
        print("\t".join(row))
    print("\t".join(["total"] + [str(totals[k]) for k in KINDS] + [str(sum(totals.values()))]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
