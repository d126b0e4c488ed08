"""Draw the routed layout from its GDS as a small PNG."""

import argparse

import klayout.db as db
import klayout.lay as lay

# Signal layers of the kit's layer map, each in a colour of its own, and the die outline. The supply
# straps on M8 and M9 would hide the routing and are left out.
LAYERS = [
    ("M2", 20, "#4e79a7"),
    ("M3", 30, "#59a14f"),
    ("M4", 40, "#f28e2b"),
    ("M5", 50, "#e15759"),
    ("M6", 60, "#76b7b2"),
    ("M7", 70, "#b07aa1"),
]
OUTLINE = 235


def colour(text):
    return int(text.lstrip("#"), 16) | 0xFF000000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    index = view.load_layout(args.gds, False)
    view.clear_layers()
    for name, number, fill in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.name = name
        properties.fill_color = colour(fill)
        properties.frame_color = colour(fill)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{OUTLINE}/0@{index + 1}"
    properties.frame_color = colour("#000000")
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()

    box = view.cellview(index).layout().top_cell().dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"picture: wrote {args.out}, {args.width} x {height} px")


if __name__ == "__main__":
    main()
