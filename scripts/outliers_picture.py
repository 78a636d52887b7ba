#!/usr/bin/env python3
"""Draw the routed die with the cells of the release 1.1 ECO marked in colour."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
DIE = re.compile(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
FLOP = re.compile(r"\.u_lane\.outliers\\?\[")

# layer, fill, frame, legend text; later layers are drawn over earlier ones
LAYERS = {
    "cells": (1, 0xcfcfcf, 0xcfcfcf, None),
    "macros": (2, 0xe6e6e6, 0x707070, None),
    "die": (3, None, 0x404040, None),
    "logic": (4, 0xe31a1c, 0x9e1214, "logic gates"),
    "scan": (5, 0xff9f00, 0xb36f00, "scan buffers"),
    "flops": (6, 0x1f5fd6, 0x143e8c, "outlier flops"),
    "legend": (7, None, 0x202020, None),
}
NEW = ["logic", "scan", "flops"]


def read_lefs(paths):
    """Size in DEF units and whether the master is a block, by master name."""
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = [0.0, 0.0, False]
            elif name and words[0] == "SIZE":
                masters[name][0:2] = float(words[1]), float(words[3])
            elif name and words[0] == "CLASS":
                masters[name][2] = words[1] == "BLOCK"
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return masters


def read_def(path):
    """Die box, units and the placed components as (name, master, x, y, orientation)."""
    die = units = None
    components = []
    statement = ""
    inside = False
    with open(path) as lines:
        for line in lines:
            if not inside:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif die is None and (match := DIE.search(line)):
                    die = db.Box(*map(int, match.groups()))
                elif units is None and (match := UNITS.search(line)):
                    units = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            if match := COMPONENT.search(statement):
                name, master, x, y, orientation = match.groups()
                components.append((name, master, int(x), int(y), orientation))
            statement = ""
    if die is None or units is None or not inside:
        sys.exit(f"outliers_picture: no DIEAREA, UNITS or COMPONENTS in {path}")
    return die, units, components


def kind(name):
    if name.startswith("outliers_cell_scan"):
        return "scan"
    if name.startswith("outliers_cell"):
        return "logic"
    if FLOP.search(name):
        return "flops"
    return None


def marker(box, size):
    """The box grown about its centre to at least the given size."""
    grow_x = max(0, (size - box.width() + 1) // 2)
    grow_y = max(0, (size - box.height() + 1) // 2)
    return box.enlarged(grow_x, grow_y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=720, help="image width in pixels")
    parser.add_argument("--marker", type=float, default=3.0, help="least marker size in pixels")
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lefs)
    die, units, components = read_def(arguments.def_file)

    # SCALE
    margin = 8
    legend_height = 22
    per_pixel = die.width() / (arguments.width - 2 * margin)
    image_height = round(die.height() / per_pixel) + 2 * margin + legend_height
    frame = db.DBox(die.left - margin * per_pixel, die.bottom - (margin + legend_height) * per_pixel,
                    die.right + margin * per_pixel, die.top + margin * per_pixel) * (1.0 / units)
    least = round(arguments.marker * per_pixel)

    # BOXES
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    shapes = {key: top.shapes(layout.layer(number, 0)) for key, (number, *_) in LAYERS.items()}
    counts = dict.fromkeys(NEW, 0)
    unknown = set()
    for name, master, x, y, orientation in components:
        if PHYSICAL.match(master):
            continue
        if master not in masters:
            unknown.add(master)
            continue
        size_x, size_y, block = masters[master]
        size_x, size_y = round(size_x * units), round(size_y * units)
        if orientation in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        box = db.Box(x, y, x + size_x, y + size_y)
        group = kind(name)
        if group:
            counts[group] += 1
            shapes[group].insert(marker(box, least))
        shapes["macros" if block else "cells"].insert(box)
    if unknown:
        sys.exit(f"outliers_picture: no LEF size for {len(unknown)} masters, such as {sorted(unknown)[:5]}")
    corners = [db.Point(die.left, die.bottom), db.Point(die.left, die.top), db.Point(die.right, die.top),
               db.Point(die.right, die.bottom), db.Point(die.left, die.bottom)]
    shapes["die"].insert(db.Path(corners, 0))

    # LEGEND
    # Swatches and labels sit in the strip below the die. The view's text is a bitmap font
    # about 7 px a character, whatever the zoom.
    swatch = round(8 * per_pixel)
    x = die.left
    y = die.bottom - round((margin + legend_height / 2) * per_pixel) - swatch // 2
    for group in NEW:
        label = f"{LAYERS[group][3]} ({counts[group]})"
        shapes[group].insert(db.Box(x, y, x + swatch, y + swatch))
        text = db.Text(label, db.Trans(x + round(swatch * 1.5), y + swatch // 2))
        text.valign = db.VAlign.VAlignCenter
        shapes["legend"].insert(text)
        x += round((30 + 7 * len(label)) * per_pixel)

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#202020")
    view.show_layout(layout, False)
    view.max_hier()
    for number, fill, frame_color, _ in LAYERS.values():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        if fill is not None:
            properties.fill_color = fill
            properties.dither_pattern = 0
        properties.frame_color = frame_color
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.save_image_with_options(arguments.png_file, arguments.width, image_height, 0, 2, 0, frame, False)
    print(f"outliers_picture: {counts['logic']} logic gates, {counts['scan']} scan buffers and "
          f"{counts['flops']} flops marked, {arguments.width}x{image_height} px to {arguments.png_file}")


if __name__ == "__main__":
    main()
