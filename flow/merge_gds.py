"""Stream the final DEF to GDS with the kit's cell layouts, using the platform's layer map."""

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may stay without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF with absolute LEF paths
    # The technology file names its LEFs relative to the DEF's folder, which would drop the vias
    # of a DEF read from elsewhere.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    # Placement blockages would land on a layer of their own that the kit does not define.
    options.lefdef_config.produce_placement_blockages = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: no cell {args.top} in {args.def_file}")

    # Cells from the kit's layouts
    # The cells that the DEF reader drew from the LEF macros are emptied and filled again from the
    # GDS files. Via cells keep their geometry, and a macro without layout stays empty.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    for cell in layout.each_cell():
        if cell.name in macros:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # Top cell and what it uses
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.cell_index() != merged_top.cell_index()]
    unexpected = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty)]
    for name in sorted(empty):
        print(f"merge: {name} has no layout{'' if name in unexpected else ' (allowed)'}")
    if unexpected:
        sys.exit(f"merge: {len(unexpected)} cells have no layout")

    # No time stamps in the library and structure records, so that the same layout gives the
    # same bytes.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"merge: wrote {args.out}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
