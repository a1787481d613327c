#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from check_scan_shift import CheckError, Netlist, plain

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


# READERS
# Each gives {instance: master} and {instance: {pin: net}}, with the
# clock ports' own nets named after the ports.
def read_def(path):
    masters = {}
    pins = {}
    port_nets = {}
    section = None
    expected = {}
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                    section = words[0]
                    expected[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise CheckError(f"{path}: cannot read the {section} entry {' '.join(statement[:6])}")
            if section == "COMPONENTS":
                masters[statement[1]] = statement[2]
            elif section == "NETS":
                net = statement[1]
                position = 2
                while position < len(statement) and statement[position] == "(":
                    instance, pin = statement[position + 1], statement[position + 2]
                    if statement[position + 3] != ")":
                        raise CheckError(f"{path}: cannot read net {net}")
                    if instance == "PIN":
                        port_nets[pin] = net
                    else:
                        pins.setdefault(instance, {})[pin] = net
                    position += 4
            statement = []
    for section in ("COMPONENTS", "NETS"):
        if section not in expected:
            raise CheckError(f"{path} has no {section} section")
    if len(masters) != expected["COMPONENTS"]:
        raise CheckError(f"{path}: read {len(masters)} components of {expected['COMPONENTS']}")
    return masters, pins, port_nets


def read_netlist(path):
    netlist = Netlist(path)
    masters = {}
    pins = {}
    for cell, name, connections in netlist.instances:
        masters[plain(name)] = cell
        pins[plain(name)] = {pin: bits[0] for pin, bits in connections.items() if len(bits) == 1}
    ports = {plain(port): port for port in netlist.ports}
    return masters, pins, ports


# CLOCK NETWORK
def clock_network(masters, pins, port_nets, clocks):
    """Walks from each clock port through buffers, inverters and clock gates; gives the cells on the way."""
    loads = {}
    for instance, connections in pins.items():
        for pin, net in connections.items():
            loads.setdefault(net, []).append((instance, pin))
    found = {}
    for clock in clocks:
        if clock not in port_nets:
            raise CheckError(f"clock port {clock} is not in the layout")
        cells = set()
        pending = [port_nets[clock]]
        while pending:
            net = pending.pop()
            for instance, pin in loads.get(net, []):
                master = masters[instance]
                if instance in cells:
                    continue
                if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = "Y"
                elif CLOCK_GATE.match(master) and pin == "CLK":
                    output = "GCLK"
                else:
                    continue
                cells.add(instance)
                if output in pins[instance]:
                    pending.append(pins[instance][output])
        found[clock] = cells
    return found


# CHECK
def main():
    parser = argparse.ArgumentParser(description="Counts cells by threshold voltage and checks flops and clock tree cells.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--netlist")
    parser.add_argument("--macro", action="append", default=[], help="macro master, which has no threshold voltage")
    parser.add_argument("--clock", action="append", default=[], help="clock port")
    parser.add_argument("--slvt-limit", type=float, required=True, help="highest SLVT share in percent")
    arguments = parser.parse_args()

    path = arguments.def_file or arguments.netlist
    if not Path(path).is_file():
        raise CheckError(f"{path} is missing")
    print(f"Layout {path}")
    masters, pins, port_nets = read_def(path) if arguments.def_file else read_netlist(path)

    # Threshold voltage mix
    flavours = Counter()
    physical = 0
    macros = 0
    for instance, master in masters.items():
        if PHYSICAL.match(master):
            physical += 1
        elif master in arguments.macro:
            macros += 1
        else:
            match = SUFFIX.search(master)
            if not match:
                raise CheckError(f"{instance} ({master}) is neither a standard cell of a known flavour nor a macro")
            flavours[FLAVOURS[match.group(1)]] += 1
    total = sum(flavours.values())
    if total == 0:
        raise CheckError("no standard cell found")
    print(f"{total} standard cells, {macros} macros, {physical} fill, decap and tap cells left out")
    print(f"{'flavour':<8} {'cells':>7} {'share':>7}")
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"{flavour:<8} {flavours[flavour]:>7} {100.0 * flavours[flavour] / total:>6.1f}%")
    failures = []
    slvt_share = 100.0 * flavours["SLVT"] / total
    if slvt_share > arguments.slvt_limit:
        failures.append(f"SLVT is {slvt_share:.1f}% of the cells, over {arguments.slvt_limit:g}%")

    # Flops and clock tree cells
    def flavour_counts(instances):
        counts = Counter(FLAVOURS[SUFFIX.search(masters[instance]).group(1)] for instance in instances)
        return ", ".join(f"{flavour} {counts[flavour]}" for flavour in ("LVT", "RVT", "SLVT"))

    flops = [instance for instance, master in masters.items() if FLOP.match(master)]
    network = clock_network(masters, pins, port_nets, arguments.clock)
    tree = {clock: [instance for instance in cells if not CLOCK_GATE.match(masters[instance])]
            for clock, cells in network.items()}
    print()
    print(f"flops: {len(flops)} ({flavour_counts(flops)})")
    for clock, cells in network.items():
        gates = [instance for instance in cells if CLOCK_GATE.match(masters[instance])]
        print(f"clock {clock}: {len(tree[clock])} buffers and inverters ({flavour_counts(tree[clock])}), "
              f"{len(gates)} clock gates ({flavour_counts(gates)})")
    slow_flops = sorted(instance for instance in flops if not masters[instance].endswith("_ASAP7_75t_L"))
    slow_clock_cells = sorted(instance for cells in network.values() for instance in cells
                              if not masters[instance].endswith("_ASAP7_75t_L"))
    findings = []
    if slow_flops:
        findings.append(f"{len(slow_flops)} of {len(flops)} flops are not LVT ({flavour_counts(slow_flops)}), "
                        f"such as {', '.join(slow_flops[:3])}")
    if slow_clock_cells:
        findings.append(f"{len(slow_clock_cells)} clock network cells are not LVT ({flavour_counts(slow_clock_cells)}), "
                        f"such as {', '.join(slow_clock_cells[:3])}")
    if any(tree.values()):
        failures.extend(findings)
    else:
        for finding in findings:
            print(f"info: {finding}")
        print("info: there is no clock tree yet, so the Vt of flops and clock cells is not judged")

    print()
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"SLVT share {slvt_share:.1f}% (limit {arguments.slvt_limit:g}%)")
    print("check_vt: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: {error}")
        print("check_vt: FAIL")
        sys.exit(1)
