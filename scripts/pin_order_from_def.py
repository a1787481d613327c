#!/usr/bin/env python3
import argparse
import re
import sys
from dataclasses import dataclass
from decimal import Decimal, InvalidOperation
from pathlib import Path

HEADER = ["pin", "edge", "layer", "offset_um"]
EDGES = ("west", "east", "south", "north")
SUPPLY_USES = ("POWER", "GROUND")


class PinError(Exception):
    pass


@dataclass
class Pin:
    name: str
    edge: str = None
    layer: str = None
    offset: Decimal = None
    problem: str = None


# DEF PINS
# Signal pins by name, each with its edge, layer and the offset of its
# centre along that edge in um, and the names of the supply pins. A pin
# that is unplaced, has more than one shape or touches no edge of the die's
# bounding box keeps a problem instead. Statements this reader does not
# know raise PinError.
def split_pin_statement(words, path):
    if len(words) < 3 or words[0] != "-":
        raise PinError(f"{path}: cannot read the pin statement '{' '.join(words[:8])}'")
    fields = {"shapes": [], "place": None}
    position = 2
    while position < len(words) - 1:
        if words[position] != "+":
            raise PinError(f"{path}: pin {words[1]}: cannot read '{' '.join(words[position:position + 6])}'")
        key = words[position + 1]
        if key in ("NET", "DIRECTION", "USE"):
            fields[key] = words[position + 2]
            position += 3
        elif key in ("SPECIAL", "PORT"):
            position += 2
        elif key == "LAYER":
            shape = words[position + 2:position + 11]
            if (len(shape) != 9 or shape[1] != "(" or shape[4:6] != [")", "("] or shape[8] != ")"
                    or not all(re.fullmatch(r"-?\d+", word) for word in shape[2:4] + shape[6:8])):
                raise PinError(f"{path}: pin {words[1]}: cannot read the shape '{' '.join(shape)}'")
            fields["shapes"].append((shape[0], *map(int, shape[2:4] + shape[6:8])))
            position += 11
        elif key in ("FIXED", "PLACED", "COVER"):
            place = words[position + 2:position + 7]
            if (len(place) != 5 or place[0] != "(" or place[3] != ")"
                    or not all(re.fullmatch(r"-?\d+", word) for word in place[1:3])):
                raise PinError(f"{path}: pin {words[1]}: cannot read the placement '{' '.join(place)}'")
            fields["place"] = (int(place[1]), int(place[2]), place[4])
            position += 7
        else:
            raise PinError(f"{path}: pin {words[1]}: field '{key}' is not read by this script")
    return fields


def read_def_pins(path):
    units = None
    die = None
    pins = {}
    supplies = []
    expected = None
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    units = int(words[3])
                elif words[0] == "PINS" and len(words) >= 2:
                    section = "PINS"
                    expected = int(words[1])
                elif words[0] == "DIEAREA":
                    section = "DIEAREA"
                if section != "DIEAREA":
                    continue
            if section == "PINS" and words[:2] == ["END", "PINS"]:
                section = "END"
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "DIEAREA":
                numbers = [int(word) for word in statement[1:] if re.fullmatch(r"-?\d+", word)]
                if len(numbers) < 4 or len(numbers) % 2:
                    raise PinError(f"{path}: cannot read the die area '{' '.join(statement)}'")
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                section = None
                statement = []
                continue
            fields = split_pin_statement(statement, path)
            name = statement[1]
            statement = []
            if fields.get("USE") in SUPPLY_USES:
                supplies.append(name)
                continue
            if name in pins:
                raise PinError(f"{path}: pin {name} is listed twice")
            pins[name] = locate_pin(name, fields, die, units)
    if section != "END":
        raise PinError(f"{path}: no complete PINS section")
    if units is None or die is None:
        raise PinError(f"{path}: no UNITS or DIEAREA before the pins")
    if expected != len(pins) + len(supplies):
        raise PinError(f"{path}: PINS gives {expected} pins, {len(pins) + len(supplies)} were read")
    return pins, supplies


def locate_pin(name, fields, die, units):
    pin = Pin(name)
    if die is None or units is None:
        raise PinError(f"pin {name} comes before UNITS or DIEAREA")
    if fields["place"] is None:
        pin.problem = "is not placed"
        return pin
    if len(fields["shapes"]) != 1:
        pin.problem = f"has {len(fields['shapes'])} shapes, not one"
        return pin
    x, y, orientation = fields["place"]
    if orientation != "N":
        pin.problem = f"has orientation {orientation}, only N is read"
        return pin
    layer, x0, y0, x1, y1 = fields["shapes"][0]
    x0, y0, x1, y1 = x + x0, y + y0, x + x1, y + y1
    touching = [edge for edge, touches in zip(EDGES, (x0 == die[0], x1 == die[2], y0 == die[1], y1 == die[3]))
                if touches]
    if len(touching) != 1:
        pin.problem = (f"at ({x0} {y0}) ({x1} {y1}) touches "
                       f"{' and '.join(touching) if touching else 'no'} edge of the die's bounding box")
        return pin
    pin.edge = touching[0]
    pin.layer = layer
    middle = y0 + y1 if pin.edge in ("west", "east") else x0 + x1
    pin.offset = Decimal(middle) / (2 * units)
    return pin


# PIN ORDER FILE
# Comment lines start with '#'. Returns the pins in file order and a
# list of lines that could not be read.
def read_order(path):
    pins = []
    problems = []
    header_seen = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(",")
        if not header_seen:
            if fields != HEADER:
                problems.append(f"{path}:{number}: the header is not '{','.join(HEADER)}'")
            header_seen = True
            continue
        if len(fields) != len(HEADER):
            problems.append(f"{path}:{number}: cannot read '{line}' ({len(fields)} fields)")
            continue
        name, edge, layer, offset = fields
        try:
            offset = Decimal(offset)
        except InvalidOperation:
            offset = None
        if (not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", name) or edge not in EDGES
                or not re.fullmatch(r"M\d+", layer) or offset is None or not offset.is_finite() or offset < 0):
            problems.append(f"{path}:{number}: cannot read '{line}'")
            continue
        pins.append(Pin(name, edge, layer, offset))
    if not header_seen:
        problems.append(f"{path}: no header line")
    return pins, problems


def offset_text(offset):
    return f"{offset:.3f}" if offset == round(offset, 3) else str(offset)


# Order along each edge: west and east from south to north, south from
# west to east.
def main():
    parser = argparse.ArgumentParser(description="Write the pin order file from the pins of a placed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    pins, _ = read_def_pins(arguments.def_path)
    problems = [f"{pin.name} {pin.problem}" for pin in pins.values() if pin.problem]
    if problems:
        raise PinError("; ".join(problems))
    ordered = sorted(pins.values(), key=lambda pin: (EDGES.index(pin.edge), pin.offset, pin.name))
    lines = [f"# Generated by scripts/pin_order_from_def.py from {arguments.def_path}, then maintained by hand",
             "# offset_um is the pin centre along its edge: y on the west and east edges, x on the south edge",
             ",".join(HEADER)]
    lines += [f"{pin.name},{pin.edge},{pin.layer},{offset_text(pin.offset)}" for pin in ordered]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"{arguments.out}: {len(ordered)} pins from {arguments.def_path}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PinError, OSError, ValueError) as error:
        print(f"ERROR: {error}")
        sys.exit(1)
