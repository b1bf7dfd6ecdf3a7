#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the cells' own layouts in place of their LEF views."""
import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--black-boxes", nargs="*", default=[],
                        help="patterns of macros that have no layout and stay empty cells")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # The technology file names its LEFs relative to the DEF's folder, so they are given in
    # full here. Without them the DEF's vias are dropped with only a warning.
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False

    # Placement regions and blockages are no layout, though the technology file draws them
    lefdef.produce_regions = False
    lefdef.produce_placement_blockages = False

    # Every cell is taken from its GDS, never drawn from its LEF abstract
    lefdef.macro_resolution_mode = 2
    lefdef.macro_layout_files = args.cells

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # Cells that no GDS file held stay empty, and the layout would pass for complete
    empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                    if layout.cell(inst.cell_index).is_empty()})
    boxes = [name for name in empty if any(fnmatch.fnmatch(name, pattern) for pattern in args.black_boxes)]
    missing = [name for name in empty if name not in boxes]
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")
    for name in boxes:
        print(f"{name}: black box, an empty cell in the GDS")

    # Pin shapes are copied onto the drawn metal of their layer, so that a wire of the level
    # above that ends on a pin meets metal in the GDS, not only a pin marker
    pin_layers = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == 251]
    for index in pin_layers:
        info = layout.get_info(index)
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(index))
    pins = sum(top.shapes(index).size() for index in pin_layers)
    if not pins:
        sys.exit(f"{args.def_file} gave no pin shapes")

    # No time stamp, so that the same layout always gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.gds_file, save)
    print(f"{args.gds_file}: {top.name}, {len(list(top.each_inst()))} instances, {pins} pin shapes")


if __name__ == "__main__":
    main()
