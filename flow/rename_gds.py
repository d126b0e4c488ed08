#!/usr/bin/env python3
"""Renames the top cell of a hand-off GDS in place, so that the layout names the block as its other views do."""

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="the top cell's present name")
    parser.add_argument("--name", required=True, help="its name in the hand-off")
    args = parser.parse_args()
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print("rename gds: FAIL the top cells are %s, not %s alone" % (", ".join(tops) or "none", args.top))
        return 1
    if layout.cell(args.name) is not None:
        print("rename gds: FAIL a cell %s is already in the layout" % args.name)
        return 1
    layout.top_cell().name = args.name
    options = kdb.SaveLayoutOptions()
    # No time stamps, so the same layout gives the same bytes.
    options.write_context_info = False
    options.gds2_write_timestamps = False
    layout.write(args.gds, options)
    print("rename gds: %s now holds %s" % (args.gds, args.name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
