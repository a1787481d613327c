#!/usr/bin/env python3
"""Deliberate test bug: removes the timing groups of one type from one pin of
a Liberty view, in place, so that the view checks can be seen to fail on a
missing arc."""

import argparse
import re
import sys


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    sys.exit("unbalanced braces")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    args = parser.parse_args()

    with open(args.lib) as handle:
        text = handle.read()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        sys.exit(f"{args.lib}: no pin {args.pin}")
    end = group_end(text, start)

    pin = text[start:end]
    kept, removed, position = [], 0, 0
    for match in re.finditer(r"\n[ \t]*timing\(\)\s*\{", pin):
        if match.start() < position:
            continue
        stop = group_end(pin, match.start())
        if re.search(rf"timing_type\s*:\s*{re.escape(args.timing_type)}\s*;", pin[match.start():stop]):
            kept.append(pin[position:match.start()])
            position = stop
            removed += 1
    if not removed:
        sys.exit(f"{args.lib}: pin {args.pin} has no {args.timing_type} arc")
    kept.append(pin[position:])

    with open(args.lib, "w") as handle:
        handle.write(text[:start] + "".join(kept) + text[end:])
    print(f"{args.lib}: {removed} {args.timing_type} groups removed from {args.pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
