#!/usr/bin/env python3
"""Placement picture of an ECO: the cells of the finished core, with those that the start lacks (or, with --changed, holds with another master or place) drawn in red."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(def_path):
    text = Path(def_path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    cells = {match[1]: (match[2], int(match[3]) / units, int(match[4]) / units) for match in COMPONENT.finditer(text)}
    return cells, [int(value) / units for value in die.groups()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="finished DEF of the ECO")
    parser.add_argument("--start", required=True, help="DEF that the ECO started from")
    parser.add_argument("--lef", action="append", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="area in um")
    parser.add_argument("--marker", type=float, default=0.0, help="draw each new cell at least this wide, in um")
    parser.add_argument("--changed", action="store_true", help="draw resized and moved cells in red too")
    parser.add_argument("--output", required=True, help="PNG")
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    cells, die = components(arguments.def_path)
    start, _ = components(arguments.start)
    missing = sorted({master for master, _, _ in cells.values()} - set(sizes))
    if missing:
        sys.exit(f"FAIL no size for {', '.join(missing[:5])}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    cell_layer, macro_layer, new_layer = (layout.layer(number, 0) for number in (1, 2, 3))
    new_count = 0
    for name, (master, x, y) in cells.items():
        if master.startswith("sg13g2_fill"):
            continue
        width, height = sizes[master]
        box = db.DBox(x, y, x + width, y + height)
        if name not in start or (arguments.changed and start[name] != (master, x, y)):
            new_count += 1
            grow = max(0.0, (arguments.marker - min(width, height)) / 2)
            top.shapes(new_layer).insert(box.enlarged(grow, grow))
        elif master.startswith("RM_"):
            top.shapes(macro_layer).insert(box)
        else:
            top.shapes(cell_layer).insert(box)
    x0, y0, x1, y1 = die
    edge = (x1 - x0) / 800
    for box in ((x0, y0, x1, y0 + edge), (x0, y1 - edge, x1, y1), (x0, y0, x0 + edge, y1), (x1 - edge, y0, x1, y1)):
        top.shapes(layout.layer(4, 0)).insert(db.DBox(*box))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for number, colour, pattern in ((4, 0x000000, 0), (1, 0xb0b0b0, 0), (2, 0x4060a0, 0), (3, 0xd00000, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    if arguments.area:
        view.zoom_box(db.DBox(*arguments.area))
    else:
        view.zoom_fit()
    view.save_image(arguments.output, 800, 800)
    kind = "new or changed" if arguments.changed else "new"
    print(f"eco picture: {new_count} {kind} cells of {len(cells)} drawn in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
