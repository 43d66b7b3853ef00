"""Stream a routed DEF to GDS with the drawn layout of every cell and block.

usage: gds_merge.py DEF OUT.gds TECHNOLOGY.lyt --lef LEF... --gds GDS... [--empty PATTERN...]

Every cell that the DEF places must be drawn in one of the GDS files; a cell whose name matches an
--empty pattern may stay an outline, since the kit ships no drawing of its SRAM macros.
"""

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("technology")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", nargs="*", default=[])
    args = parser.parse_args()

    # layer map and units of the kit, LEF views of cells and blocks
    technology = db.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options
    # LEF paths count from the DEF's folder unless absolute
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"FAIL: {args.def_file} gives {len(top)} top cells")
    top = top[0]

    drawn = {}
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-9:
            sys.exit(f"FAIL: {path} has a database unit of {library.dbu}, the layout {layout.dbu}")
        for cell in library.each_cell():
            drawn.setdefault(cell.name, (library, cell.cell_index()))

    # each LEF outline is replaced by its drawing
    macros = lef_macros(args.lef)
    used = [cell for cell in layout.each_cell() if cell.name in macros and cell.cell_index() != top.cell_index()]
    missing = []
    outlines = []
    for cell in used:
        if cell.name in drawn:
            library, index = drawn[cell.name]
            cell.clear()
            cell.copy_tree(library.cell(index))
        elif any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty):
            cell.clear()
            outlines.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        sys.exit("FAIL: no drawing of " + " ".join(sorted(missing)))

    # no timestamps, so that the same layout always streams to the same bytes and a sign-off run stays
    # valid for a GDS that make writes again
    options = db.SaveLayoutOptions()
    options.set_format_from_filename(args.out)
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"{args.out}: top cell {top.name}, {len(used)} cells drawn from the GDS files"
          + (f", left empty: {' '.join(sorted(outlines))}" if outlines else ""))


if __name__ == "__main__":
    main()
