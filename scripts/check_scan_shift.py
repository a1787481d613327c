#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path


class CheckError(Exception):
    pass


# NETLIST READER
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.#=])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"netlist line {line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind == "escaped":
            tokens.append(("name", match.group()))
        elif kind not in ("space", "comment", "attribute"):
            tokens.append((kind, match.group()))
        position = match.end()
    return tokens


class Netlist:
    """A flat structural Verilog module: ports, vector ranges, instances and assigns, bit by bit."""

    def __init__(self, path):
        self.ports = {}
        self.nets = set()
        self.ranges = {}
        self.text = Path(path).read_text()
        self.instances = []
        self.assigns = {}
        self.tokens = tokenize(self.text)
        self.index = 0
        self.parse()

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise CheckError("netlist ends early")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise CheckError(f"netlist: expected {expected!r}, found {value!r} near token {self.index}")
        self.index += 1
        return value

    def parse(self):
        modules = 0
        while self.peek() is not None:
            self.take("module")
            modules += 1
            if modules > 1:
                raise CheckError("the netlist holds more than one module; a flat netlist is needed")
            self.take()
            if self.peek() == "(":
                while self.take() != ")":
                    pass
            self.take(";")
            while self.peek() != "endmodule":
                self.statement()
            self.take("endmodule")
        if modules == 0:
            raise CheckError("the netlist holds no module")

    def statement(self):
        word = self.peek()
        if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            self.declaration()
        elif word == "assign":
            self.take()
            while True:
                left = self.expression()
                self.take("=")
                right = self.expression()
                if len(left) != len(right):
                    raise CheckError(f"assign of {len(right)} bits to {len(left)} bits")
                for target, source in zip(left, right):
                    self.assigns[target] = source
                if self.take() == ";":
                    break
        else:
            self.instance()

    def declaration(self):
        kind = self.take()
        if self.peek() in ("wire", "logic", "reg"):
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()
            self.nets.add(name)
            if bounds:
                self.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            separator = self.take()
            if separator == ";":
                break
            if separator != ",":
                raise CheckError(f"netlist: unexpected {separator!r} in a declaration of {name}")

    def bits_of(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if token[0].isdigit() or token[0] == "'":
            self.take()
            match = re.fullmatch(r"(\d*)'[sS]?([bB])([01xXzZ_]+)", token)
            if not match:
                raise CheckError(f"netlist: constant {token} is not a binary literal")
            digits = match.group(3).replace("_", "").lower()
            width = int(match.group(1) or len(digits))
            digits = digits.rjust(width, digits[0] if digits[0] in "xz" else "0")[-width:]
            return [f"'{digit}" for digit in digits]
        name = self.take()
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return self.bits_of(name)

    def instance(self):
        cell = self.take()
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins))


    def legal_copy(self, path):
        """Writes the netlist with every instance that shares its name with a net renamed."""
        clashes = {name for _, name, _ in self.instances} & self.nets
        renamed = []

        def rename(match):
            if match.group(2) not in clashes:
                return match.group(0)
            renamed.append(match.group(2))
            return match.group(1) + match.group(2) + "__cell"

        text = re.sub(r"^(\s*[A-Za-z_][\w$]*\s+)(\\\S+|[A-Za-z_][\w$]*)(?=\s*\()", rename, self.text, flags=re.MULTILINE)
        if sorted(renamed) != sorted(clashes):
            raise CheckError("cannot rename the instances that share their name with a net")
        Path(path).write_text(text)
        return len(clashes)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# CELL MODELS
ICG_MODEL = """module {name} (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""


def run(command, log, timeout):
    started = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran over {timeout} s (log {log})")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = "".join(Path(log).read_text().splitlines(keepends=True)[-15:])
        raise CheckError(f"{command[0]} exited with {result.returncode} (log {log}):\n{tail}")
    return time.monotonic() - started


def cell_models(path):
    """Ports and kinds of the cells that Liberty gives a function, from the models' JSON."""
    cells = {}
    for name, module in json.loads(Path(path).read_text())["modules"].items():
        ports = {port: (info["direction"], info["bits"]) for port, info in module["ports"].items()}
        inputs = [port for port, (direction, _) in ports.items() if direction == "input"]
        outputs = [port for port, (direction, _) in ports.items() if direction == "output"]
        kind = "logic"
        if len(inputs) == 1 and len(outputs) == 1:
            source, target = ports[inputs[0]][1], ports[outputs[0]][1]
            nots = [cell for cell in module["cells"].values() if cell["type"] in ("$not", "$_NOT_")]
            if source == target and not module["cells"]:
                kind = "buffer"
            elif len(module["cells"]) == 1 and nots and nots[0]["connections"]["A"] == source \
                    and nots[0]["connections"]["Y"] == target:
                kind = "inverter"
        elif {"SI", "SE", "CLK"} <= set(inputs) and ("QN" in outputs or "Q" in outputs):
            kind = "scan_flop"
        cells[name] = {"kind": kind, "ports": {port: direction for port, (direction, _) in ports.items()}}
    if not cells:
        raise CheckError(f"{path} holds no cell")
    return cells


def macro_ports(path):
    ports = {}
    text = Path(path).read_text()
    for direction, name in re.findall(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", text):
        ports[name] = direction
    module = re.search(r"\bmodule\s+(\w+)", text)
    if not module or not ports:
        raise CheckError(f"{path}: no module with ports")
    return module.group(1), ports


# CHAIN TRACING
class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.pins = []
        for index, (cell, name, pins) in enumerate(netlist.instances):
            if cell not in cells:
                raise CheckError(f"no model for cell {cell} (instance {plain(name)})")
            directions = cells[cell]["ports"]
            bit_pins = {}
            for pin, bits in pins.items():
                if pin not in directions:
                    raise CheckError(f"{plain(name)}: cell {cell} has no pin {pin}")
                for offset, net in enumerate(bits):
                    bit_pins[pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"] = net
                    if directions[pin] == "output" and not net.startswith("'"):
                        if net in self.drivers:
                            raise CheckError(f"net {plain(net)} has two drivers")
                        self.drivers[net] = (index, pin)
            self.pins.append(bit_pins)
        for port, direction in netlist.ports.items():
            if direction == "input":
                for net in netlist.bits_of(port):
                    self.drivers[net] = (None, net)

    def resolve(self, net):
        seen = set()
        while net in self.netlist.assigns:
            if net in seen:
                raise CheckError(f"assign loop at {plain(net)}")
            seen.add(net)
            net = self.netlist.assigns[net]
        return net

    def driver(self, net):
        net = self.resolve(net)
        if net.startswith("'"):
            return None, net
        if net not in self.drivers:
            raise CheckError(f"net {plain(net)} has no driver")
        return self.drivers[net]

    def input_net(self, index):
        ports = self.cells[self.netlist.instances[index][0]]["ports"]
        pin = next(pin for pin, direction in ports.items() if direction == "input")
        return self.pins[index].get(pin)

    def describe(self, index):
        cell, name, _ = self.netlist.instances[index]
        return f"{plain(name)} ({cell})"

    def chain(self, number, scan_in, scan_out):
        """Walks back from scan_out to scan_in; gives the flops from the input end and the inversion count."""
        flops = []
        inversions = 0
        seen = set()
        net = scan_out
        while True:
            index, pin = self.driver(net)
            if index is None:
                if pin == scan_in:
                    return list(reversed(flops)), inversions
                raise CheckError(f"chain {number}: the walk back from {scan_out} reaches {plain(pin)}, not {scan_in}")
            if index in seen:
                raise CheckError(f"chain {number}: loops at {self.describe(index)}")
            seen.add(index)
            kind = self.cells[self.netlist.instances[index][0]]["kind"]
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = self.input_net(index)
            elif self.netlist.instances[index][0].startswith("AND2") and len(flops) == 0:
                # the gate that holds the scan output low outside shift
                net = self.pins[index].get("A")
            elif kind == "scan_flop" and pin in ("QN", "Q"):
                flops.append(index)
                inversions += pin == "QN"
                net = self.pins[index].get("SI")
            else:
                raise CheckError(f"chain {number}: {self.describe(index)} drives the chain at pin {pin}")
            if net is None:
                raise CheckError(f"chain {number}: {self.describe(index)} has an open input")

    def clock_root(self, index):
        """Port that clocks a flop, through buffers, inverters and clock gates, and the inversion count."""
        net = self.pins[index].get("CLK")
        inversions = 0
        for _ in range(256):
            if net is None:
                return None, 0
            driver, pin = self.driver(net)
            if driver is None:
                return plain(pin), inversions
            cell = self.netlist.instances[driver][0]
            kind = self.cells[cell]["kind"]
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = self.input_net(driver)
            elif kind == "clock_gate" and pin == "GCLK":
                net = self.pins[driver].get("CLK")
            else:
                return f"{self.describe(driver)} pin {pin}", inversions
        return None, 0


# CHECK
def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a stitched netlist and shifts patterns through them.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--macro", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--cells", required=True, help="folder of the cell models, cells.v and cells.json")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", required=True, help="clock port of the chains")
    parser.add_argument("--chain-clock", action="append", default=[], help="CHAIN=PORT for a chain on another clock")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    models = Path(arguments.cells)
    for path in [arguments.netlist, arguments.bench, *arguments.macro, models / "cells.v", models / "cells.json"]:
        if not Path(path).is_file():
            raise CheckError(f"{path} is missing")

    # Models
    cells = cell_models(models / "cells.json")
    macro_files = []
    for path in arguments.macro:
        name, ports = macro_ports(path)
        cells[name] = {"kind": "macro", "ports": ports}
        macro_files.append(str(Path(path).resolve()))
    print(f"Netlist {arguments.netlist}")
    started = time.monotonic()
    netlist = Netlist(arguments.netlist)
    gates = sorted({cell for cell, _, _ in netlist.instances if re.match(r"ICGx\w+_ASAP7_75t_\w+$", cell)})
    with open(out / "clock_gates.v", "w") as gate_file:
        for gate in gates:
            gate_file.write(ICG_MODEL.format(name=gate))
            cells[gate] = {"kind": "clock_gate",
                           "ports": {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"}}
    tracer = Tracer(netlist, cells)
    print(f"Read {len(netlist.instances)} instances in {time.monotonic() - started:.1f} s")

    # Chains
    for port in ("scan_in", "scan_out"):
        width = len(netlist.bits_of(port)) if port in netlist.ports else 0
        if width != arguments.chains:
            raise CheckError(f"the netlist has {width} {port} bits, not {arguments.chains}")
    clocks = {number: arguments.clock for number in range(arguments.chains)}
    for entry in arguments.chain_clock:
        number, port = entry.split("=")
        clocks[int(number)] = port

    failures = []
    table = []
    on_chain = set()
    for number in range(arguments.chains):
        flops, inversions = tracer.chain(number, f"scan_in[{number}]", f"scan_out[{number}]")
        if not flops:
            raise CheckError(f"chain {number} holds no flop")
        for index in flops:
            root, clock_inversions = tracer.clock_root(index)
            if root != clocks[number] or clock_inversions % 2:
                failures.append(f"chain {number}: {tracer.describe(index)} is clocked from {root}"
                                f"{' inverted' if clock_inversions % 2 else ''}, not from {clocks[number]}")
        on_chain.update(flops)
        table.append((number, clocks[number], len(flops), inversions % 2))
    scan_flops = {index for index, (cell, _, _) in enumerate(netlist.instances) if cells[cell]["kind"] == "scan_flop"}
    for index in sorted(scan_flops - on_chain)[:10]:
        failures.append(f"{tracer.describe(index)} is on no chain")
    if len(scan_flops - on_chain) > 10:
        failures.append(f"... {len(scan_flops - on_chain) - 10} more scan flops are on no chain")
    with open(out / "chains.txt", "w") as chain_file:
        for number, _, length, odd in table:
            chain_file.write(f"{number} {length} {odd}\n")

    # Simulation
    # Verilog keeps instances and nets in one name space, and Verilator refuses
    # a netlist where they share names, so such instances are renamed in a copy.
    clashes = netlist.legal_copy(out / "netlist.v")
    if clashes:
        print(f"note: {clashes} instances share their name with a net; they are renamed in the simulated copy")
    files = [str((models / "cells.v").resolve()), str((out / "clock_gates.v").resolve())]
    files += [*macro_files, str(out.resolve() / "netlist.v"), str(Path(arguments.bench).resolve())]
    build = out / "verilator"
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module", "cie_scan_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "-CFLAGS", "-O1", "-Mdir", str(build), "-o", "scan_tb", *files]
    seconds = run(command, out / "build.log", arguments.timeout)
    print(f"Built the bench in {seconds:.0f} s")
    seconds = run([str(build / "scan_tb"), f"+chains={(out / 'chains.txt').resolve()}",
                   f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"], out / "run.log", arguments.timeout)
    print(f"Shifted in {seconds:.0f} s")

    results = {}
    verdict = None
    for line in (out / "run.log").read_text().splitlines():
        match = re.match(r"CHAIN (\d+) length (\d+) inverted (\d) arrival (-?\d+) compared (\d+) mismatches (\d+)$", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        elif line.startswith("SCAN "):
            verdict = line
    if verdict is None or len(results) != arguments.chains:
        raise CheckError(f"the bench gave no verdict for every chain (log {out / 'run.log'})")

    print()
    print(f"{'chain':>5} {'clock':<9} {'flops':>6} {'inverts':>7} {'arrival':>7} {'bits':>6} {'wrong':>6}")
    for number, clock, length, odd in table:
        bench_length, bench_odd, arrival, compared, mismatches = results[number]
        if (bench_length, bench_odd) != (length, odd):
            raise CheckError(f"chain {number}: the bench read another table")
        print(f"{number:>5} {clock:<9} {length:>6} {'yes' if odd else 'no':>7} {arrival:>7} {compared:>6} {mismatches:>6}")
        if arrival != length:
            failures.append(f"chain {number}: the walking one came out after {arrival} shifts, not {length}")
        if mismatches:
            failures.append(f"chain {number}: {mismatches} of {compared} bits came out wrong")
    print()
    print(f"{len(table)} chains, {len(on_chain)} flops on chains, {len(scan_flops)} scan flops in the netlist")
    if verdict != "SCAN PASS" and not failures:
        failures.append(f"the bench says {verdict}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("check_scan: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: {error}")
        print("check_scan: FAIL")
        sys.exit(1)
