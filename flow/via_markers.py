#!/usr/bin/env python3
"""Runs the V1 spacing rules of the platform's DRC deck over the whole GDS and lists the markers.

The router keeps the via rules of the technology LEF, which do not know the deck's end-cap
dependent corner spacing of V1 (V1.S.1 to V1.S.4). The sign-off deck runs on a sample of the die,
so this check runs those rules over all of it. The rules are read from the platform's deck at run
time into a deck of their own in the work folder. Exit status: 0 with no marker, 1 with markers
(listed in --out), 2 when the check could not run.
"""

import argparse
import html
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = ("m1", "v1", "m2")


def write_deck(platform_deck, out, threads):
    # The deck is a KLayout macro file, whose script text is XML-escaped.
    text = html.unescape(pathlib.Path(platform_deck).read_text())
    lines = text.splitlines()
    layers = [line for line in lines if re.match(r"^(%s) = input\(" % "|".join(LAYERS), line)]
    start = next((i for i, line in enumerate(lines) if line.startswith("v1spaceortho =")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("v1spaceortho.forget")), None)
    if len(layers) != len(LAYERS) or start is None or end is None:
        raise ValueError("%s: the V1 spacing rules or the layers %s were not found" % (platform_deck, LAYERS))
    rules = [line for line in lines[start - 1:end + 1]]
    if not any('"V1.S.3"' in line for line in rules) or not any('"V1.S.4"' in line for line in rules):
        raise ValueError("%s: V1.S.3 or V1.S.4 missing from the rules read" % platform_deck)
    head = ['source($in_gds)', 'report("V1 spacing", $report_file)', "tiles(20.um)", "tile_borders(0.5.um)",
            "threads(%d)" % threads]
    out.write_text("\n".join(head + layers + rules) + "\n")


def read_markers(report):
    items = ElementTree.parse(report).getroot().find("items")
    if items is None:
        raise ValueError("%s has no items section" % report)
    markers = []
    for item in items:
        rule = item.find("category").text.strip("'")
        value = item.find("values")[0].text
        numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", value)]
        if not value.startswith("edge-pair") or len(numbers) != 8:
            raise ValueError("%s: unparsed marker %s" % (report, value))
        xs, ys = numbers[0::2], numbers[1::2]
        markers.append((rule, min(xs), min(ys), max(xs), max(ys)))
    return markers


def kit_cell_markers(gds, patterns, deck, work, args):
    """Markers of the kit cells alone, carried to every instance of them in the top cell.

    Each matching cell is placed alone in a GDS of its own and checked with the same deck; its
    markers, moved by each instance's transformation, are the ones that its own layout makes.
    """
    import fnmatch

    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    cells = sorted({inst.cell.name for inst in top.each_inst()
                    if any(fnmatch.fnmatchcase(inst.cell.name, pattern) for pattern in patterns)})
    intrinsic = []
    for name in cells:
        alone = db.Layout()
        alone.dbu = layout.dbu
        alone_top = alone.create_cell(top.name)
        cell = alone.create_cell(name)
        cell.copy_tree(layout.cell(name))
        alone_top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
        cell_gds = work / ("alone_%s.gds" % name)
        alone.write(str(cell_gds))
        report = work / ("alone_%s.lyrdb" % name)
        run_deck(args, deck, cell_gds, report)
        local = read_markers(report)
        for inst in top.each_inst():
            if inst.cell.name != name:
                continue
            trans = inst.dcplx_trans
            for rule, x0, y0, x1, y1 in local:
                box = trans * db.DBox(x0, y0, x1, y1)
                intrinsic.append((rule, box.left, box.bottom, box.right, box.top))
    return cells, intrinsic


def run_deck(args, deck, gds, report):
    if report.exists():
        report.unlink()
    result = subprocess.run([args.klayout, "-b", "-r", str(deck), "-rd", "in_gds=%s" % pathlib.Path(gds).resolve(),
                             "-rd", "report_file=%s" % report], capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not report.exists():
        raise ValueError("KLayout ended with %d: %s" % (result.returncode, result.stderr[-400:]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--deck", required=True, help="the platform's KLayout DRC deck")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="marker list: rule and box in um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--kit-cells", nargs="*", default=[],
                        help="kit cells whose own layout breaks a rule: markers inside them are listed apart")
    args = parser.parse_args()
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        if not pathlib.Path(args.gds).is_file():
            raise ValueError("missing GDS %s" % args.gds)
        deck = work / "v1_spacing.drc"
        write_deck(args.deck, deck, args.threads)
        report = work / "v1_spacing.lyrdb"
        run_deck(args, deck, args.gds, report)
        markers = read_markers(report)
        cells, intrinsic = kit_cell_markers(args.gds, args.kit_cells, deck, work, args) if args.kit_cells else ([], [])
    except (OSError, ValueError, subprocess.TimeoutExpired) as error:
        print("V1 spacing FAIL %s" % error)
        return 2
    def same(a, b):
        return a[0] == b[0] and all(abs(u - v) < 0.0015 for u, v in zip(a[1:], b[1:]))

    inside = [marker for marker in markers if any(same(marker, other) for other in intrinsic)]
    markers = [marker for marker in markers if marker not in inside]
    with open(args.out, "w") as out:
        out.write("# V1 spacing markers of %s outside %s: rule x0 y0 x1 y1 (um)\n"
                  % (pathlib.Path(args.gds).name, " ".join(args.kit_cells) or "no kit cell"))
        for marker in markers:
            out.write("%s %.4f %.4f %.4f %.4f\n" % marker)
    if args.kit_cells:
        print("V1 spacing: %d markers are those that the kit's own layout of %s makes alone, listed apart"
              % (len(inside), ", ".join(cells) or "no matching cell"))
        for marker in inside:
            print("  kit cell %s at (%.3f, %.3f)" % (marker[0], (marker[1] + marker[3]) / 2, (marker[2] + marker[4]) / 2))
    print("V1 spacing %s: %d markers in %s" % ("PASS" if not markers else "FAIL", len(markers), args.gds))
    for marker in markers[:20]:
        print("  %s at (%.3f, %.3f)" % (marker[0], (marker[1] + marker[3]) / 2, (marker[2] + marker[4]) / 2))
    return 1 if markers else 0


if __name__ == "__main__":
    sys.exit(main())
