#!/usr/bin/env python3
"""Join the top's and the tiles' parasitics of every net that crosses a tile pin."""
import argparse
import re
import sys
from pathlib import Path

HEADER_KEYS = ("*SPEF", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


class SpefError(Exception):
    pass


def read_sections(path):
    """Header lines, the name map, and the D_NET sections of a SPEF, as raw lines."""
    header = {}
    names = {}
    nets = []
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            line = line.rstrip("\n")
            if current is not None:
                current.append(line)
                if line.startswith("*END"):
                    nets.append(current)
                    current = None
                continue
            if line.startswith("*D_NET "):
                current = [line]
                continue
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*PORTS") or line.startswith("*POWER_NETS") or line.startswith("*GROUND_NETS"):
                section = "ports"
                continue
            if section == "names":
                fields = line.split(maxsplit=1)
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                    continue
                if line.strip():
                    section = None
            key = line.split(" ", 1)[0]
            if section is None and not nets and line.strip():
                header.setdefault("lines", []).append(line)
            if key in HEADER_KEYS:
                header[key] = line
    if current is not None:
        raise SpefError(f"{path}: the last D_NET has no *END")
    return header, names, nets


def resolve(token, names):
    """A SPEF name with its name-map index replaced by the name."""
    if token.startswith("*"):
        index, sep, rest = token.partition(":")
        if index not in names:
            raise SpefError(f"name-map index {index} is not defined")
        return names[index] + sep + rest
    return token


def parse_net(lines, names):
    """A D_NET as its name, connections, ground caps by node and resistors."""
    fields = lines[0].split()
    if len(fields) != 3:
        raise SpefError(f"unparsed D_NET line: {lines[0]}")
    net = resolve(fields[1], names)
    connections = []
    caps = {}
    coupling = []
    resistors = []
    part = None
    for line in lines[1:]:
        if line.startswith("*CONN"):
            part = "conn"
        elif line.startswith("*CAP"):
            part = "cap"
        elif line.startswith("*RES"):
            part = "res"
        elif line.startswith("*END"):
            break
        elif not line.strip():
            continue
        elif part == "conn":
            words = line.split()
            if words[0] not in ("*P", "*I") or len(words) < 3:
                raise SpefError(f"{net}: unparsed connection: {line}")
            connections.append((words[0], resolve(words[1], names), words[2], words[3:]))
        elif part == "cap":
            words = line.split()
            if len(words) == 3:
                node = resolve(words[1], names)
                caps[node] = caps.get(node, 0.0) + float(words[2])
            elif len(words) == 4:
                coupling.append((resolve(words[1], names), resolve(words[2], names), float(words[3])))
            else:
                raise SpefError(f"{net}: unparsed cap: {line}")
        elif part == "res":
            words = line.split()
            if len(words) != 4:
                raise SpefError(f"{net}: unparsed resistor: {line}")
            resistors.append((resolve(words[1], names), resolve(words[2], names), float(words[3])))
        else:
            raise SpefError(f"{net}: unparsed line: {line}")

    # A coupling cap goes to ground on its own node, as the reduced read takes it anyway
    nodes = {name for _, name, _, _ in connections} | set(caps)
    nodes.update(node for first, second, _ in resistors for node in (first, second))
    for first, second, value in coupling:
        if first in nodes or first.startswith(net + ":"):
            node = first
        elif second in nodes or second.startswith(net + ":"):
            node = second
        else:
            raise SpefError(f"{net}: a coupling cap between {first} and {second} touches no node of the net")
        caps[node] = caps.get(node, 0.0) + value
    return net, connections, caps, resistors


def join(top_path, tile_path, instances, joined_path, tile_copy_path):
    top_header, top_names, top_nets = read_sections(top_path)
    tile_header, tile_names, tile_nets = read_sections(tile_path)
    for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT"):
        if top_header.get(key) != tile_header.get(key):
            raise SpefError(f"the SPEFs differ in {key}: {top_header.get(key)} and {tile_header.get(key)}")
    if top_header.get("*DIVIDER") != "*DIVIDER /" or top_header.get("*DELIMITER") != "*DELIMITER :":
        raise SpefError("the join expects the divider / and the delimiter :")

    # The tile's port nets, by port
    port_nets = {}
    port_net_lines = set()
    for number, lines in enumerate(tile_nets):
        if not any(line.startswith("*P ") for line in lines):
            continue
        net, connections, caps, resistors = parse_net(lines, tile_names)
        ports = [name for kind, name, _, _ in connections if kind == "*P"]
        if len(ports) != 1:
            raise SpefError(f"tile net {net} has {len(ports)} ports")
        port_nets[ports[0]] = (net, connections, caps, resistors)
        port_net_lines.add(number)

    instance_pattern = re.compile(r"^(%s):(.+)$" % "|".join(re.escape(name) for name in instances))
    joined = []
    joined_ports = {instance: set() for instance in instances}
    for lines in top_nets:
        if not any(instance_pattern.match(resolve(line.split()[1], top_names))
                   for line in lines if line.startswith("*I ")):
            continue
        net, connections, caps, resistors = parse_net(lines, top_names)
        kept = []
        junctions = {}
        for kind, name, direction, rest in connections:
            match = instance_pattern.match(name) if kind == "*I" else None
            if not match:
                kept.append((kind, name, direction, rest))
                continue
            instance, port = match.groups()
            if port not in port_nets:
                raise SpefError(f"{net} reaches {name}, which has no net in the tile's SPEF")
            if port in joined_ports[instance]:
                raise SpefError(f"{name} is reached twice")
            joined_ports[instance].add(port)
            junctions[name] = f"{net}:{900000 + len(junctions)}"
            tile_net, tile_connections, tile_caps, tile_resistors = port_nets[port]

            # The tile's internal nodes are renamed into the top net, each joined pin in a
            # range of its own, and its instance pins take the instance's path
            base = 1000000 * len(junctions)

            def inside(node):
                if node == port:
                    return junctions[name]
                own, _, index = node.rpartition(":")
                if own == tile_net and index.isdigit():
                    return f"{net}:{base + int(index)}"
                return f"{instance}/{node}"

            for tile_kind, tile_name, tile_direction, tile_rest in tile_connections:
                if tile_kind == "*I":
                    kept.append(("*I", inside(tile_name), tile_direction, tile_rest))
            for node, value in tile_caps.items():
                node = inside(node)
                caps[node] = caps.get(node, 0.0) + value
            resistors.extend((inside(first), inside(second), value) for first, second, value in tile_resistors)
        merged = {}
        for node, value in caps.items():
            node = junctions.get(node, node)
            merged[node] = merged.get(node, 0.0) + value
        caps = merged
        resistors = [(junctions.get(first, first), junctions.get(second, second), value)
                     for first, second, value in resistors]
        joined.append((net, kept, caps, resistors))

    # Every tile must be joined on the same ports, since one copy of the tile's SPEF serves all
    reference = joined_ports[instances[0]]
    for instance in instances[1:]:
        if joined_ports[instance] != reference:
            differing = sorted(joined_ports[instance] ^ reference)[:5]
            raise SpefError(f"{instance} crosses other pins than {instances[0]}: {differing}")
    if not reference:
        raise SpefError("no net of the top reaches a tile pin")

    with open(joined_path, "w") as out:
        out.write("\n".join(top_header["lines"]) + "\n\n")
        for net, connections, caps, resistors in joined:
            out.write(f"*D_NET {net} {sum(caps.values()):.6g}\n*CONN\n")
            for kind, name, direction, rest in connections:
                out.write(" ".join([kind, name, direction, *rest]) + "\n")
            out.write("*CAP\n")
            for number, (node, value) in enumerate(caps.items(), 1):
                out.write(f"{number} {node} {value:.6g}\n")
            out.write("*RES\n")
            for number, (first, second, value) in enumerate(resistors, 1):
                out.write(f"{number} {first} {second} {value:.6g}\n")
            out.write("*END\n\n")

    # The tile's SPEF without the port nets that were joined
    dropped = {number for number in port_net_lines
               if [name for kind, name, _, _ in parse_net(tile_nets[number], tile_names)[1] if kind == "*P"][0]
               in reference}
    with open(tile_path) as source, open(tile_copy_path, "w") as copy:
        number = -1
        skipping = False
        for line in source:
            if line.startswith("*D_NET "):
                number += 1
                skipping = number in dropped
            if not skipping:
                copy.write(line)
            elif line.startswith("*END"):
                skipping = False
    return len(joined), len(reference), len(port_nets)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_spef", type=Path)
    parser.add_argument("tile_spef", type=Path)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--joined", type=Path, required=True)
    parser.add_argument("--tile-copy", type=Path, required=True)
    args = parser.parse_args()
    try:
        nets, ports, port_nets = join(args.top_spef, args.tile_spef, args.instances, args.joined, args.tile_copy)
    except (SpefError, OSError, ValueError) as error:
        sys.exit(f"spef_join: {error}")
    print(f"{nets} top nets joined with the tile's nets of {ports} of its {port_nets} ports in each of "
          f"{len(args.instances)} tiles")


if __name__ == "__main__":
    main()
