# ============================================================================
# layout_picture.py: PNG of a placed block from its DEF
# ============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Standard cells carry the library suffix; every other component is a macro
CELL_MARK = "_ASAP7_75t_"

def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes

def read_def(def_path):
    units = None
    die = None
    components = []
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = placed.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((master, int(x), int(y), orient))
    if units is None or die is None:
        sys.exit(f"layout_picture: no UNITS or DIEAREA in {def_path}")
    return units, die, components

def main():
    if len(sys.argv) < 4:
        sys.exit("usage: layout_picture.py DEF OUT.png LEF [LEF ...]")
    def_path, png_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    for path in [def_path] + lef_paths:
        if not os.path.isfile(path):
            sys.exit(f"layout_picture: missing {path}")
    sizes = read_sizes(lef_paths)
    units, die, components = read_def(def_path)
    if not components:
        sys.exit(f"layout_picture: no placed component in {def_path}")

    # Component boxes on two layers
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    cells_layer = layout.layer(1, 0)
    macros_layer = layout.layer(2, 0)
    die_layer = layout.layer(3, 0)
    counts = [0, 0]
    for master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"layout_picture: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if CELL_MARK in master:
            top.shapes(cells_layer).insert(box)
            counts[0] += 1
        else:
            top.shapes(macros_layer).insert(box)
            counts[1] += 1
    x0, y0, x1, y1 = die
    line = round(0.3 * units)
    top.shapes(die_layer).insert(db.Path([db.Point(x0, y0), db.Point(x0, y1), db.Point(x1, y1),
                                          db.Point(x1, y0), db.Point(x0, y0)], line))

    # View
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    view.add_missing_layers()
    colours = {1: (0x3050a0, 0x7090d0), 2: (0x804000, 0xe0a040), 3: (0x000000, 0x000000)}
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        frame, fill = colours[props.source_layer]
        props.frame_color = frame
        props.fill_color = fill
        props.dither_pattern = 0
        layer.next()
    view.zoom_fit()
    width = 1200
    height = max(150, int(width * (y1 - y0) / (x1 - x0)))
    view.save_image(png_path, width, height)
    if not os.path.isfile(png_path) or os.path.getsize(png_path) == 0:
        sys.exit(f"layout_picture: no image written to {png_path}")
    print(f"layout_picture: {png_path} {width}x{height}, {counts[0]} cells, {counts[1]} macros")

if __name__ == "__main__":
    main()
