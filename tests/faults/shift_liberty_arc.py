#!/usr/bin/env python3
"""Deliberate test bug: adds a delay to one constraint arc of a Liberty view,
in place, so that the model checks can be seen to fail on it."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--add-ps", type=float, required=True)
    args = parser.parse_args()

    with open(args.lib) as handle:
        text = handle.read()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        sys.exit(f"{args.lib}: no pin {args.pin}")
    group = text.find(f"timing_type : {args.timing_type};", start)
    end = text.find("pin(", start + 1)
    if group < 0 or (end >= 0 and group > end):
        sys.exit(f"{args.lib}: pin {args.pin} has no {args.timing_type} arc")
    table = re.compile(r"values\((.*?)\);", re.S).search(text, group)
    shifted = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                     lambda m: f"{float(m.group(0)) + args.add_ps:.2f}", table.group(1))
    text = text[:table.start(1)] + shifted + text[table.end(1):]
    with open(args.lib, "w") as handle:
        handle.write(text)
    print(f"{args.lib}: {args.pin} {args.timing_type} moved by {args.add_ps:+g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
