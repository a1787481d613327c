#!/usr/bin/env python3
"""Compare release 1.0's netlist with the patched one, endpoint by endpoint,
and write the patch that the layout script copies into the database."""

import argparse
import gzip
import itertools
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path
from types import SimpleNamespace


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

    def rename(self, name, new_name):
        self.cells[new_name] = self.cells.pop(name)
        self.pins[new_name] = self.pins.pop(name)
        for net, (inst, pin) in list(self.driver.items()):
            if inst == name:
                self.driver[net] = (new_name, pin)
        for net in self.pins[new_name].values():
            self.loads[net] = [(new_name if inst == name else inst, pin) for inst, pin in self.loads.get(net, [])]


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
    if set(old.inputs) != set(new.inputs) or set(old.outputs) != set(new.outputs):
        raise DiffError("the two netlists have different ports")

    # REGISTERS
    old_registers = {name for name, cell in old.cells.items() if is_register(cell)}
    new_registers = {name for name, cell in new.cells.items() if is_register(cell)}
    added_registers = sorted(new_registers - old_registers)
    removed_registers = sorted(old_registers - new_registers)

    # A register that synthesis names by a new flop type ($_DFF_P_ that
    # became $_DFFE_PP_ with an enable) is the same register: it keeps
    # release 1.0's flop, its clock leaf and its place in the scan chain,
    # and only its D input changes.
    def register_base(name):
        return re.sub(r"\$_\w+_$", "", name)

    removed_by_base = defaultdict(list)
    for name in removed_registers:
        removed_by_base[register_base(name)].append(name)
    renamed = []
    for name in added_registers:
        candidates = removed_by_base.get(register_base(name), [])
        if len(candidates) != 1:
            continue
        old_name = candidates[0]
        if old.cells[old_name] != new.cells[name] or old.pins[old_name].get("CLK") != new.pins[name].get("CLK"):
            continue
        new.rename(name, old_name)
        renamed.append((name, old_name))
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

    # LAYOUT CONNECTIONS
    # The final netlist holds repair buffers and inverter pairs that the
    # rewritten netlist lacks, and repair may have moved loads across an
    # inverter of release 1.0. Pins and loads are compared in both through
    # buffers and inverters, by polarity.
    layout = Netlist(args.layout, cells)
    layout_cells = layout.cells

    def repeater(cell):
        return re.match(r"(BUF|HB|INV)", cell) is not None

    def source(netlist, net):
        inverted = False
        for _ in range(64):
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "" or not repeater(netlist.cells[driver[0]]):
                return driver, inverted
            inverted ^= netlist.cells[driver[0]].startswith("INV")
            net = netlist.pins[driver[0]].get("A")
        return None, inverted

    def dependents(netlist, net):
        found = set()
        stack = [(net, False)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in netlist.loads.get(current, []):
                if inst and repeater(netlist.cells[inst]):
                    flip = inverted ^ netlist.cells[inst].startswith("INV")
                    stack.extend((n, flip) for p, n in netlist.pins[inst].items()
                                 if p in cells[netlist.cells[inst]]["outputs"])
                else:
                    found.add((inst, pin, inverted))
        return found

    def old_loads(net):
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for inst, pin in old.loads.get(current, []):
                if inst and kind_name(old.cells[inst]) == "BUF":
                    stack.extend(n for p, n in old.pins[inst].items() if p in cells[old.cells[inst]]["outputs"])
                else:
                    found.add((inst, pin))
        return found

    gate_checked = {}

    def layout_keeps_gate(gate):
        """The layout holds the gate, of its family, with every input on
        the same source as in the rewritten netlist."""
        if gate not in gate_checked:
            cell = old.cells[gate]
            keeps = gate in layout_cells and kind_name(layout_cells[gate]) == kind_name(cell)
            for pin in cells[cell]["inputs"] if keeps else []:
                net = old.pins[gate].get(pin, "'0")
                if net in ("'0", "'1"):
                    keeps = keeps and layout.pins[gate].get(pin, "'0") == net
                    continue
                keeps = keeps and source(layout, layout.pins[gate].get(pin)) == source(old, net)
            gate_checked[gate] = keeps
        return gate_checked[gate]

    def layout_keeps_loads(net):
        """The layout net on the old driver's pin reaches exactly the old loads."""
        inst, pin = old.driver[net]
        layout_net = layout.pins.get(inst, {}).get(pin)
        return layout_net is not None and dependents(layout, layout_net) == dependents(old, net)

    def layout_keeps_tree(net):
        """The buffers and inverters behind the net's first other driver
        reach the same loads, by polarity, in both."""
        driver, _ = source(old, net)
        if driver is None or driver[0] == "":
            return False
        return layout_keeps_loads(old.pins[driver[0]][driver[1]])

    def unbuffered(net):
        for _ in range(64):
            driver = new.driver.get(net)
            if driver is None or driver[0] == "" or kind_name(new.cells[driver[0]]) != "BUF":
                return net
            net = new.pins[driver[0]].get("A")
        return net

    def same_function(old_gate, new_gate, pin):
        old_cell, new_cell = cells[old.cells[old_gate]], cells[new.cells[new_gate]]
        if not old_cell["combinational"] or not new_cell["combinational"]:
            return False
        if kind_name(old.cells[old_gate]) == "BUF" or kind_name(old.cells[old_gate]).startswith("TIE"):
            return False
        return (old_cell["inputs"] == new_cell["inputs"] and pin in old_cell["outputs"]
                and old_cell["outputs"] == new_cell["outputs"])

    # LIKE PINS
    # Orders of a cell's inputs that leave every output as it is (A1 with
    # A2, or the terms of an AO22). A kept gate takes the order under
    # which most of its inputs already match.
    orders = {}

    def like_orders(cell):
        if cell not in orders:
            inputs = cells[cell]["inputs"]
            count = len(inputs)
            found = [tuple(range(count))]
            if 1 < count <= 6:
                width = 1 << count
                mask = (1 << width) - 1
                columns = [sum(1 << row for row in range(width) if row >> index & 1) for index in range(count)]
                outputs = [functions[(cell, pin)] for pin in cells[cell]["outputs"]]
                reference = [output(columns, mask) for output in outputs]
                for order in itertools.permutations(range(count)):
                    if order != found[0] and all(
                            output([columns[index] for index in order], mask) == value
                            for output, value in zip(outputs, reference)):
                        found.append(order)
            orders[cell] = found
        return orders[cell]

    def best_order(old_gate, new_gate):
        pins = cells[old.cells[old_gate]]["inputs"]
        old_ids = [old_structure.of(old.pins[old_gate].get(pin, "'0")) for pin in pins]
        new_nets = [unbuffered(new.pins[new_gate].get(pin, "'0")) for pin in pins]
        new_ids = [new_structure.of(net) for net in new_nets]
        best, best_score = None, -1
        for order in like_orders(old.cells[old_gate]):
            score = sum(old_ids[index] == new_ids[order[index]] for index in range(len(pins)))
            if score > best_score:
                best, best_score = order, score
        return {pin: new_nets[best[index]] for index, pin in enumerate(pins)}

    # MATCHED GATES
    # Both netlists are walked back together from each changed endpoint.
    # A gate of release 1.0 is kept, and only its differing inputs are
    # reconnected, where the patched netlist has a gate of the same
    # function in its place and every live load of its output wants the
    # new value. Gates whose loads disagree are dropped until none is left.
    removed_register_set = set(removed_registers)

    # An inverter of release 1.0 is also kept where the patched netlist
    # has the inverse of the new value on a net of its own.
    inverted = {}
    for inst, cell in new.cells.items():
        if cell.startswith("INV"):
            inverted.setdefault(new.pins[inst].get("A"), new.pins[inst].get("Y"))

    def plan(assumed_dead, forbidden):
        wanted = {end: unbuffered(new_ends[end]) for end in changed}
        kept_old = {}
        gate_pair = {}
        relied = set()
        clashes = set()
        stack = [(wanted[end], old_ends[end]) for end in changed]
        while stack:
            new_net, old_net = stack.pop()
            if old_net in ("'0", "'1") or old_structure.of(old_net) == new_structure.of(new_net):
                continue
            if old_net in kept_old:
                if kept_old[old_net] != new_net:
                    clashes.add(old_net)
                continue
            old_driver, new_driver = old.driver.get(old_net), new.driver.get(new_net)
            if not old_driver or not new_driver or old_driver[0] == "" or new_driver[0] == "":
                continue
            (old_gate, old_pin), (new_gate, new_pin) = old_driver, new_driver
            if old_pin == new_pin and same_function(old_gate, new_gate, old_pin):
                inputs = best_order(old_gate, new_gate)
            elif old.cells[old_gate].startswith("INV") and inverted.get(new_net):
                inputs = {"A": inverted[new_net]}
                new_gate = f"INV({inverted[new_net]})"
            else:
                continue
            if old_gate in forbidden or not layout_keeps_gate(old_gate) or not layout_keeps_tree(old_net):
                continue
            kept_old[old_net] = new_net
            gate_pair[old_gate] = (new_gate, inputs)
            for pin, net in inputs.items():
                stack.append((net, old.pins[old_gate].get(pin, "'0")))
        for old_net in clashes:
            kept_old.pop(old_net, None)
            gate_pair.pop(old.driver[old_net][0], None)

        def load_agrees(load, new_net):
            inst, pin = load
            if load in wanted:
                return wanted[load] == new_net
            if inst in removed_register_set:
                return True
            if inst and cells[old.cells[inst]]["combinational"] and inst in gate_pair:
                return gate_pair[inst][1].get(pin) == new_net
            if inst in assumed_dead:
                relied.add(inst)
                return True
            return False

        settled = False
        while not settled:
            settled = True
            for old_net, new_net in list(kept_old.items()):
                if not all(load_agrees(load, new_net) for load in old_loads(old_net)):
                    del kept_old[old_net]
                    del gate_pair[old.driver[old_net][0]]
                    settled = False

        # RECONNECTED PINS
        # Inputs of kept gates, and endpoints, that take a new value. Where
        # every load of an old net takes the same new value, the new logic
        # drives that net in place of its old driver, so its loads and their
        # wiring stay.
        rewires = []
        for old_gate, (_, inputs) in gate_pair.items():
            for pin, new_net in inputs.items():
                old_net = old.pins[old_gate].get(pin, "'0")
                if old_net in kept_old or (old_net not in ("'0", "'1")
                                           and old_structure.of(old_net) == new_structure.of(new_net)):
                    continue
                rewires.append(((old_gate, pin), old_net, new_net))
        for end in changed:
            if old_ends[end] not in kept_old:
                rewires.append((end, old_ends[end], wanted[end]))

        by_old_net = defaultdict(list)
        for load, old_net, new_net in rewires:
            by_old_net[old_net].append((load, new_net))
        redriven = {}
        for old_net, entries in by_old_net.items():
            targets = {new_net for _, new_net in entries}
            driver = old.driver.get(old_net)
            if len(targets) != 1 or driver is None or driver[0] == "":
                continue
            if not cells[old.cells[driver[0]]]["combinational"] or driver[0] not in layout_cells:
                continue
            loads = {load for load in old_loads(old_net) if load[0] not in removed_register_set}
            taken_dead = {inst for inst, _ in loads if inst in assumed_dead and inst not in gate_pair}
            loads = {load for load in loads if load[0] not in taken_dead}
            if any(inst == "" for inst, _ in loads) or loads != {load for load, _ in entries}:
                continue
            if layout_keeps_loads(old_net):
                redriven[old_net] = targets.pop()
                relied.update(taken_dead)
        pin_rewires = [(load, new_net) for load, old_net, new_net in rewires if old_net not in redriven]

        # Repair may have hung loads of an inverter's input on a repeater
        # of its output. Such an inverter is kept only if its input is
        # redriven or its output's loads are as in release 1.0.
        unsafe = {load[0] for load, _ in pin_rewires if load[0] in gate_pair and repeater(old.cells[load[0]])
                  and not layout_keeps_loads(old.pins[load[0]]["Y"])}

        # NEW LOGIC
        # The new values are built back from the patched netlist. A net whose
        # structure release 1.0 has, on an old net that the patch leaves
        # alone and whose driver the layout still holds, is reused; every
        # other gate is copied.
        replaced_nets = set(kept_old) | set(redriven)
        old_by_id = defaultdict(list)
        for net in old.driver:
            if net not in replaced_nets:
                old_by_id[old_structure.of(net)].append(net)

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
            kind = kind_name(new.cells[inst])
            if not kind.startswith("TIE"):
                for match in old_by_id.get(new_structure.of(net), []):
                    if old_driver_present(match):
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

        for _, new_net in pin_rewires:
            chase(new_net)
        for new_net in redriven.values():
            chase(new_net)
        for end in added_ends:
            chase(new_ends[end])
        for register in added_registers:
            for pin, net in new.pins[register].items():
                if pin in cells[new.cells[register]]["outputs"]:
                    resolve(net)

        # DEAD LOGIC
        # Release 1.0's gates that no kept endpoint or reused net reaches
        # any more, and its removed registers. Reconnected pins and redriven
        # nets no longer lead back to their old drivers.
        cut_pins = {load for load, _ in pin_rewires}
        kept_nets = [old_ends[end] for end in old_ends if end[0] not in removed_register_set and end not in cut_pins]
        kept_nets += [old.pins[ref[1]][ref[2]] if ref[1] in old.pins else None
                      for ref in reference.values() if ref[0] == "old"]
        kept_nets += [ref[1] for ref in reference.values() if ref[0] == "port"]

        def cone(starts, cut_pins=frozenset(), cut_nets=frozenset()):
            seen_gates = set()
            stack = [net for net in starts if net is not None]
            seen_nets = set()
            while stack:
                net = stack.pop()
                if net in seen_nets or net in cut_nets:
                    continue
                seen_nets.add(net)
                driver = old.driver.get(net)
                if not driver or driver[0] == "" or not cells[old.cells[driver[0]]]["combinational"]:
                    continue
                seen_gates.add(driver[0])
                for pin in cells[old.cells[driver[0]]]["inputs"]:
                    if (driver[0], pin) not in cut_pins:
                        stack.append(old.pins[driver[0]].get(pin, "'0"))
            return seen_gates

        before = cone(old_ends.values())
        after = cone(kept_nets, cut_pins, set(redriven))
        dead = sorted(before - after)

        return SimpleNamespace(gate_pair=gate_pair, kept_old=kept_old, redriven=redriven,
                               pin_rewires=pin_rewires, reference=reference, new_nets=new_nets,
                               copied=copied, dead=dead, resolve=resolve, unsafe=unsafe,
                               relied=relied)

    forbidden = set()

    def settled_plan(assumed_dead):
        while True:
            made = plan(assumed_dead, forbidden)
            if not made.unsafe:
                return made
            forbidden.update(made.unsafe)

    # A load that is dead once the patch is in need not agree. The plan is
    # made again, taking the dead gates of earlier plans as dead, and is
    # accepted only if every gate that it took as dead is dead in it.
    result = settled_plan(set())
    assumed = set(result.dead)
    for _ in range(8):
        trial = settled_plan(assumed)
        if trial.relied <= set(trial.dead):
            result = trial
            if set(trial.dead) <= assumed:
                break
            assumed |= set(trial.dead)
        else:
            assumed -= trial.relied - set(trial.dead)
    gate_pair, kept_old, redriven = result.gate_pair, result.kept_old, result.redriven
    pin_rewires, reference, new_nets = result.pin_rewires, result.reference, result.new_nets
    copied, dead, resolve = result.copied, result.dead, result.resolve

    # NET ESTIMATE
    # New nets, release 1.0's nets that gain or lose a pin or change
    # driver, and two scan nets for each added or removed register.
    touched = set()
    for net, ref in reference.items():
        if ref[0] == "old":
            touched.add(old.pins[ref[1]][ref[2]])
    for load, new_net in pin_rewires:
        touched.add(old_ends[load] if load in old_ends else old.pins[load[0]].get(load[1]))
    touched |= set(redriven)
    for gate in dead:
        for pin, net in old.pins[gate].items():
            if pin in cells[old.cells[gate]]["inputs"]:
                touched.add(net)
    dead_outputs = {net for gate in dead for pin, net in old.pins[gate].items()
                    if pin in cells[old.cells[gate]]["outputs"]}
    touched -= dead_outputs - set(redriven)
    touched.discard("'0")
    touched.discard("'1")
    new_touched = {ref[1] for net, ref in reference.items() if ref[0] == "new"} - set(new_nets[n] for n in redriven.values() if n in new_nets)
    rerouted = len(touched) + len(new_touched) + 2 * (len(added_registers) + len(removed_registers))
    endpoint_rewires = [(load, new_net) for load, new_net in pin_rewires if load in old_ends]
    gate_rewires = [(load, new_net) for load, new_net in pin_rewires if load not in old_ends]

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
        f"registers renamed {len(renamed)}",
        f"gates kept with new inputs {len(gate_pair)}",
        f"gate pins reconnected {len(gate_rewires)}",
        f"endpoints reconnected {len(endpoint_rewires)}",
        f"nets given a new driver {len(redriven)}",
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
    lines += [f"register renamed {name} as {old_name}" for name, old_name in renamed]
    lines += [f"changed {inst or 'port'} {pin}" for inst, pin in changed]
    lines += [f"restructured {inst or 'port'} {pin}" for inst, pin in restructured]
    lines += [f"kept {old_gate} {old.cells[old_gate]} as {new_gate}" for old_gate, (new_gate, _) in sorted(gate_pair.items())]
    lines += [f"redriven {old_net} by {new_net}" for old_net, new_net in sorted(redriven.items())]
    lines += [f"reconnected {inst} {pin} to {new_net}" for (inst, pin), new_net in gate_rewires]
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
    for (inst, pin), new_net in endpoint_rewires:
        patch.append(f"  {{{tcl_word(inst)} {tcl_word(pin)} {ref_text(resolve(new_net))}}}")
    patch.append("}")
    patch.append("set eco_changed_endpoints {")
    for inst, pin in changed:
        if inst:
            patch.append(f"  {{{tcl_word(inst)} {tcl_word(pin)}}}")
    patch.append("}")
    patch.append("set eco_gate_pins {")
    for (inst, pin), new_net in gate_rewires:
        patch.append(f"  {{{tcl_word(inst)} {tcl_word(pin)} {ref_text(resolve(new_net))}}}")
    patch.append("}")
    patch.append("set eco_redriven {")
    for old_net, new_net in sorted(redriven.items()):
        inst, pin = old.driver[old_net]
        patch.append(f"  {{{tcl_word(inst)} {tcl_word(pin)} {ref_text(resolve(new_net))}}}")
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
