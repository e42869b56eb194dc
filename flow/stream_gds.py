#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stream_gds.py
# Streams the routed DEF to GDS with kit layouts
# ----------------------------------------------------------------------

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cell layouts merged in.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts to merge")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="patterns of cells that may stay empty")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # LEF paths in the kit's .lyt count from the DEF's folder, and a via
    # whose LEF is not found is dropped with only a warning, so every LEF
    # is given here by its absolute path
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"stream_gds.py: no cell {arguments.top} in {arguments.def_file}")

    # Cell masters come from the LEF as abstracts. Those with a kit layout,
    # and the macros that may stay empty, are cleared, and the layouts are
    # then read on top. The DEF's via cells are kept as they are.
    drawn = set()
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
    for instance in top.each_inst():
        name = instance.cell.name
        if name in drawn or any(fnmatch.fnmatch(name, pattern) for pattern in arguments.allow_empty):
            instance.cell.clear()
    for path in arguments.gds:
        layout.read(path)

    # Copy the design's tree alone, which leaves out the unused kit cells
    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed_top = streamed.create_cell(arguments.top)
    streamed_top.copy_tree(top)

    empty = []
    for cell in streamed.each_cell():
        if cell.cell_index() != streamed_top.cell_index() and cell.is_empty():
            if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in arguments.allow_empty):
                empty.append(cell.name)
    if empty:
        sys.exit(f"stream_gds.py: no layout for {' '.join(sorted(empty))}")

    # Stream without the BGNLIB and BGNSTR dates, which KLayout otherwise
    # sets to the time of writing, so that the same DEF gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    streamed.write(arguments.out, save_options)
    print(f"stream_gds.py: wrote {arguments.out} with {streamed.cells()} cells")


if __name__ == "__main__":
    main()
