#!/usr/bin/env python3
"""Checks of the join of the top's and the tiles' parasitics at the tile pins."""

import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import spef_join  # noqa: E402

CASES = ROOT / "tests" / "cases" / "spef_join"


def nets_of(path):
    nets = {}
    header, names, sections = spef_join.read_sections(path)
    for lines in sections:
        net, connections, caps, resistors = spef_join.parse_net(lines, names)
        nets[net] = (connections, caps, resistors)
    return nets


def run(top, tile):
    folder = Path(tempfile.mkdtemp())
    joined = folder / "joined.spef"
    copy = folder / "tile.spef"
    counts = spef_join.join(CASES / top, CASES / tile, ["u_tile0"], joined, copy)
    return counts, joined, copy


def test_join():
    (nets, ports, port_nets), joined, copy = run("top.spef", "tile.spef")
    assert (nets, ports, port_nets) == (2, 2, 2), (nets, ports, port_nets)
    result = nets_of(joined)
    connections, caps, resistors = result["feed"]
    pins = [name for _, name, _, _ in connections]
    assert pins == ["driver:Y", "u_tile0/u_in\\.buffer:A"], pins
    assert abs(sum(caps.values()) - 0.005) < 1e-12, sum(caps.values())
    path = {(first, second): value for first, second, value in resistors}
    assert path == {("driver:Y", "feed:1"): 10, ("feed:1", "feed:900000"): 20,
                    ("feed:900000", "feed:1000001"): 30,
                    ("feed:1000001", "u_tile0/u_in\\.buffer:A"): 40}, path
    connections, caps, resistors = result["back"]
    assert sorted(name for _, name, _, _ in connections) == ["sink:A", "u_tile0/u_out\\.buffer:Y"]
    assert abs(sum(caps.values()) - 0.003) < 1e-12, sum(caps.values())
    left = nets_of(copy)
    assert list(left) == ["inner"], list(left)


def test_missing_port_net():
    try:
        run("top.spef", "tile_missing_port.spef")
    except spef_join.SpefError as error:
        assert "has no net in the tile's SPEF" in str(error), error
        return
    raise AssertionError("a tile pin without a tile net was joined")


def test_stray_coupling():
    try:
        run("top_stray_coupling.spef", "tile.spef")
    except spef_join.SpefError as error:
        assert "touches no node" in str(error), error
        return
    raise AssertionError("a coupling cap on another net was taken")


def main():
    failed = 0
    for test in (test_join, test_missing_port_net, test_stray_coupling):
        try:
            test()
            print(f"pass {test.__name__}")
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {test.__name__}: {error!r}")
    print(f"{3 - failed} of 3 passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
