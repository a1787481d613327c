#!/usr/bin/env python3
"""Compare release 1.0's netlist with the patched one, endpoint by endpoint,
and write the patch that the layout script copies into the database."""

import argparse
import gzip
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


class DiffError(Exception):
    pass


# LIBERTY
def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_cells(paths):
    """Pin directions and output functions of every cell; a cell with a
    state group, or an output without a function, is sequential."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M))
        for number, match in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            inputs, outputs = [], {}
            groups = list(re.finditer(r"^\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M))
            for index, pin in enumerate(groups):
                rest = body[pin.end():groups[index + 1].start() if index + 1 < len(groups) else len(body)]
                direction = re.search(r"direction\s*:\s*(\w+)", rest)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", rest)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin.group(2))
                elif direction.group(1) in ("output", "inout"):
                    outputs[pin.group(2)] = function.group(1) if function else None
            state = re.search(r"^\s*(ff|latch|statetable|memory)\s*\(", body, re.M)
            name = match.group(1)
            if name.startswith("TIEHI"):
                outputs = {pin: "1" for pin in outputs}
            elif name.startswith("TIELO"):
                outputs = {pin: "0" for pin in outputs}
            combinational = not state and outputs and all(f is not None for f in outputs.values())
            cells[name] = {"inputs": inputs, "outputs": outputs, "combinational": bool(combinational)}
    return cells


def compile_function(function, pins):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z]\w*)\b", lambda m: f"v[{pins.index(m.group(1))}]", expression)
    if re.search(r"[A-Za-z_]", re.sub(r"v\[\d+\]", "", expression)):
        raise DiffError(f"function not understood: {function}")
    return eval(f"lambda v, m: ({expression}) & m")


def kind_name(cell):
    """The gate's kind without drive strength and Vt (AO21x2_ASAP7_75t_SL -> AO21)."""
    return re.sub(r"(x\d+p?\d*[a-z]*)?_ASAP7_75t_\w+$", "", cell)


# NETLIST
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_bits(expression, ranges):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in expression[1:-1].split(","):
            bits.extend(split_bits(part, ranges))
        return bits
    constant = re.fullmatch(r"(\d+)'[bB]([01]+)", expression)
    if constant:
        return [f"'{digit}" for digit in constant.group(2).rjust(int(constant.group(1)), "0")]
    name = plain(expression)
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


class Netlist:
    def __init__(self, path, cells):
        text = Path(path).read_text()
        self.path = path
        header_end = text.find(";", text.find("module"))
        body = text[header_end + 1:]
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        for match in DECLARATION.finditer(body):
            kind, _, high, low, names = match.groups()
            for name in names.split(","):
                name = plain(name)
                if high is not None:
                    self.ranges[name] = (int(high), int(low))
                bits = split_bits(name, self.ranges)
                if kind == "input":
                    self.inputs.extend(bits)
                elif kind == "output":
                    self.outputs.extend(bits)
        if re.search(r"^\s*assign\b", body, re.M):
            raise DiffError(f"{path}: assigns are not supported")
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for match in INSTANCE.finditer(body):
            cell, name, connections = match.group(1), plain(match.group(2)), match.group(3)
            if cell in ("module", "input", "output", "wire", "inout"):
                continue
            if cell not in cells:
                raise DiffError(f"{path}: cell {cell} of {name} is in no library")
            library = cells[cell]
            self.cells[name] = cell
            pins = {}
            for pin, expression in CONNECTION.findall(connections):
                if not expression:
                    continue
                bits = split_bits(expression, self.ranges)
                for index, net in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    pins[key] = net
                    base = pin
                    if base in library["outputs"]:
                        if net in self.driver:
                            raise DiffError(f"{path}: net {net} has two drivers")
                        self.driver[net] = (name, key)
                    else:
                        self.loads[net].append((name, key))
            self.pins[name] = pins
        for port in self.inputs:
            self.driver[port] = ("", port)
        for port in self.outputs:
            self.loads[port].append(("", port))


# STRUCTURE
class Structure:
    """Gives every net an id: equal ids mean the same gates, by kind and
    input order, over the same sources. Buffers are looked through."""

    def __init__(self, netlist, cells, ids):
        self.netlist = netlist
        self.cells = cells
        self.ids = ids
        self.net_id = {}

    def source(self, net):
        if net in ("'0", "'1"):
            return ("const", net[1])
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        inst, pin = driver
        if inst == "":
            return ("port", pin)
        cell = self.netlist.cells[inst]
        if not self.cells[cell]["combinational"]:
            return ("out", inst, pin)
        return None

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.net_id:
                stack.pop()
                continue
            source = self.source(current)
            if source is not None:
                self.net_id[current] = self.ids.setdefault(source, len(self.ids))
                stack.pop()
                continue
            inst, pin = self.netlist.driver[current]
            cell = self.netlist.cells[inst]
            inputs = [self.netlist.pins[inst].get(name, "'0") for name in self.cells[cell]["inputs"]]
            missing = [net for net in inputs if net not in self.net_id]
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    raise DiffError(f"combinational loop through {inst}")
                continue
            kind = kind_name(cell)
            if kind == "BUF":
                self.net_id[current] = self.net_id[inputs[0]]
            else:
                key = (kind, pin, tuple(self.net_id[net] for net in inputs))
                self.net_id[current] = self.ids.setdefault(key, len(self.ids))
            stack.pop()
        return self.net_id[net]


# SIMULATION
class Simulation:
    def __init__(self, netlist, cells, functions, values, width):
        self.netlist = netlist
        self.cells = cells
        self.functions = functions
        self.values = values
        self.mask = (1 << width) - 1
        self.net_value = {"'0": 0, "'1": self.mask}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.net_value:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            inst, pin = driver if driver else ("", current)
            if inst == "" or not self.cells[self.netlist.cells[inst]]["combinational"]:
                key = ("port", pin) if inst == "" else ("out", inst, pin)
                self.net_value[current] = self.values(key)
                stack.pop()
                continue
            cell = self.netlist.cells[inst]
            inputs = [self.netlist.pins[inst].get(name, "'0") for name in self.cells[cell]["inputs"]]
            missing = [net for net in inputs if net not in self.net_value]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions[(cell, pin)]
            self.net_value[current] = function([self.net_value[net] for net in inputs], self.mask)
            stack.pop()
        return self.net_value[net]


# ENDPOINTS
def endpoints(netlist, cells):
    """Input pins of registers, clock gates and macros, and output ports:
    {(inst, pin): net}, with inst '' for a port."""
    found = {}
    for inst, cell in netlist.cells.items():
        if cells[cell]["combinational"]:
            continue
        for pin, net in netlist.pins[inst].items():
            if pin.split("[")[0] not in cells[cell]["outputs"]:
                found[(inst, pin)] = net
    for port in netlist.outputs:
        found[("", port)] = port
    return found


def is_register(cell):
    return re.match(r"(DFF|SDF)", cell) is not None


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--old", required=True, help="release 1.0's netlist after the rewrite")
    parser.add_argument("--new", required=True, help="the patched netlist after the rewrite")
    parser.add_argument("--layout", required=True, help="release 1.0's final netlist, whose cells the patch reuses")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch", required=True, help="Tcl lists for the layout script")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells = read_cells(args.lib)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    layout_cells = {}
    for match in INSTANCE.finditer(Path(args.layout).read_text()):
        layout_cells[plain(match.group(2))] = match.group(1)
    if set(old.inputs) != set(new.inputs) or set(old.outputs) != set(new.outputs):
        raise DiffError("the two netlists have different ports")

    # REGISTERS
    old_registers = {name for name, cell in old.cells.items() if is_register(cell)}
    new_registers = {name for name, cell in new.cells.items() if is_register(cell)}
    added_registers = sorted(new_registers - old_registers)
    removed_registers = sorted(old_registers - new_registers)
    old_others = {name for name, cell in old.cells.items() if not cells[cell]["combinational"]} - old_registers
    new_others = {name for name, cell in new.cells.items() if not cells[cell]["combinational"]} - new_registers
    if old_others != new_others:
        raise DiffError("clock gates or macros differ: " + " ".join(sorted(old_others ^ new_others)[:20]))

    # STRUCTURAL COMPARISON
    ids = {}
    old_structure = Structure(old, cells, ids)
    new_structure = Structure(new, cells, ids)
    old_ends = endpoints(old, cells)
    new_ends = endpoints(new, cells)
    common = sorted(set(old_ends) & set(new_ends))
    same = [end for end in common if old_structure.of(old_ends[end]) == new_structure.of(new_ends[end])]
    differing = [end for end in common if end not in set(same)]

    # FUNCTIONAL COMPARISON
    # The differing endpoints are simulated on random values of the shared
    # sources. A differing value proves a change; the others have only a
    # new structure and keep release 1.0's logic (sign-off's equivalence
    # check proves them).
    functions = {}
    for cell, library in cells.items():
        if library["combinational"]:
            for pin, function in library["outputs"].items():
                functions[(cell, pin)] = compile_function(function, library["inputs"])
    generator = random.Random(args.seed)
    source_values = {}

    def values(key):
        if key not in source_values:
            source_values[key] = generator.getrandbits(args.patterns)
        return source_values[key]

    old_simulation = Simulation(old, cells, functions, values, args.patterns)
    new_simulation = Simulation(new, cells, functions, values, args.patterns)
    changed = [end for end in differing if old_simulation.of(old_ends[end]) != new_simulation.of(new_ends[end])]
    restructured = [end for end in differing if end not in set(changed)]
    added_ends = sorted(set(new_ends) - set(old_ends))
    for inst, pin in changed:
        if inst and pin == "CLK":
            raise DiffError(f"the clock of {inst} changes, which the layout script does not handle")

    # NEW LOGIC
    # Walk back from each changed or added endpoint through the patched
    # netlist. A net whose structure release 1.0 has, driven by a cell that
    # the layout still holds, is reused; every other gate is copied.
    old_by_id = {}
    for net in old.driver:
        old_by_id.setdefault(old_structure.of(net), net)

    def old_driver_present(net):
        inst, pin = old.driver[net]
        if inst == "":
            return True
        if inst not in layout_cells:
            return False
        return kind_name(layout_cells[inst]) == kind_name(old.cells[inst]) or is_register(old.cells[inst])

    new_nets = {}
    reference = {}
    copied = []
    pending = []

    def resolve(net):
        """Where a net of the patched netlist comes from in the layout."""
        if net in reference:
            return reference[net]
        if net in ("'0", "'1"):
            raise DiffError("a constant connection is not supported; synthesis gives tie cells")
        driver = new.driver.get(net)
        if driver is None:
            raise DiffError(f"net {net} of the patched netlist has no driver")
        inst, pin = driver
        if inst == "":
            reference[net] = ("port", pin)
            return reference[net]
        if inst in new_registers and inst in added_registers:
            reference[net] = ("new", f"{args.prefix}net_{len(new_nets)}")
            new_nets[net] = reference[net][1]
            return reference[net]
        if not cells[new.cells[inst]]["combinational"]:
            reference[net] = ("old", inst, pin)
            return reference[net]
        match = old_by_id.get(new_structure.of(net))
        kind = kind_name(new.cells[inst])
        if match is not None and not kind.startswith("TIE") and old_driver_present(match):
            old_inst, old_pin = old.driver[match]
            reference[net] = ("port", old_pin) if old_inst == "" else ("old", old_inst, old_pin)
            return reference[net]
        reference[net] = ("new", f"{args.prefix}net_{len(new_nets)}")
        new_nets[net] = reference[net][1]
        copied.append(inst)
        pending.append(inst)
        return reference[net]

    def chase(net):
        resolve(net)
        while pending:
            inst = pending.pop()
            for pin, input_net in new.pins[inst].items():
                if pin in cells[new.cells[inst]]["inputs"]:
                    resolve(input_net)

    for end in changed + added_ends:
        chase(new_ends[end])
    for register in added_registers:
        for pin, net in new.pins[register].items():
            if pin in cells[new.cells[register]]["outputs"]:
                resolve(net)

    # DEAD LOGIC
    # Release 1.0's gates that no kept endpoint or reused net reaches
    # any more, and its removed registers.
    kept_nets = [old_ends[end] for end in old_ends
                 if end[0] not in removed_registers and end not in set(changed)]
    kept_nets += [old.pins[ref[1]][ref[2]] if ref[1] in old.pins else None
                  for ref in reference.values() if ref[0] == "old"]
    kept_nets += [ref[1] for ref in reference.values() if ref[0] == "port"]

    def cone(starts):
        seen_gates = set()
        stack = [net for net in starts if net is not None]
        seen_nets = set()
        while stack:
            net = stack.pop()
            if net in seen_nets:
                continue
            seen_nets.add(net)
            driver = old.driver.get(net)
            if not driver or driver[0] == "" or not cells[old.cells[driver[0]]]["combinational"]:
                continue
            seen_gates.add(driver[0])
            for pin in cells[old.cells[driver[0]]]["inputs"]:
                stack.append(old.pins[driver[0]].get(pin, "'0"))
        return seen_gates

    before = cone(old_ends.values())
    after = cone(kept_nets)
    dead = sorted(before - after)

    # NET ESTIMATE
    # New nets, release 1.0's nets that gain or lose a pin, and two scan
    # nets for each added or removed register.
    touched = set()
    for net, ref in reference.items():
        if ref[0] == "old":
            touched.add(old.pins[ref[1]][ref[2]])
    for end in changed:
        touched.add(old_ends[end])
    for gate in dead:
        for pin, net in old.pins[gate].items():
            if pin in cells[old.cells[gate]]["inputs"]:
                touched.add(net)
    dead_outputs = {net for gate in dead for pin, net in old.pins[gate].items()
                    if pin in cells[old.cells[gate]]["outputs"]}
    touched -= dead_outputs
    rerouted = len(touched) + len(new_nets) + 2 * (len(added_registers) + len(removed_registers))

    # REPORT
    copied_gates = [inst for inst in copied if inst not in new_registers]
    kinds = Counter(kind_name(new.cells[inst]) for inst in copied_gates)
    lines = [
        f"old netlist {args.old}: {len(old.cells)} cells, {len(old_registers)} registers",
        f"new netlist {args.new}: {len(new.cells)} cells, {len(new_registers)} registers",
        f"endpoints compared {len(common)}",
        f"endpoints same structure {len(same)}",
        f"endpoints new structure, equal on {args.patterns} random patterns {len(restructured)}",
        f"endpoints changed {len(changed)}",
        f"registers added {len(added_registers)}",
        f"registers removed {len(removed_registers)}",
        f"gates copied {len(copied_gates)}",
        f"gates dead {len(dead)}",
        f"nets new {len(new_nets)}",
        f"nets touched {len(touched)}",
        "",
        f"estimate cells_added {len(copied_gates) + len(added_registers)} (before repair)",
        f"estimate cells_removed {len(dead) + len(removed_registers)}",
        f"estimate nets_rerouted {rerouted}",
        "",
        "gates copied by kind " + " ".join(f"{kind}={count}" for kind, count in sorted(kinds.items())),
        "",
    ]
    lines += [f"register added {name}" for name in added_registers]
    lines += [f"register removed {name}" for name in removed_registers]
    lines += [f"changed {inst or 'port'} {pin}" for inst, pin in changed]
    lines += [f"restructured {inst or 'port'} {pin}" for inst, pin in restructured]
    lines += [f"copied {inst} {new.cells[inst]}" for inst in copied_gates]
    lines += [f"dead {inst} {old.cells[inst]}" for inst in dead]
    Path(args.report).write_text("\n".join(lines) + "\n")

    # PATCH
    def ref_text(ref):
        return "{" + " ".join(tcl_word(part) for part in ref) + "}"

    cell_names = {}
    for number, inst in enumerate(copied_gates):
        cell_names[inst] = f"{args.prefix}cell_{number}"
    for register in added_registers:
        cell_names[register] = register

    patch = ["# Generated by flow/eco_diff.py from the two netlists; read by flow/eco_layout.tcl.", ""]
    patch.append("set eco_cells {")
    for inst in added_registers + copied_gates:
        patch.append(f"  {{{tcl_word(cell_names[inst])} {new.cells[inst]} {tcl_word(inst)}}}")
    patch.append("}")
    patch.append("set eco_pins {")
    for inst in added_registers + copied_gates:
        for pin, net in sorted(new.pins[inst].items()):
            if is_register(new.cells[inst]) and pin == "CLK":
                continue
            ref = reference.get(net)
            if ref is None:
                if pin in cells[new.cells[inst]]["outputs"]:
                    continue
                raise DiffError(f"net {net} of {inst}/{pin} was not resolved")
            patch.append(f"  {{{tcl_word(cell_names[inst])} {pin} {ref_text(ref)}}}")
    patch.append("}")
    patch.append("set eco_clocks {")
    for register in added_registers:
        clock = new.pins[register]["CLK"]
        driver = new.driver.get(clock)
        if driver is None:
            raise DiffError(f"clock of {register} is undriven")
        ref = ("port", driver[1]) if driver[0] == "" else ("old", driver[0], driver[1])
        if driver[0] and cells[new.cells[driver[0]]]["combinational"] and not kind_name(new.cells[driver[0]]) == "BUF":
            raise DiffError(f"clock of {register} comes from a gate")
        patch.append(f"  {{{tcl_word(register)} {ref_text(ref)}}}")
    patch.append("}")
    patch.append("set eco_endpoints {")
    for end in changed:
        ref = resolve(new_ends[end])
        patch.append(f"  {{{tcl_word(end[0])} {tcl_word(end[1])} {ref_text(ref)}}}")
    patch.append("}")
    patch.append("set eco_removed_registers {")
    patch += [f"  {tcl_word(name)}" for name in removed_registers]
    patch.append("}")
    patch.append("set eco_dead_gates {")
    patch += [f"  {tcl_word(name)}" for name in dead]
    patch.append("}")
    Path(args.patch).write_text("\n".join(patch) + "\n")


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    try:
        main()
    except DiffError as error:
        print(f"eco_diff: {error}", file=sys.stderr)
        sys.exit(1)
