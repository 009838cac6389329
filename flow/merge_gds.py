#!/usr/bin/env python3
"""GDS merge"""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", required=True, help="the kit's cell layouts")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--black-box", action="append", default=[], help="pattern of macros that have no layout")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    # Check the inputs
    for path in [args.def_file, args.lyt] + args.lef + args.gds:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    # Set up the reader
    # The technology's LEF paths count from the DEF's folder, so the list is
    # replaced by absolute paths; a LEF that is not found would only warn,
    # and the GDS would lose its vias.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.paths_relative_to_cwd = True
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    print(f"merge_gds: {len(args.lef)} LEF files, {len(args.gds)} cell layouts, layer map of {args.lyt}")

    # Read the DEF with the cells' layouts
    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"expected the one top cell {args.top}, found {', '.join(tops) or 'none'}")
    top = layout.cell(args.top)
    print(f"merge_gds: read {args.def_file}, {top.child_instances()} instances in {args.top}")

    # Check that every cell has its layout
    library = set()
    for path in args.gds:
        kit = db.Layout()
        kit.read(path)
        library.update(cell.name for cell in kit.each_cell())
    masters = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted(name for name in masters
                     if name not in library and not name.startswith(config.via_cellname_prefix)
                     and not any(fnmatch.fnmatch(name, pattern) for pattern in args.black_box))
    via_cells = [name for name in masters if name.startswith(config.via_cellname_prefix)]
    if missing:
        fail(f"{len(missing)} cells have no layout in the kit, such as {missing[0]}")
    black_boxes = sorted(name for name in masters if name not in library and name not in via_cells)
    print(f"merge_gds: {len(masters) - len(black_boxes) - len(via_cells)} cells from the kit, "
          f"{len(via_cells)} vias, empty cells for the macros without a layout: {', '.join(black_boxes) or 'none'}")

    # Write the stream
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out)
    print(f"merge_gds: wrote {args.out}")


if __name__ == "__main__":
    main()
