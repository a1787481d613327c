#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

OUTLINE_LAYER = "OVERLAP"
IGNORED = "OBS shapes off the OVERLAP layer, PROPERTY statements, pin ANTENNA* statements"
MACRO_FIELDS = ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE")
TOKEN = re.compile(r'"[^"]*"|#.*|;|[^\s;"#]+')


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.ports = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.fields = {field: [] for field in MACRO_FIELDS}
        self.pins = {}
        self.outline = []


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def number_text(value):
    return format(value, "f")


def tokens_of(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except FileNotFoundError:
        raise LefError(f"{path} is missing")
    found = []
    for number, line in enumerate(lines, 1):
        found += [(token, number) for token in TOKEN.findall(line) if not token.startswith("#")]
    if not found:
        raise LefError(f"{path} is empty")
    return found


# STATEMENT READER
class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokens_of(path)
        self.position = 0

    def fail(self, message, line=None):
        if line is None:
            line = self.tokens[min(self.position, len(self.tokens) - 1)][1]
        raise LefError(f"{self.path}:{line}: {message}")

    def at_end(self):
        return self.position >= len(self.tokens)

    def word(self):
        if self.at_end():
            self.fail("the file ends inside a statement")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def line(self):
        return self.tokens[min(self.position, len(self.tokens) - 1)][1]

    def statement(self):
        words = []
        while True:
            token = self.word()
            if token == ";":
                return words
            words.append(token)

    def skip_block(self, name):
        previous = None
        while True:
            token = self.word()
            if (previous, token) == ("END", name):
                return
            previous = token

    def end(self, name):
        found = self.word()
        if found != name:
            self.fail(f"END {found} closes {name}")


def number(reader, text, line):
    try:
        value = Decimal(text)
    except InvalidOperation:
        value = None
    if value is None or not value.is_finite():
        reader.fail(f"'{text}' is not a number", line)
    return value.normalize()


def numbers(reader, words, line):
    return tuple(number(reader, word, line) for word in words)


# GEOMETRY
# Shapes are compared as sets, so a rectangle is kept by its lower left and
# upper right corners and a polygon from its lowest vertex in the smaller of
# its two directions. Both writings of one shape then compare equal.
def rectangle(values):
    x1, y1, x2, y2 = values
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def polygon(values):
    points = list(zip(values[0::2], values[1::2]))
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    candidates = []
    for order in (points, points[::-1]):
        start = order.index(min(order))
        candidates.append(tuple(order[start:] + order[:start]))
    return tuple(value for point in min(candidates) for value in point)


def shape_text(shape):
    layer, kind, values = shape[:3]
    parts = [layer, kind] + [number_text(value) if isinstance(value, Decimal) else value for value in values]
    return " ".join(part for part in parts if part)


def shape_order(shape):
    layer, kind, values = shape[:3]
    return layer, kind, tuple((0, value, "") if isinstance(value, Decimal) else (1, 0, value) for value in values)


def read_geometry(reader, owner):
    shapes = []
    layer = None
    width = None
    while True:
        line = reader.line()
        keyword = reader.word()
        if keyword == "END":
            return shapes
        if keyword == "CLASS" and owner.startswith("PORT"):
            shapes.append(("", "CLASS", tuple(reader.statement())))
            continue
        words = reader.statement()
        if keyword == "LAYER":
            if not words:
                reader.fail(f"LAYER without a name in {owner}", line)
            layer = " ".join(words)
            width = None
            continue
        if keyword == "WIDTH":
            width = numbers(reader, words, line)
            continue
        if keyword not in ("RECT", "POLYGON", "PATH", "VIA"):
            reader.fail(f"statement {keyword} in {owner} is not known", line)
        mask = []
        if words[:1] == ["MASK"]:
            mask, words = words[:2], words[2:]
        if words[:1] == ["ITERATE"]:
            reader.fail(f"{keyword} ITERATE in {owner} is not read", line)
        if keyword == "VIA":
            if len(words) != 3:
                reader.fail(f"VIA in {owner} needs a point and a via name", line)
            shapes.append(("", "VIA", tuple(mask) + numbers(reader, words[:2], line) + (words[2],)))
            continue
        if layer is None:
            reader.fail(f"{keyword} in {owner} comes before any LAYER", line)
        values = numbers(reader, words, line)
        if keyword == "RECT":
            if len(values) != 4:
                reader.fail(f"RECT in {owner} needs 4 numbers, not {len(values)}", line)
            values = rectangle(values)
        elif keyword == "POLYGON":
            if len(values) < 6 or len(values) % 2:
                reader.fail(f"POLYGON in {owner} needs at least 3 points", line)
            values = polygon(values)
        else:
            if width is None:
                reader.fail(f"PATH in {owner} has no WIDTH", line)
            values = ("WIDTH",) + width + values
        shapes.append((layer, keyword, tuple(mask) + values))


# MACRO AND PIN
def read_pin(reader, name):
    pin = Pin(name)
    while True:
        line = reader.line()
        keyword = reader.word()
        if keyword == "END":
            reader.end(name)
            return pin
        if keyword == "PORT":
            pin.ports.append(read_geometry(reader, f"PORT of pin {name}"))
            continue
        words = reader.statement()
        if keyword == "DIRECTION":
            pin.direction = " ".join(words)
        elif keyword == "USE":
            pin.use = " ".join(words)
        elif keyword == "PROPERTY" or keyword.startswith("ANTENNA"):
            pass
        else:
            reader.fail(f"statement {keyword} in pin {name} is not known", line)


def read_macro(reader, name):
    macro = Macro(name)
    while True:
        line = reader.line()
        keyword = reader.word()
        if keyword == "END":
            reader.end(name)
            return macro
        if keyword == "PIN":
            pin_name = reader.word()
            if pin_name in macro.pins:
                reader.fail(f"pin {pin_name} is given twice", line)
            macro.pins[pin_name] = read_pin(reader, pin_name)
            continue
        if keyword == "OBS":
            macro.outline += [shape for shape in read_geometry(reader, "OBS") if shape[0].split(" ")[0] == OUTLINE_LAYER]
            continue
        words = reader.statement()
        if keyword in ("CLASS", "SITE"):
            macro.fields[keyword].append(" ".join(words))
        elif keyword == "SYMMETRY":
            macro.fields[keyword].append(" ".join(sorted(words)))
        elif keyword in ("ORIGIN", "SIZE"):
            if keyword == "SIZE" and (len(words) != 3 or words[1] != "BY"):
                reader.fail("SIZE is not written as SIZE width BY height", line)
            values = [number_text(value) for value in numbers(reader, [word for word in words if word != "BY"], line)]
            macro.fields[keyword].append(" BY ".join(values) if keyword == "SIZE" else " ".join(values))
        elif keyword == "FOREIGN":
            values = [number_text(number(reader, word, line)) if re.fullmatch(r"[-+.\d]+", word) else word
                      for word in words]
            macro.fields[keyword].append(" ".join(values))
        elif keyword != "PROPERTY":
            reader.fail(f"statement {keyword} in MACRO {name} is not known", line)


def read_lef(path):
    reader = Reader(path)
    macros = []
    while not reader.at_end():
        line = reader.line()
        keyword = reader.word()
        if keyword == "MACRO":
            macros.append(read_macro(reader, reader.word()))
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.skip_block(keyword)
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement()
        elif keyword == "END":
            reader.end("LIBRARY")
        else:
            reader.fail(f"statement {keyword} outside MACRO is not known", line)
    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} MACROs, not one")
    macro = macros[0]
    if not macro.pins:
        raise LefError(f"{path}: MACRO {macro.name} has no pins")
    return macro


# COMPARISON
def shape_differences(label, reference, candidate):
    expected = Counter(reference)
    found = Counter(candidate)
    lines = [f"{label} {shape_text(shape)} only in the reference"
             for shape in sorted(expected - found, key=shape_order)]
    lines += [f"{label} {shape_text(shape)} only in the candidate"
              for shape in sorted(found - expected, key=shape_order)]
    return lines


def port_grouping(pin):
    return sorted(tuple(sorted(shape_text(shape) for shape in port)) for port in pin.ports)


def compare(reference, candidate):
    differences = []
    if reference.name != candidate.name:
        differences.append(f"MACRO: reference {reference.name}, candidate {candidate.name}")
    for field in MACRO_FIELDS:
        expected = sorted(reference.fields[field])
        found = sorted(candidate.fields[field])
        if expected != found:
            differences.append(f"{field}: reference {'; '.join(expected) or 'none'}, "
                               f"candidate {'; '.join(found) or 'none'}")
    differences += shape_differences("outline:", reference.outline, candidate.outline)

    for name in sorted(set(reference.pins) | set(candidate.pins)):
        expected = reference.pins.get(name)
        found = candidate.pins.get(name)
        if found is None:
            differences.append(f"pin {name}: missing from the candidate")
            continue
        if expected is None:
            differences.append(f"pin {name}: not in the reference")
            continue
        for field in ("direction", "use"):
            if getattr(expected, field) != getattr(found, field):
                differences.append(f"pin {name}: {field.upper()} reference {getattr(expected, field) or 'none'}, "
                                   f"candidate {getattr(found, field) or 'none'}")
        moved = shape_differences(f"pin {name}: port shape",
                                  [shape for port in expected.ports for shape in port],
                                  [shape for port in found.ports for shape in port])
        differences += moved
        if not moved and port_grouping(expected) != port_grouping(found):
            differences.append(f"pin {name}: shapes grouped into {plural(len(expected.ports), 'PORT')} "
                               f"in the reference, {len(found.ports)} in the candidate")
    return differences


# PIN PLAN
# For an abstract of another outline: the same pins with the same DIRECTION
# and USE, each on the same layers and edge, in the same order along each
# edge, while positions are free. West and east pins of one pass-through
# must sit at the same offset in the candidate.
def pin_places(macro):
    width, height = (Decimal(value) for value in macro.fields["SIZE"][0].split(" BY "))
    places = {}
    for name, pin in macro.pins.items():
        shapes = [shape for port in pin.ports for shape in port if shape[1] == "RECT"]
        if not shapes:
            places[name] = (None, None, None)
            continue
        layers = " ".join(sorted({shape[0] for shape in shapes}))
        x0 = min(shape[2][-4] for shape in shapes)
        y0 = min(shape[2][-3] for shape in shapes)
        x1 = max(shape[2][-2] for shape in shapes)
        y1 = max(shape[2][-1] for shape in shapes)
        if x0 <= 0:
            edge, offset = "west", (y0 + y1) / 2
        elif x1 >= width:
            edge, offset = "east", (y0 + y1) / 2
        elif y0 <= 0:
            edge, offset = "south", (x0 + x1) / 2
        elif y1 >= height:
            edge, offset = "north", (x0 + x1) / 2
        else:
            edge, offset = "inside", None
        places[name] = (layers, edge, offset)
    return places


def edge_orders(macro, places):
    orders = {}
    for name, (layers, edge, offset) in places.items():
        if macro.pins[name].use in ("POWER", "GROUND") or offset is None:
            continue
        orders.setdefault(edge, []).append((offset, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in orders.items()}


def compare_pins(reference, candidate):
    differences = []
    if reference.name != candidate.name:
        differences.append(f"MACRO: reference {reference.name}, candidate {candidate.name}")
    reference_places = pin_places(reference)
    candidate_places = pin_places(candidate)
    for name in sorted(set(reference.pins) | set(candidate.pins)):
        if name not in candidate.pins:
            differences.append(f"pin {name}: missing from the candidate")
            continue
        if name not in reference.pins:
            differences.append(f"pin {name}: not in the reference")
            continue
        for field in ("direction", "use"):
            if getattr(reference.pins[name], field) != getattr(candidate.pins[name], field):
                differences.append(f"pin {name}: {field.upper()} reference {getattr(reference.pins[name], field)}, "
                                   f"candidate {getattr(candidate.pins[name], field)}")
        if reference.pins[name].use in ("POWER", "GROUND"):
            continue
        expected = reference_places[name][:2]
        found = candidate_places[name][:2]
        if expected != found:
            differences.append(f"pin {name}: layer and edge {' '.join(map(str, expected))} in the reference, "
                               f"{' '.join(map(str, found))} in the candidate")
    reference_orders = edge_orders(reference, reference_places)
    candidate_orders = edge_orders(candidate, candidate_places)
    for edge in sorted(set(reference_orders) | set(candidate_orders)):
        expected = reference_orders.get(edge, [])
        found = candidate_orders.get(edge, [])
        if expected != found:
            first = next((index for index, pair in enumerate(zip(expected, found)) if pair[0] != pair[1]),
                         min(len(expected), len(found)))
            differences.append(f"{edge} edge: order differs from position {first}: reference "
                               f"{' '.join(expected[first:first + 3])}, candidate {' '.join(found[first:first + 3])}")
    twins = 0
    for name, (layers, edge, offset) in candidate_places.items():
        if edge == "west" and re.match(r"^(coord|ring)_w_", name):
            twin = re.sub(r"_w_", "_e_", name, count=1)
            twin_place = candidate_places.get(twin)
            twins += 1
            if twin_place is None or twin_place[1] != "east" or twin_place[2] != offset:
                differences.append(f"pin {name}: its east twin {twin} is not at the same offset on the east edge")
    if twins == 0:
        differences.append("no west pass-through pin was found in the candidate")
    return differences, twins


def main():
    parser = argparse.ArgumentParser(description="Compare the footprint of a LEF abstract with a reference abstract.")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--pins-only", action="store_true",
                        help="compare pin names, layers, edges and order along each edge; positions are free")
    arguments = parser.parse_args()

    if arguments.pins_only:
        reference = read_lef(arguments.reference)
        candidate = read_lef(arguments.candidate)
        print("compared: MACRO name, every pin's DIRECTION, USE, layers and edge, the order of the signal pins "
              "along each edge, and the offsets of west and east twins in the candidate")
        print("not compared: pin positions, SIZE, outline and obstructions")
        differences, twins = compare_pins(reference, candidate)
        for difference in differences:
            print(difference)
        if differences:
            print(f"compare_lef: FAIL, {plural(len(differences), 'difference')}")
            return 1
        print(f"compare_lef: PASS, {len(reference.pins)} pins on the same layers and edges in the same order, "
              f"{twins} west and east twins at equal offsets")
        return 0

    reference = read_lef(arguments.reference)
    candidate = read_lef(arguments.candidate)
    for label, path, macro in (("reference", arguments.reference, reference),
                               ("candidate", arguments.candidate, candidate)):
        print(f"{label} {path}: MACRO {macro.name}, {len(macro.pins)} pins, "
              f"{plural(len(macro.outline), OUTLINE_LAYER + ' shape')}")
    print(f"compared: MACRO name, {', '.join(MACRO_FIELDS)}, {OUTLINE_LAYER} shapes, "
          f"and every pin's DIRECTION, USE and PORT shapes")
    print(f"not compared: {IGNORED}")

    differences = compare(reference, candidate)
    for difference in differences:
        print(difference)
    if differences:
        print(f"compare_lef: FAIL, {plural(len(differences), 'difference')}")
        return 1
    print(f"compare_lef: PASS, {len(reference.pins)} pins, the outline and the MACRO fields equal")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LefError, OSError, ValueError) as error:
        print(f"compare_lef: FAIL, {error}")
        sys.exit(1)
