#!/usr/bin/env python3
"""Rewrite each gate that has two or more inputs on one net as the smallest
library gate of the same Vt flavour that computes the same function of its
distinct nets."""

import argparse
import fnmatch
import gzip
import itertools
import re
import sys
from collections import Counter


# LIBERTY
def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_cells(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M)]
        for number, match in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            area = re.search(r"\barea\s*:\s*([\d.]+)", body)
            inputs = []
            outputs = []
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
                rest = body[pin.end():pin.end() + 400]
                direction = re.search(r"direction\s*:\s*(\w+)", rest)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", rest)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    outputs.append((pin.group(1), function.group(1) if function else None))
            sequential = re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M)
            cells[match.group(1)] = {
                "area": float(area.group(1)) if area else 0.0,
                "inputs": inputs,
                "outputs": outputs,
                "combinational": not sequential and len(outputs) == 1 and outputs[0][1] is not None,
            }
    return cells


def truth_table(function, pins, values, rows):
    """Evaluate a Liberty function with each pin bound to a row bit mask."""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b(\w+)\b", lambda m: f"_v['{m.group(1)}']" if m.group(1) in pins else m.group(1), expression)
    if re.search(r"[A-Za-z]", re.sub(r"_v\['\w+'\]", "", expression)):
        raise ValueError(f"function not understood: {function}")
    mask = (1 << rows) - 1
    return eval(expression, {}, {"_v": values}) & mask


def variable_masks(count):
    rows = 1 << count
    masks = []
    for index in range(count):
        mask = 0
        for row in range(rows):
            if row >> index & 1:
                mask |= 1 << row
        masks.append(mask)
    return rows, masks


def flavour(name):
    return name.rsplit("_", 1)[-1]


# NETLIST
def escaped(net):
    return net + " " if net.startswith("\\") else net


INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--dont-use", action="append", default=[])
    parser.add_argument("--in", dest="netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_cells(args.lib)
    allowed = {
        name: cell for name, cell in cells.items()
        if cell["combinational"] and not any(fnmatch.fnmatch(name, p) for p in args.dont_use)
    }

    # Every permutation of every allowed gate, by its input count, flavour and truth table
    tables = {}

    def candidates(count, vt):
        key = (count, vt)
        if key in tables:
            return tables[key]
        rows, masks = variable_masks(count)
        found = {}
        for name, cell in allowed.items():
            if flavour(name) != vt or len(cell["inputs"]) != count:
                continue
            output, function = cell["outputs"][0]
            for order in itertools.permutations(range(count)):
                values = {pin: masks[order[i]] for i, pin in enumerate(cell["inputs"])}
                table = truth_table(function, set(cell["inputs"]), values, rows)
                best = found.get(table)
                if best is None or cell["area"] < allowed[best[0]]["area"]:
                    found[table] = (name, order, output)
        tables[key] = found
        return found

    with open(args.netlist) as handle:
        text = handle.read()

    rewritten = Counter()
    kept = Counter()
    lines = []

    def rewrite(match):
        indent, cell_name, instance, body = match.groups()
        cell = cells.get(cell_name)
        if cell is None or not cell["combinational"]:
            return match.group(0)
        connections = dict(CONNECTION.findall(body))
        inputs = [(pin, connections.get(pin)) for pin in cell["inputs"]]
        nets = [net for pin, net in inputs]
        if None in nets or len(set(nets)) == len(nets):
            return match.group(0)

        # Function of the distinct nets
        distinct = list(dict.fromkeys(nets))
        rows, masks = variable_masks(len(distinct))
        values = {pin: masks[distinct.index(net)] for pin, net in inputs}
        output, function = cell["outputs"][0]
        table = truth_table(function, set(cell["inputs"]), values, rows)

        # Nets that the function no longer depends on
        used = []
        for index in range(len(distinct)):
            flipped = 0
            for row in range(rows):
                if table >> row & 1 != table >> (row ^ (1 << index)) & 1:
                    flipped = 1
                    break
            if flipped:
                used.append(index)
        if len(used) < len(distinct):
            keep_rows, keep_masks = variable_masks(len(used))
            reduced = 0
            for row in range(keep_rows):
                full_row = sum(1 << used[i] for i in range(len(used)) if row >> i & 1)
                if table >> full_row & 1:
                    reduced |= 1 << row
            table = reduced
            distinct = [distinct[i] for i in used]

        match_found = candidates(len(distinct), flavour(cell_name)).get(table) if distinct else None
        if match_found is None:
            kept[cell_name] += 1
            lines.append(f"kept     {instance.strip():24} {cell_name:26} inputs {' '.join(nets)}")
            return match.group(0)
        new_name, order, new_output = match_found
        new_cell = allowed[new_name]
        pins = [f".{pin}({escaped(distinct[order[i]])})" for i, pin in enumerate(new_cell["inputs"])]
        pins.append(f".{new_output}({escaped(connections[output])})")
        rewritten[cell_name] += 1
        lines.append(f"rewrote  {instance.strip():24} {cell_name:26} -> {new_name}")
        return f"{indent}{new_name} {instance}({', '.join(pins)});"

    result = INSTANCE.sub(rewrite, text)
    with open(args.out, "w") as handle:
        handle.write(result)

    with open(args.report, "w") as handle:
        handle.write(f"gates rewritten {sum(rewritten.values())}\n")
        handle.write(f"gates kept {sum(kept.values())}\n")
        for name, count in sorted(rewritten.items()):
            handle.write(f"rewritten {name} {count}\n")
        for name, count in sorted(kept.items()):
            handle.write(f"kept {name} {count}\n")
        handle.write("\n".join(lines) + "\n")
    print(f"gates with inputs on one net: {sum(rewritten.values())} rewritten, {sum(kept.values())} kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
