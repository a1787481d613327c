#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from pin_order_from_def import EDGES, PinError, offset_text, read_def_pins, read_order

SHOWN = 20


def describe(pin):
    return f"{pin.edge} {pin.layer} {offset_text(pin.offset)} um"


# RULES OF THE ORDER
# Coordinate and ring ports come in pairs, the input or output on the west
# at the offset and layer of its twin on the east, so abutted copies meet
# pin to pin. Every other port is on the south edge. Along each edge the
# file lists pins by rising offset, with no two at one place.
def order_faults(pins):
    faults = []
    by_name = {pin.name: pin for pin in pins}
    for pin in pins:
        match = re.fullmatch(r"(coord|ring)_([we])_(.+)", pin.name)
        if match:
            side = "west" if match.group(2) == "w" else "east"
            if pin.edge != side:
                faults.append(f"{pin.name} is on the {pin.edge} edge, not the {side}")
            twin = by_name.get(f"{match.group(1)}_{'e' if side == 'west' else 'w'}_{match.group(3)}")
            if twin is None:
                faults.append(f"{pin.name} has no twin on the other edge")
            elif side == "west" and (twin.layer != pin.layer or twin.offset != pin.offset):
                faults.append(f"{pin.name} ({describe(pin)}) and {twin.name} ({describe(twin)}) "
                              f"differ in layer or offset")
        elif pin.edge != "south":
            faults.append(f"{pin.name} is on the {pin.edge} edge, not the south")
    last = {}
    for pin in pins:
        if pin.edge in last and pin.offset <= last[pin.edge].offset:
            faults.append(f"{pin.name} at {offset_text(pin.offset)} um comes after "
                          f"{last[pin.edge].name} at {offset_text(last[pin.edge].offset)} um on the {pin.edge} edge")
        last[pin.edge] = pin
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of a placed or routed DEF with the pin order file.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--order", required=True)
    arguments = parser.parse_args()

    order, failures = read_order(arguments.order)
    names = defaultdict(int)
    for pin in order:
        names[pin.name] += 1
    failures += [f"{name} is listed {count} times in {arguments.order}" for name, count in names.items() if count > 1]
    failures += order_faults(order)

    placed, supplies = read_def_pins(arguments.def_path)
    print(f"{arguments.order}: {len(order)} pins; {arguments.def_path}: {len(placed)} signal pins, "
          f"supply pins not compared: {' '.join(supplies) or 'none'}")
    failures += [f"{name} {pin.problem} in the DEF" for name, pin in placed.items() if pin.problem]
    compared = 0
    for pin in order:
        found = placed.get(pin.name)
        if found is None:
            failures.append(f"{pin.name} is missing from the DEF")
        elif not found.problem:
            compared += 1
            if (found.edge, found.layer, found.offset) != (pin.edge, pin.layer, pin.offset):
                failures.append(f"{pin.name} is at {describe(found)} in the DEF, {describe(pin)} in the file")
    failures += [f"{name} is in the DEF but not in the file" for name in placed if name not in names]

    counts = {edge: sum(pin.edge == edge for pin in order) for edge in EDGES}
    print("pins by edge in the file: " + ", ".join(f"{edge} {count}" for edge, count in counts.items() if count))
    print(f"{compared} pins compared by edge, layer and offset")
    for failure in failures[:SHOWN]:
        print(f"FAIL: {failure}")
    if len(failures) > SHOWN:
        print(f"FAIL: and {len(failures) - SHOWN} more")
    print("check_pin_order: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PinError, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        print("check_pin_order: FAIL")
        sys.exit(1)
