#!/usr/bin/env python3
# ==============================================================================
#  gds.py                          final DEF and cell layouts into one GDS
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db


def read_list(path):
    with open(path) as handle:
        return handle.read().split()


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's .lyt")
    parser.add_argument("--lefs", required=True, help="list of LEF files, technology first")
    parser.add_argument("--gds", required=True, help="list of cell GDS files")
    parser.add_argument("--top", required=True)
    parser.add_argument("--black-box", default="fakeram.*|fakeregfile.*",
                        help="cells that may come without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Layer map and reader settings are the platform's. LEF and GDS paths are
    # given whole, since the .lyt counts its own from the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    lefs = read_list(args.lefs)
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_layout_files = read_list(args.gds)
    config.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Cells stay instances. Only the SRAM abstracts may come without a drawn
    # layout (well, gate and diffusion layers).
    black_box = re.compile(args.black_box)
    device_layers = [layout.layer(number, 0) for number in (1, 2, 7)]
    masters = lef_macros(lefs)
    empty = []
    for cell in top.each_child_cell():
        child = layout.cell(cell)
        if child.name not in masters:
            continue
        drawn = any(not child.bbox_per_layer(index).empty() for index in device_layers)
        if not drawn and not black_box.fullmatch(child.name):
            empty.append(child.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, first {empty[0]}")

    layout.dbu = 0.00025
    layout.write(args.out)

    # Read back
    written = db.Layout()
    written.read(args.out)
    top_written = written.cell(args.top)
    if top_written is None or top_written.dbbox() != top.dbbox() or written.cells() != layout.cells():
        sys.exit(f"gds: {args.out} does not read back as written")
    box = top_written.dbbox()
    print(f"gds: {args.out}, {written.cells()} cells, top {args.top}, {box.width():g} x {box.height():g} um, read back")


if __name__ == "__main__":
    main()
