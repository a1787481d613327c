#!/usr/bin/env python3
"""Deliberate test bug: swaps the names of two pins of a LEF abstract, in
place, so that each stands where the other was."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--pins", nargs=2, required=True)
arguments = parser.parse_args()

first, second = arguments.pins
text = open(arguments.lef).read()
swapped = {first: second, second: first}
pattern = re.compile(r"^(  (?:PIN|END) )(" + "|".join(re.escape(name) for name in swapped) + r")$", re.M)
text, count = pattern.subn(lambda match: match.group(1) + swapped[match.group(2)], text)
if count != 4:
    sys.exit(f"swap_lef_pins: found {count} PIN and END lines of {first} and {second}, not 4")
open(arguments.lef, "w").write(text)
