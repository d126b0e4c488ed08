"""Draw the placed layout from its DEF as a small PNG: cells coloured by unit, macros labelled."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# Units in the order of the legend
UNITS = [
    ("u_lanes", "lane array", "#4e79a7"),
    ("u_sequencer", "sequencer", "#f28e2b"),
    ("u_window", "window", "#9c755f"),
    ("u_walker", "walker", "#e15759"),
    ("u_update", "update", "#76b7b2"),
    ("u_consensus", "consensus", "#59a14f"),
    ("u_subread_in", "subread input", "#edc948"),
    ("u_csr", "CSR", "#b07aa1"),
    ("u_counters", "counters", "#ff9da7"),
]
CLOCK = ("clock tree", "#000000")
MARKED = ("marked", "#ff00ff")
CLUSTER = ("spare cluster", "#000080")
# A spare cluster is drawn as a square this wide at the centre of its cells.
CLUSTER_SIZE = 3.0
# A marked cell is drawn this wide and high, so that a single cell shows at the picture's scale.
MARK_SIZE = 2.5
OTHER = ("buffers and glue", "#bab0ac")
MACRO = "#555555"
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL|PHY_)")
MACRO_LABELS = {
    "u_score_mem": "SM",
    "u_trace_mem": "TB",
    "u_node_mem": "node",
    "u_edge_mem": "edge",
}


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_components(def_file):
    units = None
    components = []
    with open(def_file) as design:
        text = design.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section):
        name, master, x, y, orientation = match.groups()
        components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orientation))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die_box = [int(value) / units for value in die.groups()]
    return components, die_box


def colour(text):
    return int(text.lstrip("#"), 16) | 0xFF000000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    parser.add_argument("--mark", nargs="*", default=[],
                        help="files that list instances, one a line, drawn in magenta over the rest")
    parser.add_argument("--clusters", default=None,
                        help="spare list (instance master cluster x_um y_um): each cluster drawn as a navy square")
    args = parser.parse_args()
    marked = set()
    for path in args.mark:
        with open(path) as listing:
            marked.update(line.strip().replace("\\", "") for line in listing if line.strip())

    sizes = read_sizes(args.lef)
    components, die_box = read_components(args.def_file)
    if not components:
        raise SystemExit("picture: no placed components in " + args.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    groups = UNITS + [("clock", CLOCK[0], CLOCK[1]), ("other", OTHER[0], OTHER[1]), ("macro", "macros", MACRO),
                      ("cluster", CLUSTER[0], CLUSTER[1]), ("marked", MARKED[0], MARKED[1])]
    layer_of = {key: layout.layer(number + 1, 0) for number, (key, _, _) in enumerate(groups)}
    label_layer = layout.layer(100, 0)
    outline_layer = layout.layer(101, 0)

    drawn = 0
    for name, master, x, y, orientation in components:
        if SKIPPED.match(name) or SKIPPED.match(master):
            continue
        if master not in sizes:
            raise SystemExit(f"picture: no LEF size for {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        unit = name.split(".")[0]
        if master.startswith("fakeram"):
            key = "macro"
            label = MACRO_LABELS.get(unit, unit)
            index = re.search(r"g_macro\[(\d+)\]", name)
            if index:
                label += index.group(1)
            text = db.DText(label, db.DTrans(box.center()))
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            top.shapes(label_layer).insert(text)
        elif any(unit == entry[0] for entry in UNITS):
            key = unit
        elif re.search(r"clk|clock", name, re.IGNORECASE):
            key = "clock"
        else:
            key = "other"
        top.shapes(layer_of[key]).insert(box)
        if name in marked:
            top.shapes(layer_of["marked"]).insert(db.DBox(box.center(), box.center()).enlarged(MARK_SIZE / 2, MARK_SIZE / 2))
            marked.discard(name)
        drawn += 1
    top.shapes(outline_layer).insert(db.DBox(*die_box))
    if args.clusters:
        members = {}
        placed = {name: (x, y) for name, _, x, y, _ in components}
        with open(args.clusters) as listing:
            for line in listing:
                words = line.split()
                if len(words) != 5 or words[0].startswith("#"):
                    continue
                if words[0] not in placed:
                    raise SystemExit(f"picture: spare {words[0]} is not in the DEF")
                members.setdefault(words[2], []).append(placed[words[0]])
        for points in members.values():
            centre = db.DPoint(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            top.shapes(layer_of["cluster"]).insert(db.DBox(centre, centre).enlarged(CLUSTER_SIZE / 2, CLUSTER_SIZE / 2))
        print(f"picture: {len(members)} spare clusters")
    if marked:
        raise SystemExit(f"picture: {len(marked)} marked instances are not in the DEF, such as {sorted(marked)[0]}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "6")
    view.set_config("text-color", "#ffffff")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for key, _, fill in groups:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer_of[key]).layer}/0@{index + 1}"
        properties.fill_color = colour(fill)
        properties.frame_color = colour(fill)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    for number, frame in ((100, "#ffffff"), (101, "#000000")):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.frame_color = colour(frame)
        properties.text_color = colour(frame) if number == 100 else colour("#000000")
        properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(*die_box).enlarged(2.0, 2.0))

    height = round(args.width * (die_box[3] - die_box[1] + 4) / (die_box[2] - die_box[0] + 4))
    view.save_image(args.out, args.width, height)
    print(f"picture: drew {drawn} instances into {args.out}, {args.width} x {height} px")


if __name__ == "__main__":
    main()
