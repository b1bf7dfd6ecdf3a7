#!/usr/bin/env python3
"""Verdict on the hand-off views of each level: the layout tool's and the timing tool's
sessions on them, read back here, and the GDS read with KLayout."""

import argparse
import filecmp
import re
import resource
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

# Result keys of each session, with the least number of values that each line must have
LEF_KEYS = {"size": 2, "class": 1, "origin": 2, "pin": 4, "obstruction": 2, "peak_memory_gb": 1, "done": 1}
TIMING_KEYS = {"liberty_cells": 1, "liberty_pin": 2, "port": 2, "leaf_instances": 1, "timed_instances": 1,
               "physical_only": 2, "unresolved": 1, "block_instance": 4, "endpoints": 2, "setup": 5,
               "hold": 5, "unconstrained": 3, "unclocked": 3, "peak_memory_gb": 1, "done": 1}
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
NUMERIC = {"size": (0, 1), "origin": (0, 1), "obstruction": (1,), "peak_memory_gb": (0,), "liberty_cells": (0,),
           "leaf_instances": (0,), "timed_instances": (0,), "physical_only": (1,), "unresolved": (0,),
           "block_instance": (2, 3), "endpoints": (1,), "setup": (1, 2, 3), "hold": (1, 2, 3),
           "unconstrained": (1, 2), "unclocked": (1, 2)}

ERROR_LINE = re.compile(r"\berror\b|segmentation fault|core dumped|\babort", re.I)
WARNING_LINE = re.compile(r"\bwarning\b", re.I)
FILE_LINE = re.compile(r"line (\d+)")

# Metal and via layers as the platform's layer table names them
METAL = re.compile(r"^(M\d+|V\d+) drawing$")


class Session:
    """A session's figures, read from its result file, and what went wrong in it."""

    def __init__(self, folder, keys, views):
        self.folder = folder
        self.faults = []
        self.warnings = Counter()
        self.values = defaultdict(list)
        status = folder / "status"
        if not status.is_file():
            self.faults.append(f"did not run ({folder})")
            return
        code = status.read_text().strip()
        if code != "0":
            self.faults.append(f"exit {code}")
        self.read_log(folder / "session.log", views)
        self.read_result(folder / "result.txt", keys)

    def read_log(self, log, views):
        if not log.is_file():
            self.faults.append(f"no log {log}")
            return
        names = [str(path) for path in views]
        for line in log.read_text(errors="replace").splitlines():
            text = line.strip()
            if ERROR_LINE.search(text):
                self.faults.append(f"read error: {text}")
            elif WARNING_LINE.search(text):
                view = next((name for name in names if name in text), None)
                if view and FILE_LINE.search(text):
                    self.faults.append(f"unparsed line {FILE_LINE.search(text).group(1)} of {view}: {text}")
                else:
                    self.warnings[re.sub(r"\d+", "N", text)] += 1

    def read_result(self, path, keys):
        if not path.is_file():
            self.faults.append(f"no result file {path}")
            return
        for number, line in enumerate(path.read_text().splitlines(), 1):
            key, *values = line.split("\t")
            numeric = NUMERIC.get(key, ())
            if key not in keys or len(values) < keys[key] or not all(
                    NUMBER.match(values[index]) for index in numeric if index < len(values)):
                self.faults.append(f"unparsed line {number} of {path}: {line[:120]}")
                continue
            self.values[key].append(values)
        if "done" not in self.values:
            self.faults.append("the session ended before its last figure")

    def first(self, key, index=0, default=None):
        rows = self.values.get(key)
        return rows[0][index] if rows and index < len(rows[0]) else default


def layer_names(path):
    """GDS layer and datatype to the platform's name, such as (50, 0) to 'M5 drawing'."""
    names = {}
    if path is None or not path.is_file():
        return names
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name") or ""
        match = re.match(r"^(\d+)/(\d+)@", source)
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = re.sub(r"^\d+\s*/\s*\d+\s+", "", name).strip()
    return names


def read_gds(path, names):
    """Top cells, bounding box in um, layers, pin labels and empty cells of a GDS."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    found = {"tops": [cell.name for cell in tops]}
    if len(tops) != 1:
        return found
    top = tops[0]
    box = top.dbbox()
    found["box"] = (box.left, box.bottom, box.right, box.top)
    layers = []
    labels = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if not top.bbox_per_layer(index).empty():
            layers.append(key)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    found["layers"] = sorted(layers)
    found["metals"] = sorted({names[key].split()[0] for key in layers if METAL.match(names.get(key, ""))},
                             key=lambda name: (name[0], int(name[1:])))
    found["labels"] = labels
    found["empty"] = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    found["cells"] = layout.cells()
    return found


def read_loose_list(path):
    """Endpoints that a level's hand-off SDC leaves unconstrained on purpose, one a line,
    each under a comment that gives the reason."""
    if not path.is_file():
        return set()
    names = set()
    for line in path.read_text().splitlines():
        text = line.strip()
        if text and not text.startswith("#"):
            names.add(text)
    return names


class Level:
    """One level's views, its figures as rows of a table, and its faults."""

    def __init__(self, name, args, names):
        self.name = name
        self.args = args
        self.layer_names = names
        self.views = args.views / name
        self.out = args.out / name
        self.rows = []
        self.faults = []
        self.notes = []
        self.lef_size = None
        self.lef_pins = {}
        self.modes = sorted(path.stem for path in (args.constraints / name).glob("*.sdc"))
        self.loose_listed = read_loose_list((args.listed or args.constraints) / name / "unconstrained.txt")

    def view(self, suffix):
        return self.views / f"{self.name}{suffix}"

    def check(self):
        expected = [self.view(".gds"), self.view(".lef"), self.view(".v"), self.view(".spef")]
        expected += [self.view(f"_{corner}.lib") for corner in self.args.corners]
        expected += [self.views / f"{mode}.sdc" for mode in self.modes]
        for path in expected:
            if not path.is_file():
                self.faults.append(f"missing view {path}")

        self.check_abstract()
        if self.view(".gds").is_file():
            self.check_gds()
        timing_views = expected[2:]
        if self.name != self.args.tile:
            tile_views = self.args.views / self.args.tile
            timing_views += [tile_views / f"{self.args.tile}.lef"]
            timing_views += [tile_views / f"{self.args.tile}_{corner}.lib" for corner in self.args.corners]
        for corner in self.args.corners:
            self.check_timing(corner, timing_views)
        if self.args.layouts:
            self.check_present()

    def check_abstract(self):
        lef = Session(self.out / "lef", LEF_KEYS, [self.view(".lef")])
        self.faults += [f"abstract: {fault}" for fault in lef.faults]
        if not lef.first("size"):
            return
        self.lef_size = tuple(float(value) for value in lef.values["size"][0])
        self.lef_pins = {row[0]: row[1:] for row in lef.values["pin"]}
        signal = [name for name, row in self.lef_pins.items() if row[1] in ("SIGNAL", "CLOCK")]
        supply = sorted(name for name, row in self.lef_pins.items() if row[1] in ("POWER", "GROUND"))
        bare = sorted(name for name, row in self.lef_pins.items() if row[2] == "-")
        layers = Counter(layer for row in self.lef_pins.values() for layer in row[2].split(","))
        obstructions = [row[0] for row in lef.values["obstruction"]]
        self.rows.append(("LEF macro", f"{lef.first('class')} {self.lef_size[0]:.3f} x {self.lef_size[1]:.3f} um, "
                                       f"origin {lef.first('origin')},{lef.first('origin', 1)}"))
        self.rows.append(("LEF pins", f"{len(self.lef_pins)}: {len(signal)} signal, supply "
                                      f"{' '.join(supply) or 'none'}; layers "
                                      + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))))
        self.rows.append(("LEF obstructions", " ".join(obstructions) or "none"))
        if bare:
            self.faults.append(f"abstract: {len(bare)} pins without a shape, such as {bare[0]}")

    def check_gds(self):
        try:
            gds = read_gds(self.view(".gds"), self.layer_names)
        except Exception as error:
            self.faults.append(f"GDS: read error: {error}")
            return
        if len(gds["tops"]) != 1:
            self.faults.append(f"GDS: {len(gds['tops'])} top cells {' '.join(gds['tops'])}")
            return
        if gds["tops"][0] != self.name:
            self.faults.append(f"GDS: top cell {gds['tops'][0]}, not {self.name}")
        left, bottom, right, top = gds["box"]
        width, height = right - left, top - bottom
        self.rows.append(("GDS top cell", f"{gds['tops'][0]}, {gds['cells']} cells, box ({left:.3f}, {bottom:.3f}) "
                                          f"to ({right:.3f}, {top:.3f}) um"))
        groups = defaultdict(list)
        for key in gds["layers"]:
            name = (self.layer_names.get(key) or f"{key[0]}/{key[1]}").split()
            groups[name[0]] += name[1:]
        self.rows.append(("GDS layers", f"{len(gds['layers'])}: " + ", ".join(
            f"{name} ({' '.join(kinds)})" if kinds else name for name, kinds in groups.items())))
        self.rows.append(("GDS metals", " ".join(gds["metals"])))
        if gds["empty"]:
            self.rows.append(("GDS empty cells", " ".join(gds["empty"])))
        if not self.lef_size:
            return

        lef_width, lef_height = self.lef_size
        agree = all(abs(value) < 0.001 for value in (width - lef_width, height - lef_height, left, bottom))
        self.rows.append(("LEF and GDS size", "agree" if agree else
                          f"differ: GDS {width:.3f} x {height:.3f}, LEF {lef_width:.3f} x {lef_height:.3f}"))
        if not agree:
            self.faults.append(f"GDS box {width:.3f} x {height:.3f} um against the LEF's "
                               f"{lef_width:.3f} x {lef_height:.3f} um")
        unlabelled = sorted(set(self.lef_pins) - gds["labels"])
        self.rows.append(("LEF pins without a GDS label", f"{len(unlabelled)} {' '.join(unlabelled[:5])}".strip()))
        if unlabelled:
            self.faults.append(f"GDS: {len(unlabelled)} LEF pins have no label, such as {unlabelled[0]}")

    def check_timing(self, corner, timing_views):
        session = Session(self.out / corner, TIMING_KEYS, timing_views)
        self.faults += [f"{corner}: {fault}" for fault in session.faults]
        if session.warnings:
            kind = session.warnings.most_common(1)[0][0]
            self.notes.append(f"{corner}: {sum(session.warnings.values())} warnings of {len(session.warnings)} "
                              f"kinds, none on a line of a view, such as: {kind}")
        if session.first("peak_memory_gb"):
            self.notes.append(f"{corner}: session peak {session.first('peak_memory_gb')} GB")
        if "liberty_cells" not in session.values:
            return

        # The level's Liberty against its LEF and its netlist's ports
        cells = session.values["liberty_cells"][0]
        liberty_pins = {row[0]: row[1] for row in session.values["liberty_pin"]}
        signal = {name for name, direction in liberty_pins.items() if direction not in ("power", "ground")}
        ports = {row[0] for row in session.values["port"]}
        directions = Counter(liberty_pins.values())
        self.rows.append((f"Liberty {corner}", f"{cells[0]} cell ({' '.join(cells[1:])}), {len(liberty_pins)} pins: "
                          + ", ".join(f"{count} {name}" for name, count in sorted(directions.items()))))
        if cells[0] != "1" or self.name not in cells[1:]:
            self.faults.append(f"{corner}: the Liberty holds {cells[0]} cells, not one {self.name}")
        if ports and signal != ports:
            self.faults.append(f"{corner}: Liberty and netlist pins differ, {len(signal - ports)} only in the "
                               f"Liberty and {len(ports - signal)} only in the netlist")
        if self.lef_pins and set(liberty_pins) != set(self.lef_pins):
            differ = sorted(set(self.lef_pins) ^ set(liberty_pins))
            self.faults.append(f"{corner}: LEF and Liberty pins differ in {len(differ)}, such as {differ[0]}")

        # Netlist
        physical = sum(int(row[1]) for row in session.values["physical_only"])
        unresolved = session.values["unresolved"][0] if session.values["unresolved"] else ["?"]
        self.rows.append((f"netlist {corner}", f"{session.first('leaf_instances')} instances, "
                                               f"{session.first('timed_instances')} timed, {physical} fill and taps, "
                                               f"{unresolved[0]} unresolved, {len(ports)} ports"))
        if unresolved[0] != "0":
            self.faults.append(f"{corner}: {unresolved[0]} unresolved instances, such as {' '.join(unresolved[1:4])}")

        # Tile instances, each on the tile's Liberty of this corner with every pin connected
        if self.name != self.args.tile:
            blocks = session.values["block_instance"]
            library = f"{self.args.tile}_{corner}"
            bad = [row for row in blocks if row[1] != library or row[2] != row[3]]
            self.rows.append((f"tile instances {corner}", f"{len(blocks) - len(bad)} of {len(blocks)} resolve to "
                                                         f"{library} with every pin connected"))
            if not blocks:
                self.faults.append(f"{corner}: no instance of {self.args.tile}")
            for row in bad:
                self.faults.append(f"{corner}: {row[0]} takes {row[1]} with {row[3]} of its {row[2]} pins connected")

        # Modes
        for mode in self.modes:
            found = {key: next((row for row in session.values[key] if row[0] == mode), None)
                     for key in ("setup", "hold", "unconstrained", "unclocked")}
            if not all(found.values()):
                self.faults.append(f"{corner} {mode}: not timed")
                continue
            setup, hold, loose, unclocked = found.values()
            self.rows.append((f"{mode} {corner}", f"setup {float(setup[1]):+.2f} ps ({setup[3]} ends), "
                                                  f"hold {float(hold[1]):+.2f} ps ({hold[3]} ends), "
                                                  f"{loose[1]} unconstrained, {unclocked[1]} unclocked"))
            if loose[2] != loose[1]:
                self.faults.append(f"{corner} {mode}: {loose[1]} unconstrained endpoints, but {loose[2]} names")
            names = set(loose[3:])
            unlisted = sorted(names - self.loose_listed)
            constrained = sorted(self.loose_listed - names)
            if unlisted:
                self.faults.append(f"{corner} {mode}: {len(unlisted)} unconstrained endpoints that "
                                   f"unconstrained.txt does not list, such as {' '.join(unlisted[:3])}")
            if constrained:
                self.faults.append(f"{corner} {mode}: {len(constrained)} endpoints in unconstrained.txt are "
                                   f"constrained, such as {' '.join(constrained[:3])}")
            if unclocked[1] != "0":
                self.faults.append(f"{corner} {mode}: {unclocked[1]} unclocked register pins")

    def check_present(self):
        """The views against the level's present layout in the build folder."""
        for suffix in (".gds", ".v", ".spef"):
            view = self.view(suffix)
            present = self.args.layouts / self.name / f"final{suffix}"
            if not view.is_file():
                continue
            if not present.is_file():
                self.notes.append(f"no present layout to compare {view.name} with")
                continue
            same = view.stat().st_size == present.stat().st_size and filecmp.cmp(view, present, shallow=False)
            self.rows.append((f"{view.name} against {present}", "same" if same else "differs"))
            if not same:
                self.faults.append(f"{view} is not the present layout's {present}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, default=Path("build/handoff"))
    parser.add_argument("--out", type=Path, default=Path("build/checks/handoff"),
                        help="folder of the sessions, one folder a level and in it lef/ and one a corner")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--tile", required=True, help="the level that the others instantiate")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--constraints", type=Path, default=Path("constraints"),
                        help="folder of each level's SDC files, which name the modes")
    parser.add_argument("--listed", type=Path,
                        help="folder of each level's unconstrained.txt, if not the SDC folder")
    parser.add_argument("--layer-names", type=Path, help="the platform's KLayout layer properties")
    parser.add_argument("--layouts", type=Path, help="build folder whose LEVEL/final.* the views must equal")
    args = parser.parse_args()

    names = layer_names(args.layer_names)
    report = []
    faults = []
    for name in args.levels:
        level = Level(name, args, names)
        level.check()
        width = max((len(label) for label, _ in level.rows), default=0)
        report.append(name)
        report += [f"  {label:<{width}}  {value}" for label, value in level.rows]
        report += [f"  note: {note}" for note in level.notes]
        report.append("")
        faults += [f"{name}: {fault}" for fault in level.faults]

    report.append(f"verdict script peak {resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1048576:.2f} GB")
    report += [f"FAULT {fault}" for fault in faults]
    report.append(f"HANDOFF VIEWS {'FAIL' if faults else 'PASS'}: {len(faults)} faults")
    text = "\n".join(report) + "\n"
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "report.txt").write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
