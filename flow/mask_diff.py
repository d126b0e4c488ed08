#!/usr/bin/env python3
"""Masks that differ between two GDS files of one block, and whether the change is metal-only.

Cell placements of the top cell are compared as a set of (cell, transformation); every layer's
shapes in the top cell, and the contents of every cell that both files hold, as sets of shapes.
A layer whose shapes or via cells differ is a candidate; it is a changed mask when what is drawn on
it, flattened and merged over the whole top cell, differs between the two files (a wire split in two
where a new branch joins it, or a via whose metal lies inside an existing wire, leave a mask as it
was). The change is metal-only when no placement and no cell's own contents differ and every changed
mask is in --allowed. The report is one line a layer: name, layer/datatype, shapes only in the
start, shapes only in the final; then the drawn area that differs on each candidate.
Exit status: 0 metal-only within --allowed, 1 otherwise, 2 when the check could not run.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_names(lyp):
    """Names of layer/datatype pairs from a KLayout layer properties file, such as 'M2 drawing'."""
    names = {}
    for props in ElementTree.parse(lyp).getroot().iter("properties"):
        name = props.findtext("name") or ""
        source = props.findtext("source") or ""
        match = re.match(r"(\d+)/(\d+)@", source)
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(.*)", name)
        if match and label:
            names[(int(match.group(1)), int(match.group(2)))] = label.group(1).strip()
    return names


def shapes_of(cell, layer_index):
    found = set()
    for shape in cell.shapes(layer_index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            found.add(("p", str(shape.polygon)))
        elif shape.is_text():
            found.add(("t", str(shape.text)))
        else:
            found.add(("o", str(shape)))
    return found


def placements(cell, layout):
    found = set()
    for inst in cell.each_inst():
        found.add((layout.cell(inst.cell_index).name, str(inst.cplx_trans), inst.is_regular_array() and str(inst.a),
                   inst.is_regular_array() and str(inst.b), inst.is_regular_array() and (inst.na, inst.nb)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--start", required=True, help="GDS of the start database")
    parser.add_argument("--final", required=True, help="GDS of the changed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyp", required=True, help="KLayout layer properties, for the layer names")
    parser.add_argument("--allowed", nargs="*", default=[], help="layer names that may change, such as 'M2 drawing'")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        names = layer_names(arguments.lyp)
        start = db.Layout()
        start.read(arguments.start)
        final = db.Layout()
        final.read(arguments.final)
        tops = [start.cell(arguments.top), final.cell(arguments.top)]
        if None in tops:
            raise ValueError(f"no top cell {arguments.top} in both files")
    except Exception as error:  # noqa: BLE001 - any failure to read is a failed check
        print(f"Mask diff: could not run: {error}")
        return 2

    lines = ["# layer layer/datatype only_in_start only_in_final"]
    changed = []
    keys = set()
    for layout in (start, final):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    for key in sorted(keys):
        sets = []
        for layout, top in zip((start, final), tops):
            index = layout.find_layer(key[0], key[1])
            sets.append(set() if index is None else shapes_of(top, index))
        removed = len(sets[0] - sets[1])
        added = len(sets[1] - sets[0])
        if removed or added:
            name = names.get(key, f"{key[0]}/{key[1]}")
            changed.append(name)
            lines.append(f"{name.replace(' ', '_')} {key[0]}/{key[1]} {removed} {added}")

    # Placements of the top cell: a placed cell that holds only metal and via layers is a via of the
    # routing, and counts to those layers; any other is a cell of the base layers.
    def via_layers(layout, name):
        cell = layout.cell(name)
        layers = set()
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                info = layout.get_info(index)
                layers.add(names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}"))
        if layers and all(re.match(r"(M|V)\d", layer) for layer in layers):
            return sorted(layers)
        return None

    base_faults = []
    placed = [placements(top, layout) for layout, top in zip((start, final), tops)]
    via_changes = {}
    base_changes = [0, 0]
    for side, (mine, other, layout) in enumerate(((placed[0], placed[1], start), (placed[1], placed[0], final))):
        for item in mine - other:
            layers = via_layers(layout, item[0])
            if layers is None:
                base_changes[side] += 1
            else:
                for layer in layers:
                    via_changes.setdefault(layer, [0, 0])[side] += 1
    for layer, (removed, added) in sorted(via_changes.items()):
        if layer not in changed:
            changed.append(layer)
        lines.append(f"{layer.replace(' ', '_')} via-cells {removed} {added}")
    if any(base_changes):
        base_faults.append(f"cell placements: {base_changes[0]} only in the start, {base_changes[1]} only in the final")
    for cell in start.each_cell():
        if cell.name == arguments.top:
            continue
        other = final.cell(cell.name)
        if other is None:
            continue
        for key in sorted(keys):
            start_index = start.find_layer(*key)
            final_index = final.find_layer(*key)
            if (set() if start_index is None else shapes_of(cell, start_index)) != \
                    (set() if final_index is None else shapes_of(other, final_index)):
                base_faults.append(f"cell {cell.name} differs on {key[0]}/{key[1]}")
                break
    # Drawn masks of the candidates: flattened, merged, and compared by their difference
    keys_of = {name: key for key, name in names.items()}
    drawn_changed = []
    for name in changed:
        key = keys_of.get(name)
        if key is None:
            match = re.match(r"(\d+)/(\d+)$", name)
            if not match:
                base_faults.append(f"no layer/datatype for {name}")
                continue
            key = (int(match.group(1)), int(match.group(2)))
        regions = []
        for layout, top in zip((start, final), tops):
            index = layout.find_layer(key[0], key[1])
            regions.append(db.Region() if index is None else db.Region(top.begin_shapes_rec(index)).merged())
        difference = regions[0] ^ regions[1]
        area = difference.area() * start.dbu * start.dbu
        if difference.is_empty():
            lines.append(f"# {name}: shapes differ, drawn mask equal")
        else:
            drawn_changed.append(name)
            lines.append(f"# {name}: drawn mask differs over {area:.4f} um2")
    changed = drawn_changed
    lines += [f"# base: {fault}" for fault in base_faults]
    outside = [name for name in changed if name not in arguments.allowed]
    lines.append(f"# masks changed: {', '.join(changed) if changed else 'none'}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if base_faults:
        print(f"Mask diff: FAIL not metal-only ({'; '.join(base_faults)})")
        return 1
    if outside:
        print(f"Mask diff: FAIL masks changed outside the allowed list: {', '.join(outside)}")
        return 1
    print(f"Mask diff: pass, {len(changed)} masks changed, metal-only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
