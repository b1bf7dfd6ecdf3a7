#!/usr/bin/env python3
"""Picture of a level's GDS after its functional ECO, with the ECO's new cells marked."""
import argparse
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay




def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path)
    parser.add_argument("def_file", type=Path, help="the DEF that gives the new cells' places")
    parser.add_argument("png", type=Path)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--mark", type=float, default=2.0, help="side of each mark in um")
    parser.add_argument("--prefix", default="eco_", help="name prefix of the cells to mark")
    args = parser.parse_args()

    text = args.def_file.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    component = re.compile(rf"^\s*-\s+({re.escape(args.prefix)}\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                           re.M)
    places = [(int(x) / units, int(y) / units) for _, _, x, y, _ in component.findall(text)]
    if not places:
        raise SystemExit(f"{args.def_file}: no {args.prefix} cell found")

    layout = db.Layout()
    layout.read(str(args.gds))
    top = layout.top_cell()
    marks = layout.layer(999, 0)
    half = args.mark / 2
    for x, y in places:
        top.shapes(marks).insert(db.DBox(x - half, y - half, x + half, y + half))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    for info in layout.layer_infos():
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        if info.layer == 999:
            node.fill_color = node.frame_color = 0xd00000
            node.dither_pattern = 0
            node.width = 2
        elif info.layer in (1, 2, 3, 10, 11, 12):
            node.fill_color = node.frame_color = 0xb0b0b0
            node.dither_pattern = 1
        else:
            continue
        view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(str(args.png), args.width, height)
    print(f"{args.png}: {len(places)} new cells marked")


if __name__ == "__main__":
    main()
