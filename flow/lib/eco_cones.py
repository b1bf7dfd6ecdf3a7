#!/usr/bin/env python3
"""Logic cones of a patched RTL's new registers, as Tcl lists for a functional ECO stage."""

import argparse
import re
import sys
from pathlib import Path

# Kit cells that store or gate, and so end a cone
SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDF|ICG)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK", "rd_out"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;")


def clean(name):
    """A netlist name without its escape."""
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def base(name):
    """A register's RTL name, without the suffix that synthesis gives its cell."""
    return name.split("$", 1)[0]


def read_netlist(path, top):
    instances = {}
    inputs = set()
    current = None
    in_top = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("module "):
            in_top = line.split()[1].split("(")[0] == top
            continue
        if not in_top:
            continue
        if line.startswith("endmodule"):
            break
        port = PORT.match(line)
        if port and current is None:
            direction, msb, lsb, name = port.groups()
            if direction == "input":
                name = clean(name)
                if msb is None:
                    inputs.add(name)
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        inputs.add(f"{name}[{bit}]")
            continue
        start = INSTANCE.match(line)
        if start and current is None:
            current = {"master": start.group(1), "pins": {}}
            instances[clean(start.group(2))] = current
            continue
        if current is not None:
            connection = CONNECTION.match(line)
            if connection:
                net = connection.group(2).strip()
                if net:
                    current["pins"][connection.group(1)] = clean(net)
            elif line.strip() == ");":
                current = None
    if not instances:
        sys.exit(f"no instances of module {top} in {path}")
    return instances, inputs


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--register", action="append", required=True,
                        help="regular expression of new registers' RTL names")
    parser.add_argument("--output-pin", action="append", default=[],
                        help="MASTER:PIN, an output of a memory or block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances, inputs = read_netlist(args.netlist, args.top)
    outputs = {tuple(item.split(":", 1)) for item in args.output_pin}

    drivers = {}
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            if pin in OUTPUT_PINS or (instance["master"], pin) in outputs:
                if net in drivers:
                    sys.exit(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    patterns = [re.compile(pattern) for pattern in args.register]
    targets = sorted(name for name, instance in instances.items()
                     if SEQUENTIAL.match(instance["master"]) and any(p.fullmatch(base(name)) for p in patterns))
    if not targets:
        sys.exit("no register matches " + " ".join(args.register))

    # Each module's new registers get cones of their own, so that logic that synthesis
    # shares between modules is built once in each, by the module's registers. Nets are
    # named with the module's index.
    def scope(name):
        return name.rsplit(".", 1)[0] + "." if "." in name else ""

    groups = sorted({scope(name) for name in targets})
    group_of = {name: groups.index(scope(name)) for name in targets}

    def local(net, group):
        return f"{net}#{group}"

    gates = []
    leaves = []
    reads = {}
    for group, module in enumerate(groups):
        members = [name for name in targets if group_of[name] == group]
        seen = set()
        pending = [(instances[name]["pins"]["D"], name) for name in members]
        while pending:
            net, start = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in inputs:
                leaves.append((local(net, group), "port", net, "", "", group))
                continue
            if net not in drivers:
                sys.exit(f"net {net} has no driver")
            name, pin = drivers[net]
            instance = instances[name]
            if SEQUENTIAL.match(instance["master"]) or not re.search(r"_ASAP7_", instance["master"]):
                kind = "new" if name in targets else "cell"
                leaves.append((local(net, group), kind, name, pin, instance["master"], group))
                continue
            pins = {pin: local(other, group) for pin, other in instance["pins"].items()}
            gates.append((f"{name}#{group}", instance["master"], pins))
            for input_pin, input_net in instance["pins"].items():
                if input_pin not in OUTPUT_PINS:
                    pending.append((input_net, start))

    # the existing registers that each new register's own cone reads
    for name in targets:
        found = set()
        stack = [instances[name]["pins"]["D"]]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited or net in inputs:
                continue
            visited.add(net)
            driver, _ = drivers[net]
            instance = instances[driver]
            if SEQUENTIAL.match(instance["master"]) or not re.search(r"_ASAP7_", instance["master"]):
                if driver not in targets:
                    found.add(driver)
                continue
            for input_pin, input_net in instance["pins"].items():
                if input_pin not in OUTPUT_PINS:
                    stack.append(input_net)
        reads[name] = sorted(found)

    # existing registers on each new register's clock, as the places its clock can come from
    by_clock = {}
    for name, instance in instances.items():
        if re.match(r"^(DFF|SDF)", instance["master"]) and name not in targets and "CLK" in instance["pins"]:
            by_clock.setdefault(instance["pins"]["CLK"], []).append(name)

    with open(args.out, "w") as out:
        out.write(f"# Written by flow/lib/eco_cones.py from {args.netlist}\n")
        out.write("set eco_cone_registers {\n")
        for name in targets:
            instance = instances[name]
            group = group_of[name]
            clock = instance["pins"].get("CLK")
            siblings = by_clock.get(clock, [])
            near = [sibling for sibling in siblings if sibling.startswith(scope(name))][:64] or siblings
            if not near:
                sys.exit(f"{name}: no other register on its clock {clock}")
            pins = " ".join(f"{pin} {tcl_word(local(net, group))}" for pin, net in sorted(instance["pins"].items())
                            if pin != "CLK")
            read = " ".join(tcl_word(leaf) for leaf in reads[name])
            out.write(f"    {{{tcl_word(name)} {instance['master']} {{{pins}}} "
                      f"{{{' '.join(tcl_word(s) for s in near)}}} {{{read}}} {group}}}\n")
        out.write("}\n")
        out.write("set eco_cone_gates {\n")
        for name, master, pins in sorted(gates):
            text = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"    {{{tcl_word(name)} {master} {{{text}}}}}\n")
        out.write("}\n")
        out.write("set eco_cone_leaves {\n")
        for net, kind, name, pin, master, group in sorted(leaves):
            out.write(f"    {{{tcl_word(net)} {kind} {tcl_word(name)} {tcl_word(pin)} {tcl_word(master)} {group}}}\n")
        out.write("}\n")
    gates = {name for name, _, _ in gates}
    leaves = {net for net, *_ in leaves}
    print(f"{len(targets)} registers, {len(gates)} gates, {len(leaves)} leaves")


if __name__ == "__main__":
    main()
