#!/usr/bin/env python3
"""Floorplan picture of a placed or routed DEF: outline, notch, macros with
their names, standard cells and pins by interface, without wiring."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


# LEF AND DEF
def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            block = re.search(r"CLASS\s+BLOCK", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), bool(block))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(float(x) / units, float(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        if place:
            components.append((match.group(1), match.group(2), float(place.group(1)) / units,
                               float(place.group(2)) / units, place.group(3)))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)(.*?);", section, re.S):
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
        if place and "USE POWER" not in match.group(2) and "USE GROUND" not in match.group(2):
            pins.append((match.group(1), float(place.group(1)) / units, float(place.group(2)) / units))
    return die, components, pins


# PICTURE
PIN_GROUPS = [
    ("coord_", "#c0392b", "coordinate chain"),
    ("ring_", "#8e44ad", "register ring"),
    ("img_", "#1f6fb2", "image bus"),
    ("res_", "#16a085", "result stream"),
    ("scan_", "#7f8c8d", "scan"),
    ("", "#d35400", "clocks and resets"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components, pins = read_def(args.def_file)
    xs = [x for x, y in die]
    ys = [y for x, y in die]
    width = max(xs) - min(xs)
    height = max(ys) - min(ys)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {name: layout.layer(number, 0, name) for number, name in enumerate(
        ["outline", "notch", "cells", "macros", "labels", "legend"] + [g[2] for g in PIN_GROUPS], start=1)}

    def box(layer, x0, y0, x1, y1):
        top.shapes(layers[layer]).insert(db.DBox(x0, y0, x1, y1))

    # Texts are drawn as polygons of the vector font, so they scale and turn
    font = db.TextGenerator.default_generator()

    def text(layer, x, y, string, size, upright=False):
        glyphs = font.text(string, layout.dbu, size)
        bounds = glyphs.bbox()
        glyphs.move(-bounds.center().x, -bounds.center().y)
        if upright:
            glyphs.transform(db.Trans(1, False, 0, 0))
        glyphs.move(int(round(x / layout.dbu)), int(round(y / layout.dbu)))
        top.shapes(layers[layer]).insert(glyphs)

    top.shapes(layers["outline"]).insert(db.DPolygon([db.DPoint(x, y) for x, y in die]))

    # Notch: the box minus the L
    box_region = db.Region(db.Box(int(min(xs) * 1000), int(min(ys) * 1000), int(max(xs) * 1000), int(max(ys) * 1000)))
    notch = box_region - db.Region(db.Polygon([db.Point(int(x * 1000), int(y * 1000)) for x, y in die]))
    top.shapes(layers["notch"]).insert(notch)
    notch_box = notch.bbox().to_dtype(0.001)
    text("labels", notch_box.center().x, notch_box.center().y, "notch: thermal sensor", 3.0)

    # Standard cells and macros; taps and fillers are left out
    for name, master, x, y, orient in components:
        if master not in sizes or re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        cell_width, cell_height, is_block = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if is_block:
            box("macros", x, y, x + cell_width, y + cell_height)
            # Names run up the tall macros
            label = name.split(".")[-2] if "." in name else name
            text("labels", x + cell_width / 2 - 1.6, y + cell_height / 2, label, 3.0, upright=True)
            text("labels", x + cell_width / 2 + 2.0, y + cell_height / 2, master, 2.2, upright=True)
        else:
            box("cells", x, y, x + cell_width, y + cell_height)

    # Pins, drawn as markers across the edge
    marker = 1.2
    for name, x, y in pins:
        group = next(g for g in PIN_GROUPS if name.startswith(g[0]))
        box(group[2], x - marker / 2, y - marker / 2, x + marker / 2, y + marker / 2)

    # Legend below the die
    legend_y = min(ys) - 8.0
    step = width / len(PIN_GROUPS)
    for index, (prefix, color, label) in enumerate(PIN_GROUPS):
        x = min(xs) + step * index
        box(label, x, legend_y - 1.5, x + 3.0, legend_y + 1.5)
        text("legend", x + 4.5 + len(label) * 0.75, legend_y, label, 2.6)
    text("legend", min(xs) + width / 2, max(ys) + 5.0,
         "cie: %.3f x %.3f um; west: coordinates and ring in, east: out, south: image bus and results"
         % (width, height), 2.8)

    # Rendering
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()

    def style(name, fill, frame, pattern=0, width=1, text_color=None):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
        properties.fill_color = int(fill.lstrip("#"), 16)
        properties.frame_color = int(frame.lstrip("#"), 16)
        properties.dither_pattern = pattern
        properties.width = width
        properties.name = name
        view.insert_layer(view.end_layers(), properties)

    style("notch", "#d0d0d0", "#808080", pattern=5)
    style("cells", "#9fb8d8", "#9fb8d8", pattern=0, width=0)
    style("macros", "#f6d7a7", "#6b4a12", pattern=0, width=2)
    style("outline", "#ffffff", "#000000", pattern=1, width=2)
    for prefix, color, label in PIN_GROUPS:
        style(label, color, color, pattern=0)
    style("labels", "#202020", "#202020", width=0)
    style("legend", "#202020", "#202020", width=0)

    view.max_hier()
    margin = 0.04 * width
    view.zoom_box(db.DBox(min(xs) - margin, min(ys) - 14.0, max(xs) + margin, max(ys) + 10.0))
    pixels_high = int(args.width * (height + 24.0) / (width + 2 * margin))
    view.save_image(args.out, args.width, pixels_high)


if __name__ == "__main__":
    main()
