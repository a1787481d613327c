#!/usr/bin/env python3
"""Maps of the block drawn from the tables that the tools write: the static
drop of one rail (the voltage table of an IR analysis: instance, terminal,
layer, x, y, voltage), or the usage of the global route's gcells (the heat
map that flow/picture_congestion.tcl dumps: x0, y0, x1, y1, percent).

The map is drawn on the block's outline from the DEF, with the notch
hatched, the macros outlined and named, axes in um and a colour scale that
names its values. IR: the worst drop of the nodes in each square tile, in
steps of 0.05% of the supply up to a top of 1% (0.1% up to 3%), with the
worst node marked; tiles without a node are white. Congestion: each
gcell's usage in steps of 10% of its capacity. Values above the scale's
top have a colour of their own. Without a DEF, --die and --notch give the
outline, and no macros are drawn."""

import argparse
import csv
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay


# COLOURS
# Blue for none, through cyan, green and yellow, to red at the scale's top
STOPS = [(0.0, (40, 40, 150)), (0.2, (40, 110, 230)), (0.35, (40, 190, 220)), (0.5, (60, 200, 110)),
         (0.65, (170, 215, 50)), (0.8, (250, 200, 40)), (0.9, (240, 120, 30)), (1.0, (200, 30, 30))]
OVER_COLOUR = "#c000c0"


def ramp(share):
    share = min(max(share, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return "#%02x%02x%02x" % tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return "#%02x%02x%02x" % STOPS[-1][1]


# LEF AND DEF
def read_blocks(paths):
    """Sizes of the LEF macros of class BLOCK, by name."""
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size and re.search(r"CLASS\s+BLOCK", match.group(2)):
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, blocks):
    """Outline (points in um) and the placed macros (label, master, box)."""
    units = 1000.0
    die = None
    macros = []
    statement = ""
    in_components = False
    with open(path) as handle:
        for line in handle:
            if not in_components:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    statement = line
                    while ";" not in statement:
                        statement += next(handle)
                    die = [(float(x) / units, float(y) / units)
                           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
                    statement = ""
                elif line.startswith("COMPONENTS "):
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            fields = statement.split()
            statement = ""
            if len(fields) < 3 or fields[2] not in blocks:
                continue
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", " ".join(fields))
            if not place:
                continue
            width, height = blocks[fields[2]]
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = float(place.group(1)) / units, float(place.group(2)) / units
            name = fields[1].replace("\\", "")
            parts = name.split(".")
            label = parts[-2] if len(parts) > 1 and parts[-1] == "u_macro" else parts[-1]
            macros.append((label, fields[2], db.DBox(x, y, x + width, y + height)))
    if not die:
        sys.exit(f"picture: {path} has no DIEAREA")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return die, macros


# PICTURE
class Picture:
    """Shapes in um on named layers, drawn in the order the layers were made
    (later on top), and saved as a PNG by KLayout's viewer."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("map")
        self.layers = {}
        self.styles = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, name, fill, frame=None, pattern=0, width=0):
        if name not in self.layers:
            self.layers[name] = self.layout.layer(len(self.layers) + 1, 0, name)
            self.styles.append((name, fill, frame or fill, pattern, width))
        return name

    def shapes(self, name):
        return self.top.shapes(self.layers[name])

    def box(self, name, x0, y0, x1, y1):
        self.shapes(name).insert(db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    def text(self, name, x, y, string, height, anchor="c", upright=False, back=None):
        """Text of capital height in um; anchor l, c or r along the text,
        centred across it. back names a layer for a box behind the text."""
        glyphs = self.font.text(string, self.layout.dbu, height / 0.7)
        bounds = glyphs.bbox()
        shift_x = {"l": bounds.left, "c": bounds.center().x, "r": bounds.right}[anchor]
        glyphs.move(-shift_x, -bounds.center().y)
        if upright:
            glyphs.transform(db.Trans(1, False, 0, 0))
        glyphs.move(round(x / self.layout.dbu), round(y / self.layout.dbu))
        if back:
            self.shapes(back).insert(glyphs.bbox().enlarged(round(0.3 * height / self.layout.dbu)))
        self.shapes(name).insert(glyphs)
        return glyphs.bbox().to_dtype(self.layout.dbu)

    def save(self, path, area, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        index = view.create_layout(True)
        view.cellview(index).layout().assign(self.layout)
        view.cellview(index).cell = view.cellview(index).layout().top_cell()
        for name, fill, frame, pattern, frame_width in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(self.layers[name]).layer}/0@1"
            properties.fill_color = int(fill.lstrip("#"), 16)
            properties.frame_color = int(frame.lstrip("#"), 16)
            properties.dither_pattern = pattern
            properties.width = frame_width
            properties.name = name
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.zoom_box(area)
        height = round(width * area.height() / area.width())
        view.save_image(path, width, height)
        return width, height


def draw(arguments, die, macros, tiles, scale, caption, title, worst=None):
    """tiles: (x0, y0, x1, y1, value); scale: (step, count, label format,
    label every so many steps); title: lines; worst: (x, y, text) marked
    on the map. A value falls in the step whose top it does not pass."""
    picture = Picture()
    step, count, label_format, every = scale
    bins = [picture.layer(f"bin{index}", ramp((index + 0.5) / count)) for index in range(count)]
    over = picture.layer("over", OVER_COLOUR)
    outline = db.Polygon([db.Point(round(x * 1000), round(y * 1000)) for x, y in die])
    regions = {}
    for x0, y0, x1, y1, value in tiles:
        index = min(max(math.ceil(value / step - 1e-9) - 1, 0), count)
        regions.setdefault(index, db.Region()).insert(
            db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000)))
    for index, region in regions.items():
        picture.shapes(over if index >= count else bins[index]).insert(region & db.Region(outline))

    xs = [x for x, y in die]
    ys = [y for x, y in die]
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)
    width = right - left
    size = width / 85.0
    mark = 0.6 * size
    notch = db.Region(db.Box(round(left * 1000), round(bottom * 1000), round(right * 1000), round(top * 1000))) \
        - db.Region(outline)

    # Notch, macros and outline, then the texts on them
    picture.layer("notch", "#d8d8d8", "#707070", pattern=5, width=1)
    picture.shapes("notch").insert(notch)
    ir = arguments.voltages is not None
    picture.layer("macro", "#e4e4e4" if ir else "#ffffff", "#000000", pattern=0 if ir else 1, width=2)
    for label, master, box in macros:
        picture.box("macro", box.left, box.bottom, box.right, box.top)
    picture.layer("outline", "#ffffff", "#000000", pattern=1, width=2)
    picture.shapes("outline").insert(outline)
    picture.layer("back", "#ffffff", "#606060", width=1)
    picture.layer("text", "#000000")
    for polygon in notch.each():
        box = polygon.bbox().to_dtype(0.001)
        height = min(1.2 * size, box.width() / (0.84 * 20 * 1.1))
        picture.text("text", box.center().x, box.center().y + 0.9 * height, "notch", height)
        picture.text("text", box.center().x, box.center().y - 0.9 * height, "(outside the block)", height)
    for label, master, box in macros:
        back = None if ir else "back"
        height = min(1.3 * size, box.width() / 3.2)
        picture.text("text", box.center().x - 0.6 * height, box.center().y, label, height, upright=True, back=back)
        picture.text("text", box.center().x + 0.8 * height, box.center().y, master, 0.75 * height, upright=True,
                     back=back)

    # Worst node
    if worst:
        x, y, string = worst
        ring = 1.4 * size
        picture.layer("ring", "#ffffff", "#000000", pattern=1, width=3)
        picture.box("ring", x - ring / 2, y - ring / 2, x + ring / 2, y + ring / 2)
        side = "r" if x > left + 0.7 * width else "l"
        label_x = x - 0.8 * ring if side == "r" else x + 0.8 * ring
        label_y = y - 0.9 * ring if y > top - 3 * ring else y
        picture.text("text", label_x, label_y, string, size, anchor=side, back="back")

    # Axes in um
    tick = 20.0 if width > 120 else 10.0
    value = 0.0
    while value <= width + 1e-6:
        picture.box("text", left + value - 0.08 * mark, bottom - mark, left + value + 0.08 * mark, bottom)
        picture.text("text", left + value, bottom - mark - 0.9 * size, "%g" % value, size)
        value += tick
    picture.text("text", right + 1.0 * size, bottom - mark - 0.9 * size, "um", size, anchor="l")
    value = 0.0
    while value <= top - bottom + 1e-6:
        picture.box("text", left - mark, bottom + value - 0.08 * mark, left, bottom + value + 0.08 * mark)
        picture.text("text", left - mark - 0.4 * size, bottom + value, "%g" % value, size, anchor="r")
        value += tick

    # Colour scale below the axis: one box a step, then one for the values
    # over the top
    caption_y = bottom - mark - 3.4 * size
    bar_top = caption_y - 1.2 * size
    bar_bottom = bar_top - 1.8 * size
    labels_y = bar_bottom - 0.5 * mark - 0.9 * size
    cell = 0.75 * width / (count + 2.4)
    picture.text("text", left, caption_y, caption, size, anchor="l")
    for index in range(count):
        picture.box(bins[index], left + index * cell, bar_bottom, left + (index + 1) * cell, bar_top)
    over_x = left + (count + 1.0) * cell
    picture.box(over, over_x, bar_bottom, over_x + 1.4 * cell, bar_top)
    picture.layer("frame", "#ffffff", "#000000", pattern=1, width=1)
    picture.box("frame", left, bar_bottom, left + count * cell, bar_top)
    picture.box("frame", over_x, bar_bottom, over_x + 1.4 * cell, bar_top)
    for index in range(0, count + 1, every):
        x = left + index * cell
        picture.box("text", x - 0.08 * mark, bar_bottom - 0.5 * mark, x + 0.08 * mark, bar_bottom)
        picture.text("text", x, labels_y, label_format % (index * step), size)
    picture.text("text", over_x + 0.7 * cell, labels_y, "> " + label_format % (count * step), size)

    # Key to the other fills, in a row below the scale
    keys = ([("macro", "macro")] if macros else []) + ([("notch", "notch")] if not notch.is_empty() else [])
    if ir:
        keys.insert(0, ("frame", "tile without a node"))
    key_top = labels_y - 1.4 * size
    x = left
    for layer, string in keys:
        picture.box(layer, x, key_top - 1.2 * size, x + 2.4 * size, key_top)
        bounds = picture.text("text", x + 3.2 * size, key_top - 0.6 * size, string, size, anchor="l")
        x = bounds.right + 3.0 * size
    key_bottom = key_top - 1.2 * size

    for index, line in enumerate(title):
        picture.text("text", left + width / 2, top + (1.9 + 1.8 * (len(title) - 1 - index)) * size, line,
                     1.1 * size)
    area = db.DBox(left - mark - 4.0 * size, key_bottom - 1.0 * size,
                   right + 4.0 * size, top + (1.0 + 1.8 * len(title)) * size)
    return picture.save(arguments.out, area, arguments.width)


# MAPS
def ir_map(arguments, die, macros):
    """The worst drop of the nodes in each tile, in percent of the supply."""
    tile = arguments.tile
    worst = {}
    peak = None
    count = 0
    with open(arguments.voltages) as file:
        for row in csv.DictReader(file):
            voltage = float(row["Voltage"])
            drop = voltage if arguments.ground else arguments.supply - voltage
            percent = 100.0 * drop / arguments.supply
            x, y = float(row["X location"]), float(row["Y location"])
            key = (int(x // tile), int(y // tile))
            worst[key] = max(worst.get(key, percent), percent)
            if peak is None or percent > peak[0]:
                peak = (percent, x, y)
            count += 1
    if count == 0:
        sys.exit(f"picture_ir: {arguments.voltages} holds no voltages")
    tiles = [(column * tile, line * tile, (column + 1) * tile, (line + 1) * tile, value)
             for (column, line), value in worst.items()]
    rail = arguments.rail or ("VSS" if arguments.ground else "VDD")
    # The font has capitals only, so volts are written out, never as mV.
    title = [f"{rail} static IR drop", f"worst node {peak[0]:.3f}% of {arguments.supply:g} V "
             f"({peak[0] * arguments.supply * 10:.2f} millivolts) at ({peak[1]:.1f}, {peak[2]:.1f}) um"]
    if arguments.limit_pct:
        title[1] += f"; sign-off limit {arguments.limit_pct:g}%"
    if arguments.title:
        title[0] = f"{arguments.title}: {title[0]}"
    step = 0.05 if arguments.scale_pct <= 1.0 else 0.1 if arguments.scale_pct <= 3.0 else 0.5
    steps = round(arguments.scale_pct / step)
    caption = (f"{rail} drop, worst node in each {tile:g} um tile, % of {arguments.supply:g} V "
               f"({arguments.scale_pct:g}% = {arguments.scale_pct * arguments.supply * 10:g} millivolts)")
    size = draw(arguments, die, macros, tiles, (step, steps, "%.1f", 2 if steps > 12 else 1), caption, title,
                (peak[1], peak[2], f"worst {peak[0]:.2f}%"))
    print(f"picture_ir: {count} nodes, worst drop {peak[0]:.3f}% of {arguments.supply} V at "
          f"({peak[1]:.1f}, {peak[2]:.1f}) um, scale 0 to {arguments.scale_pct}%, {arguments.out} "
          f"({size[0]} x {size[1]})")


def congestion_map(arguments, die, macros):
    """Each gcell's usage in percent; gcells outside the outline are left
    out. The figures in the title leave out the gcells over the macros,
    whose blocked layers count as used, and those cut by the outline."""
    outline = db.Region(db.Polygon([db.Point(round(x * 1000), round(y * 1000)) for x, y in die]))
    blocked = db.Region()
    for label, master, box in macros:
        blocked.insert(db.Box(round(box.left * 1000), round(box.bottom * 1000), round(box.right * 1000),
                              round(box.top * 1000)))
    tiles = []
    free = []
    with open(arguments.congestion) as file:
        rows = csv.reader(file)
        next(rows)
        for row in rows:
            x0, y0, x1, y1, value = (float(field) for field in row[:5])
            box = db.Region(db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000)))
            if (box & outline).area() * 2 < box.area():
                continue
            tiles.append((x0, y0, x1, y1, value))
            if (box - outline).is_empty() and (box & blocked).is_empty():
                free.append(value)
    if not tiles:
        sys.exit(f"picture_ir: {arguments.congestion} holds no gcells")
    gcell = tiles[0][2] - tiles[0][0]
    over_90 = sum(value > 90.0 for value in free)
    over_100 = sum(value > 100.0 for value in free)
    title = ["global route congestion", f"outside the macros: most {max(free):.1f}%, {over_90} of {len(free)} "
             f"gcells over 90%, {over_100} over 100%"]
    if arguments.title:
        title[0] = f"{arguments.title}: {title[0]}"
    caption = f"usage of each {gcell:.2f} um gcell, % of its routing capacity (router's heat map)"
    size = draw(arguments, die, macros, tiles, (10.0, 10, "%g", 1), caption, title)
    print(f"picture_ir: {len(tiles)} gcells; outside the macros most {max(free):.1f}%, {over_90} over 90%, "
          f"{over_100} over 100%; {arguments.out} ({size[0]} x {size[1]})")


def main():
    parser = argparse.ArgumentParser(description="Map of a rail's static drop or of the global route's usage.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--voltages", help="voltage table of an IR analysis")
    source.add_argument("--congestion", help="gcell table x0,y0,x1,y1,percent of a global route")
    parser.add_argument("--def", dest="def_file", help="layout: outline and macros")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="without --def: the outline's box, without macros")
    parser.add_argument("--notch", nargs=2, type=float, default=(0.0, 0.0), metavar=("WIDTH", "HEIGHT"),
                        help="without --def: the north-east notch cut from the box")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros (those of class BLOCK)")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage of the rail, in V")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground: its drop is the voltage itself")
    parser.add_argument("--rail", help="the rail's name in the texts (VDD, or VSS with --ground)")
    parser.add_argument("--tile", type=float, default=0.6, help="tile size in um")
    parser.add_argument("--scale-pct", type=float, default=2.0, help="drop in percent of supply at the scale's top")
    parser.add_argument("--limit-pct", type=float, help="the sign-off limit of the drop, named in the title")
    parser.add_argument("--title", help="what the map is of, put before its figures")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.def_file:
        die, macros = read_def(arguments.def_file, read_blocks(arguments.lef))
        if not macros:
            print(f"picture_ir: no macros placed in {arguments.def_file} are in the LEFs given", file=sys.stderr)
    elif arguments.die:
        (width, height), (notch_width, notch_height) = arguments.die, arguments.notch
        die = [(0.0, 0.0), (0.0, height), (width - notch_width, height), (width - notch_width, height - notch_height),
               (width, height - notch_height), (width, 0.0)]
        macros = []
    else:
        parser.error("the outline comes from --def or --die")
    if arguments.voltages:
        ir_map(arguments, die, macros)
    else:
        congestion_map(arguments, die, macros)
    return 0


if __name__ == "__main__":
    sys.exit(main())
