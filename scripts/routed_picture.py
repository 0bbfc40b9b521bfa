# ============================================================================
# routed_picture.py: PNG of a routed block's wiring from its GDS
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

# Routing layers of the kit's GDS map and their colours
LAYERS = [
    (20, "M2", 0x4060c0),
    (30, "M3", 0x40a040),
    (40, "M4", 0xc08040),
    (50, "M5", 0xc04040),
    (60, "M6", 0x8040c0),
    (70, "M7", 0x40c0c0),
]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: routed_picture.py GDS OUT.png WIDTH")
    gds_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    if not os.path.isfile(gds_path):
        sys.exit(f"routed_picture: missing {gds_path}")

    view = lay.LayoutView()
    view.load_layout(gds_path, True)
    view.clear_layers()
    layout = view.cellview(0).layout()
    for number, name, colour in LAYERS:
        index = layout.find_layer(number, 0)
        if index is None:
            sys.exit(f"routed_picture: no layer {name} ({number}/0) in {gds_path}")
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        props.name = name
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()

    box = view.cellview(0).cell.dbbox()
    height = max(1, round(width * box.height() / box.width()))
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.save_image(png_path, width, height)
    print(f"routed_picture: {png_path} {width} x {height} from {gds_path}")


if __name__ == "__main__":
    main()
