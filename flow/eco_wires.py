#!/usr/bin/env python3
"""Wires that a metal ECO changed: the routed nets of two DEF files of one block, compared net by net.

Each net's routing is read as a set of pieces: a segment (layer and points), a via (its name, the
layer it is written on and its place) or a patch (RECT). A net whose set differs is touched. The
report gives the touched nets, the wire length added and removed on each layer, the vias added and
removed by name, and the total length and via count of the touched nets in each file. A segment
that the router splits in two where a new branch joins it counts as removed and added: its length
then appears on both sides, and the net change stays exact.
Exit status: 0 when both files were read, 2 when the comparison could not run (a missing file or
section, or a routing statement that is not understood).
"""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


class DefError(Exception):
    pass


def nets_section(text):
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    if not start:
        raise DefError("no NETS section")
    end = text.find("END NETS", start.end())
    if end < 0:
        raise DefError("NETS section has no end")
    return text[start.end():end]


def pieces_of(statement):
    """Pieces of one routing statement: 'M2 ( 10 20 ) ( 30 * ) VIA23' and the like."""
    tokens = re.findall(r"\([^)]*\)|[^\s()]+", statement)
    if not tokens:
        return []
    layer = tokens[0]
    position = 1
    while position < len(tokens) and tokens[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        position += 1 if tokens[position] == "TAPER" else 2
    pieces = []
    points = []
    while position < len(tokens):
        token = tokens[position]
        if token.startswith("("):
            match = POINT.fullmatch(token)
            if not match:
                raise DefError(f"unparsed point {token} in '{statement}'")
            x, y = match.group(1), match.group(2)
            last = points[-1] if points else None
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if x == "*" or y == "*":
                raise DefError(f"a first point with '*' in '{statement}'")
            points.append((x, y))
            position += 1
        elif token == "RECT":
            if position + 1 >= len(tokens) or not points:
                raise DefError(f"RECT without its box in '{statement}'")
            pieces.append(("rect", layer, points[-1], tokens[position + 1]))
            position += 2
        elif token == "VIRTUAL":
            raise DefError(f"VIRTUAL points are not read: '{statement}'")
        elif re.fullmatch(r"[A-Za-z_][\w\[\]./$-]*", token):
            if not points:
                raise DefError(f"via {token} without a point in '{statement}'")
            pieces.append(("via", token, layer, points[-1]))
            position += 1
            if position < len(tokens) and tokens[position] == "MASK":
                position += 2
        else:
            raise DefError(f"unparsed token {token} in '{statement}'")
    for first, second in zip(points, points[1:]):
        pieces.append(("wire", layer, first, second))
    return pieces


def read_routing(path):
    with open(path) as handle:
        section = nets_section(handle.read())
    routing = {}
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            if entry.strip():
                raise DefError(f"unparsed net entry: {entry.strip()[:80]}")
            continue
        net = match.group(1)
        pieces = set()
        for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", entry)[1:]:
            statement = re.split(r"\+\s*[A-Z]", part)[0].strip()
            pieces.update(pieces_of(statement))
        routing[net] = pieces
    return routing


def length(piece):
    (x1, y1), (x2, y2) = piece[2], piece[3]
    return abs(x2 - x1) + abs(y2 - y1)


def compare(start, final, units):
    touched = sorted(net for net in set(start) | set(final) if start.get(net, set()) != final.get(net, set()))
    added_length = collections.Counter()
    removed_length = collections.Counter()
    added_vias = collections.Counter()
    removed_vias = collections.Counter()
    totals = {"start": [0, 0], "final": [0, 0]}
    for net in touched:
        before = start.get(net, set())
        after = final.get(net, set())
        for side, pieces in (("start", before), ("final", after)):
            totals[side][0] += sum(length(piece) for piece in pieces if piece[0] == "wire")
            totals[side][1] += sum(1 for piece in pieces if piece[0] == "via")
        for piece in before - after:
            if piece[0] == "wire":
                removed_length[piece[1]] += length(piece)
            elif piece[0] == "via":
                removed_vias[piece[1]] += 1
        for piece in after - before:
            if piece[0] == "wire":
                added_length[piece[1]] += length(piece)
            elif piece[0] == "via":
                added_vias[piece[1]] += 1
    lines = [f"# touched nets: {len(touched)}"]
    for layer in sorted(set(added_length) | set(removed_length)):
        lines.append(f"wire {layer} added {added_length[layer] / units:.3f} um removed {removed_length[layer] / units:.3f} um")
    for via in sorted(set(added_vias) | set(removed_vias)):
        lines.append(f"via {via} added {added_vias[via]} removed {removed_vias[via]}")
    lines.append(f"# touched nets in the start: {totals['start'][0] / units:.3f} um of wire, {totals['start'][1]} vias")
    lines.append(f"# touched nets in the final: {totals['final'][0] / units:.3f} um of wire, {totals['final'][1]} vias")
    lines += [f"net {net}" for net in touched]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--final", required=True, help="DEF of the changed database")
    parser.add_argument("--units", type=int, default=1000, help="database units per micron")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        start = read_routing(arguments.start)
        final = read_routing(arguments.final)
    except (OSError, DefError) as error:
        print(f"ECO wires: could not run: {error}")
        return 2
    lines = compare(start, final, arguments.units)
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("net ")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
