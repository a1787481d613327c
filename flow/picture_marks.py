#!/usr/bin/env python3
"""Marks on a layout picture: an outlined box with its name for each row of
a table (group, x0_um, y0_um, x1_um, y1_um, cells), laid on a picture that
shows a known area of the layout (x0 y0 x1 y1 in um, edge to edge).
flow/picture_routed.tcl writes both for the spare cells' groups."""

import argparse
import csv
import sys

import klayout.db as db
import klayout.lay as lay

MARK = 0xffffff
BACK = 0x000000


def main():
    parser = argparse.ArgumentParser(description="Boxes and names of groups of cells on a layout picture.")
    parser.add_argument("--picture", required=True, help="the layout picture, a PNG")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the layout area that the picture shows, in um")
    parser.add_argument("--marks", required=True, help="table: group, x0_um, y0_um, x1_um, y1_um[, cells]")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    image = lay.Image(arguments.picture)
    if image.width() == 0 or image.height() == 0:
        sys.exit(f"picture_marks: cannot read {arguments.picture}")
    area = db.DBox(*arguments.area)
    # Square pixels of the picture's width, so that the viewer copies each
    # pixel once; the image's lower left corner is its origin.
    pixel = area.width() / image.width()
    view_area = db.DBox(area.left, area.bottom, area.left + pixel * image.width(),
                        area.bottom + pixel * image.height())
    image.pixel_width = pixel
    image.pixel_height = pixel
    image.trans = db.DCplxTrans(1.0, 0.0, False, area.left, area.bottom)

    with open(arguments.marks) as file:
        groups = [(row["group"], db.DBox(float(row["x0_um"]), float(row["y0_um"]), float(row["x1_um"]),
                                          float(row["y1_um"]))) for row in csv.DictReader(file)]
    if not groups:
        sys.exit(f"picture_marks: {arguments.marks} holds no groups")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("marks")
    boxes = layout.layer(1, 0, "boxes")
    backs = layout.layer(2, 0, "backs")
    names = layout.layer(3, 0, "names")
    font = db.TextGenerator.default_generator()
    height = 7.0 * pixel
    least = 4.0 * pixel
    for name, box in groups:
        # A box at least a few pixels across, so a single cell still shows
        if box.width() < least or box.height() < least:
            box = db.DBox(box.center().x - max(box.width(), least) / 2, box.center().y - max(box.height(), least) / 2,
                          box.center().x + max(box.width(), least) / 2, box.center().y + max(box.height(), least) / 2)
        top.shapes(boxes).insert(box)
        # The name above the box, or below it at the top of the area
        glyphs = font.text(name, layout.dbu, height / 0.7)
        bounds = glyphs.bbox()
        x = min(max(box.center().x, area.left + bounds.width() * layout.dbu / 2 + 2 * pixel),
                area.right - bounds.width() * layout.dbu / 2 - 2 * pixel)
        y = box.top + height
        if y + height > area.top:
            y = box.bottom - height
        glyphs.move(-bounds.center().x + round(x / layout.dbu), -bounds.center().y + round(y / layout.dbu))
        top.shapes(backs).insert(glyphs.bbox().enlarged(round(1.5 * pixel / layout.dbu)))
        top.shapes(names).insert(glyphs)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    view.insert_image(image)
    for layer, fill, frame, pattern, width in [(boxes, MARK, MARK, 1, 2), (backs, BACK, MARK, 0, 1),
                                               (names, MARK, MARK, 0, 0)]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(view_area)
    view.save_image(arguments.out, image.width(), image.height())
    print(f"picture_marks: {len(groups)} groups on {arguments.out} ({image.width()} x {image.height()})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
