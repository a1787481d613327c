#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal, ROUND_CEILING, ROUND_FLOOR, ROUND_HALF_EVEN

HEADER = "pin,edge,layer,offset_um"

# TRACK GRID
# M4 (horizontal) and M5 (vertical) tracks of the platform: first track
# and pitch in um. Every pin sits on one.
TRACK_ORIGIN = Decimal("0.012")
TRACK_PITCH = Decimal("0.048")

# GROUPS
# Each group keeps release 1.1's pins, order and spacing along its edge and
# moves as one piece to the place that its anchor gives in the new outline.
#   side:   the west and east pins, the lowest one a pin pitch above the
#           core's south edge, so that the group lies as far as it can
#           below the macro row (the chain then runs straight east)
#   image:  the image bus, from 5% of the die width, as in release 1.1
#   clock:  scan, clock and reset pins, with clk at the middle of the edge
#   result: the intensity stream, centred under the notch's arm
GROUPS = (
    ("side", ("west", "east"), r"^(ring|coord)_[we]_"),
    ("image", ("south",), r"^img_"),
    ("clock", ("south",), r"^(scan_|clk$|ring_clk$|rst_n$|ring_rst_n$)"),
    ("result", ("south",), r"^res_"),
)


class PinError(Exception):
    pass


def read_order(path):
    pins = []
    header_seen = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if not header_seen:
                if line != HEADER:
                    raise PinError(f"{path}:{number}: the header is not {HEADER}")
                header_seen = True
                continue
            fields = line.split(",")
            if len(fields) != 4:
                raise PinError(f"{path}:{number}: cannot read '{line}'")
            name, edge, layer, offset = fields
            pins.append((name, edge, layer, Decimal(offset)))
    if not pins:
        raise PinError(f"{path} lists no pins")
    return pins


def track_at_or_above(value):
    steps = ((value - TRACK_ORIGIN) / TRACK_PITCH).to_integral_value(rounding=ROUND_CEILING)
    return TRACK_ORIGIN + steps * TRACK_PITCH


def track_nearest(value):
    steps = ((value - TRACK_ORIGIN) / TRACK_PITCH).to_integral_value(rounding=ROUND_HALF_EVEN)
    return TRACK_ORIGIN + steps * TRACK_PITCH


def track_at_or_below(value):
    steps = ((value - TRACK_ORIGIN) / TRACK_PITCH).to_integral_value(rounding=ROUND_FLOOR)
    return TRACK_ORIGIN + steps * TRACK_PITCH


def main():
    parser = argparse.ArgumentParser(description="Pin positions of the compact outline from release 1.1's pin order.")
    parser.add_argument("--order", required=True, help="release 1.1's pin order file")
    parser.add_argument("--die", nargs=2, type=Decimal, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--notch", nargs=2, type=Decimal, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--margin", type=Decimal, required=True, help="die to core margin in um")
    parser.add_argument("--pitch", type=Decimal, required=True, help="pin pitch in um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    die_width, die_height = arguments.die
    notch_width, notch_height = arguments.notch
    notch_floor = die_height - notch_height
    pins = read_order(arguments.order)

    # ANCHORS
    # The offset of each group's first pin along its edge in the new outline
    grouped = {}
    for name, edge, layer, offset in pins:
        matches = [group for group, edges, pattern in GROUPS if edge in edges and re.search(pattern, name)]
        if len(matches) != 1:
            raise PinError(f"{name} on the {edge} edge falls in {len(matches)} groups")
        grouped.setdefault(matches[0], []).append((name, edge, layer, offset))

    starts = {}
    side = grouped["side"]
    starts["side"] = track_at_or_above(arguments.margin + arguments.pitch)
    image = grouped["image"]
    old_width = None
    clock = grouped["clock"]
    clk_offset = next(offset for name, _, _, offset in clock if name == "clk")
    old_width = 2 * clk_offset
    first_image = min(offset for *_, offset in image)
    starts["image"] = track_at_or_above(die_width * first_image / old_width)
    clock_start = min(offset for *_, offset in clock)
    starts["clock"] = track_nearest(die_width / 2) - (clk_offset - clock_start)
    result = grouped["result"]
    result_span = max(offset for *_, offset in result) - min(offset for *_, offset in result)
    arm_middle = die_width - notch_width / 2
    starts["result"] = track_at_or_below(arm_middle - result_span / 2)

    placed = {}
    for group, members in grouped.items():
        by_edge = {}
        for name, edge, layer, offset in members:
            by_edge.setdefault(edge, []).append((name, layer, offset))
        for edge, edge_pins in by_edge.items():
            origin = min(offset for *_, offset in edge_pins)
            for name, layer, offset in edge_pins:
                placed[name] = (edge, layer, starts[group] + offset - origin)

    # LIMITS
    # West and east pins below the notch floor, south pins on the edge,
    # result pins under the notch's arm, pins on tracks
    for name, (edge, layer, offset) in placed.items():
        if (offset - TRACK_ORIGIN) % TRACK_PITCH != 0:
            raise PinError(f"{name} at {offset} um is off the track grid")
        if edge in ("west", "east") and not arguments.margin <= offset <= notch_floor - arguments.margin:
            raise PinError(f"{name} at {offset} um is not below the notch floor of {notch_floor} um")
        if edge == "south" and not 0 < offset < die_width:
            raise PinError(f"{name} at {offset} um lies beyond the south edge")
    for name, (edge, layer, offset) in placed.items():
        if name.startswith("res_") and offset < die_width - notch_width:
            raise PinError(f"{name} at {offset} um is not under the notch's arm")

    with open(arguments.out, "w") as file:
        file.write(f"# Generated by flow/compact_pins.py from {arguments.order} for a die of {die_width} x "
                   f"{die_height} um with a notch of {notch_width} x {notch_height} um\n")
        file.write("# offset_um is the pin centre along its edge: y on the west and east edges, x on the south edge\n")
        file.write(HEADER + "\n")
        for name, edge, layer, _ in pins:
            placed_edge, placed_layer, offset = placed[name]
            file.write(f"{name},{placed_edge},{placed_layer},{offset:.3f}\n")
    for group, members in grouped.items():
        offsets = [placed[name][2] for name, *_ in members]
        print(f"compact_pins: {group}: {len(members)} pins from {min(offsets):.3f} to {max(offsets):.3f} um")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PinError, OSError, ValueError) as error:
        print(f"compact_pins: FAIL, {error}")
        sys.exit(1)
