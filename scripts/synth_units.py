#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

# Units by instance name prefix, the first match wins
UNITS = (
    ("loader", "u_loader."),
    ("FFT engine A", "u_registration.u_engine_a."),
    ("FFT engine B", "u_registration.u_engine_b."),
    ("registration other", "u_registration."),
    ("coordinate input", "u_coord_in."),
    ("window", "u_sampling.u_window."),
    ("bank arbiter", "u_sampling.u_bank_arbiter."),
    ("pixel selects", "u_sampling.u_pixel_select."),
    ("lanes", "u_sampling.g_lane"),
    ("sampling other", "u_sampling."),
    ("result output", "u_result_out."),
    ("ring node", "u_ring_node."),
    ("core configuration", "u_core_config."),
    ("banks", "u_bank"),
)
UNIT_NAMES = [name for name, _ in UNITS] + ["other", "ports"]

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "L", "H", "rd_out"}
INPUT_PINS = re.compile(r"^([A-E][0-9]?|CI|D|ENA|SE|SI|ce_in|we_in|addr_in|wd_in)$")
CLOCK_PINS = {"CLK", "clk"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[^\sA-Za-z0-9_\\])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def unit_of(instance):
    for name, prefix in UNITS:
        if instance.startswith(prefix):
            return name
    return "other"


# TOKENS
def tokenize(path, text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: unexpected text {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup == "space":
            continue
        value = match.group()
        if match.lastgroup == "escaped":
            value = value[1:]
        tokens.append((match.lastgroup, value))
    return tokens


class Parser:
    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.index = 0
        self.widths = {}

    def fail(self, message):
        near = " ".join(value for _, value in self.tokens[self.index:self.index + 8])
        raise NetlistError(f"{self.path}: {message} near '{near}'")

    def peek(self):
        if self.index >= len(self.tokens):
            last = " ".join(value for _, value in self.tokens[-8:])
            raise NetlistError(f"{self.path}: unexpected end of file after '{last}'")
        return self.tokens[self.index][1]

    def take(self, expected=None):
        value = self.peek()
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}'")
        self.index += 1
        return value

    def identifier(self):
        self.peek()
        kind, value = self.tokens[self.index]
        if kind not in ("name", "escaped"):
            self.fail("expected an identifier")
        self.index += 1
        return value

    def integer(self):
        value = self.take()
        if not value.isdigit():
            self.fail("expected an integer")
        return int(value)

    def vector_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.integer()
        self.take(":")
        low = self.integer()
        self.take("]")
        return high, low

    def bits(self, name, selection=None):
        if name not in self.widths:
            self.fail(f"undeclared net '{name}'")
        width = self.widths[name]
        if width is None:
            if selection is not None:
                self.fail(f"select on scalar net '{name}'")
            return [name]
        high, low = selection if selection is not None else width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def constant(self, value):
        width, _, _ = value.partition("'")
        return [None] * int(width or 32) if "'" in value else [None]

    # Expressions, expanded to net bits with None for a constant bit
    def expression(self):
        value = self.peek()
        if value == "{":
            self.take("{")
            result = []
            while True:
                result += self.expression()
                if self.take() == "}":
                    return result
                if self.tokens[self.index - 1][1] != ",":
                    self.fail("expected ',' or '}'")
        if self.tokens[self.index][0] == "number":
            return self.constant(self.take())
        name = self.identifier()
        if self.peek() != "[":
            return self.bits(name)
        self.take("[")
        high = self.integer()
        low = high
        if self.peek() == ":":
            self.take(":")
            low = self.integer()
        self.take("]")
        return self.bits(name, (high, low))

    def declaration(self, kind, ports):
        width = self.vector_range()
        while True:
            name = self.identifier()
            self.widths[name] = width
            if kind in ("input", "output", "inout"):
                ports[name] = kind
            if self.take() == ";":
                return
            if self.tokens[self.index - 1][1] != ",":
                self.fail("expected ',' or ';'")

    def instance(self, cell_type):
        name = self.identifier()
        if self.peek() == "[":
            self.fail("instance arrays are not supported")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"positional connection on '{name}'")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return name, cell_type, pins

    def module(self):
        self.take("module")
        top = self.identifier()
        ports = {}
        cells = []
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            value = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire", "reg", "tri"):
                self.take()
                self.declaration(value, ports)
            elif value == "assign":
                self.fail("assign statements are not supported")
            elif value == "module":
                self.fail("module without endmodule")
            else:
                cell_type = self.identifier()
                if self.peek() == "#":
                    self.fail("parameterized instances are not supported")
                cells.append(self.instance(cell_type))
        if self.index != len(self.tokens):
            self.fail("more than one module, the netlist must be flat")
        return top, ports, cells


# NETLIST
def read_netlist(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    parser = Parser(path, tokenize(path, text))
    if not parser.tokens:
        raise NetlistError(f"{path}: empty netlist")
    top, ports, cells = parser.module()
    port_bits = {kind: [bit for name, direction in ports.items() if direction == kind
                        for bit in parser.bits(name)] for kind in ("input", "output", "inout")}
    if port_bits["inout"]:
        raise NetlistError(f"{path}: inout ports are not supported")
    return top, port_bits, cells


def read_areas(path):
    areas = {}
    if not os.path.exists(path):
        return None
    with open(path) as file:
        for line in file:
            match = re.match(r"^\s+(\d+)\s+([0-9.]+)\s+(\S+)\s*$", line)
            if match and int(match.group(1)) > 0:
                areas[match.group(3)] = float(match.group(2)) / int(match.group(1))
    return areas


# ATTRIBUTION
def classify(cell_type):
    if REGISTER.match(cell_type):
        return "register"
    if CLOCK_GATE.match(cell_type):
        return "clock gate"
    if MACRO.match(cell_type):
        return "macro"
    return "logic"


def analyse(path, spare_prefix=None):
    top, port_bits, cells = read_netlist(path)

    # Spare cells of a layout keep their outputs open and count apart
    if spare_prefix:
        spares = [cell for cell in cells if cell[0].startswith(spare_prefix)]
        cells = [cell for cell in cells if not cell[0].startswith(spare_prefix)]

    # Drivers and pin directions
    driver = {}
    inputs = []
    for index, (name, cell_type, pins) in enumerate(cells):
        outputs = [pin for pin in pins if pin in OUTPUT_PINS]
        if not outputs:
            raise NetlistError(f"{path}: cell type {cell_type} ({name}) has no known output pin among {sorted(pins)}")
        data = []
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS:
                for bit in bits:
                    if bit is None:
                        continue
                    if bit in driver:
                        raise NetlistError(f"{path}: net {bit} has two drivers ({cells[driver[bit]][0]}, {name})")
                    driver[bit] = index
            elif pin in CLOCK_PINS:
                continue
            elif INPUT_PINS.match(pin):
                data += [bit for bit in bits if bit is not None]
            else:
                raise NetlistError(f"{path}: cell type {cell_type} has pin {pin} of unknown direction")
        inputs.append(data)
    for bit in port_bits["input"]:
        if bit in driver:
            raise NetlistError(f"{path}: input port {bit} is driven by {cells[driver[bit]][0]}")

    # Endpoints by unit
    kinds = [classify(cell_type) for _, cell_type, _ in cells]
    starts = collections.defaultdict(list)
    counts = collections.defaultdict(collections.Counter)
    areas_by_type = read_areas(os.path.join(os.path.dirname(path), "cell_usage.rpt"))
    for index, (name, cell_type, _) in enumerate(cells):
        if kinds[index] != "logic":
            unit = unit_of(name)
            starts[unit] += inputs[index]
            counts[unit][kinds[index]] += 1
    starts["ports"] += port_bits["output"]

    # Backward walk through logic, per unit
    reached = [set() for _ in cells]
    for unit, bits in starts.items():
        seen = set()
        stack = list(bits)
        while stack:
            index = driver.get(stack.pop())
            if index is None or kinds[index] != "logic" or index in seen:
                continue
            seen.add(index)
            reached[index].add(unit)
            stack += inputs[index]

    # Cell and area totals
    shared = collections.Counter()
    area = collections.Counter()
    missing = set()
    owners_by_cell = {}
    for index, (name, cell_type, _) in enumerate(cells):
        if kinds[index] == "logic":
            owners = reached[index]
            if len(owners) == 1:
                owner = next(iter(owners))
            elif owners:
                owner = "shared"
                shared[" + ".join(sorted(owners, key=UNIT_NAMES.index))] += 1
            else:
                owner = "unreached"
            counts[owner]["logic"] += 1
        else:
            owner = unit_of(name)
        owners_by_cell[name] = owner
        if areas_by_type is not None:
            if cell_type not in areas_by_type:
                missing.add(cell_type)
            elif kinds[index] == "macro":
                area["macros"] += areas_by_type[cell_type]
            else:
                area[owner] += areas_by_type[cell_type]
    if missing:
        raise NetlistError(f"{path}: cell_usage.rpt lacks cell types {', '.join(sorted(missing))}")
    if spare_prefix:
        for name, cell_type, _ in spares:
            owners_by_cell[name] = "spares"
            counts["spares"][classify(cell_type)] += 1
    return {"top": top, "counts": counts, "shared": shared, "owners": owners_by_cell,
            "area": area if areas_by_type is not None else None}


# REPORT
def report(names, results, shared_rows):
    lines = []
    heading = f"{'unit':<22}" + "".join(f" | {name:^33}" for name in names)
    columns = f"{'':<22}" + " | {:>6} {:>5} {:>7} {:>11}".format("regs", "gates", "logic", "area um2") * len(names)
    lines += [heading, columns, "-" * len(columns)]
    rows = UNIT_NAMES + ["shared", "unreached"] + (["spares"] if any("spares" in result["counts"] for result in results) else [])
    for row in rows:
        text = f"{row:<22}"
        for result in results:
            count = result["counts"].get(row, collections.Counter())
            area = "-" if result["area"] is None else f"{result['area'][row]:.3f}"
            text += f" | {count['register']:>6} {count['clock gate']:>5} {count['logic']:>7} {area:>11}"
        lines.append(text)
    text = f"{'total':<22}"
    for result in results:
        total = collections.Counter()
        for count in result["counts"].values():
            total.update(count)
        area = "-" if result["area"] is None else f"{sum(result['area'].values()) - result['area']['macros']:.3f}"
        text += f" | {total['register']:>6} {total['clock gate']:>5} {total['logic']:>7} {area:>11}"
    lines.append(text)
    text = f"{'macros':<22}"
    for result in results:
        count = sum(counts["macro"] for counts in result["counts"].values())
        area = "-" if result["area"] is None else f"{result['area']['macros']:.3f}"
        text += f" | {count:>6} {'':>5} {'':>7} {area:>11}"
    lines.append(text)

    # Shared logic by set of units
    sets = collections.Counter()
    for result in results:
        sets.update(result["shared"])
    lines += ["", "logic cells shared by several units (largest sets)",
              f"{'units':<70}" + "".join(f" {name:>10}" for name in names)]
    ordered = sorted(sets, key=lambda key: -max(result["shared"][key] for result in results))
    for key in ordered[:shared_rows]:
        lines.append(f"{key[:70]:<70}" + "".join(f" {result['shared'][key]:>10}" for result in results))
    rest = ordered[shared_rows:]
    if rest:
        lines.append(f"{f'{len(rest)} other sets':<70}"
                     + "".join(f" {sum(result['shared'][key] for key in rest):>10}" for result in results))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Attribute the cells of flat synthesized netlists to design units.")
    parser.add_argument("--netlist", action="append", required=True, help="flat gate-level Verilog, repeatable; cell areas come from a cell_usage.rpt beside it")
    parser.add_argument("--name", action="append", help="column name for each netlist, in the same order")
    parser.add_argument("--shared-rows", type=int, default=20, help="sets of units listed for shared logic")
    parser.add_argument("--out", help="also write the table to this file")
    parser.add_argument("--cells", help="write each cell of the first netlist with its unit to this file")
    parser.add_argument("--spare-prefix", help="name prefix of a layout's spare cells, counted apart")
    arguments = parser.parse_args()
    names = arguments.name or [os.path.dirname(path) or path for path in arguments.netlist]
    if len(names) != len(arguments.netlist):
        parser.error("give one --name for every --netlist")

    try:
        results = [analyse(path, arguments.spare_prefix) for path in arguments.netlist]
    except NetlistError as error:
        print(f"synth_units: {error}", file=sys.stderr)
        return 1
    tops = {result["top"] for result in results}
    if len(tops) > 1:
        print(f"synth_units: netlists have different tops: {', '.join(sorted(tops))}", file=sys.stderr)
        return 1

    if arguments.cells:
        with open(arguments.cells, "w") as file:
            for name, owner in sorted(results[0]["owners"].items()):
                file.write(f"{name}\t{owner}\n")

    text = report(names, results, arguments.shared_rows)
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
