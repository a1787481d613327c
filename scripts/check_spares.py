#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys

# Units for the distance report, by instance name prefix (the first match
# wins), as in the placement's unit report
UNITS = (
    ("loader", "u_loader."),
    ("FFT engine A", "u_registration.u_engine_a."),
    ("FFT engine B", "u_registration.u_engine_b."),
    ("registration, other", "u_registration."),
    ("coordinate input", "u_coord_in."),
    ("window", "u_sampling.u_window."),
    ("bank arbiter", "u_sampling.u_bank_arbiter."),
    ("pixel selects", "u_sampling.u_pixel_select."),
    ("lanes", "u_sampling.g_lane"),
    ("result output", "u_result_out."),
    ("ring node", "u_ring_node."),
    ("core configuration", "u_core_config."),
)
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H"}
SCAN_PINS = {"SI", "SE", "CLK"}
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
FLOP = re.compile(r"^SDFH")
PASS_BRANCH = "cie_pass_clk"
# The plan gives orientations as the database names them
ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FW", "MX": "FS", "MXR90": "FE"}


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# DEF
def read_def(path):
    components = {}
    nets = {}
    units = None
    section = None
    statement = ""
    try:
        file = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with file:
        for line in file:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            body = statement.strip()
            statement = ""
            if not body.startswith("- "):
                raise CheckError(f"{path}: unparsed {section} statement: {body[:80]}")
            if section == "components":
                match = re.match(r"- (\S+) (\S+) .*?\+ (FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    components[unescape(name)] = (master, status, int(x), int(y), orient)
                elif re.match(r"- (\S+) (\S+)\s*;", body) or "+ UNPLACED" in body:
                    name, master = body.split()[1:3]
                    components[unescape(name)] = (master, "UNPLACED", None, None, None)
                else:
                    raise CheckError(f"{path}: unparsed component: {body[:80]}")
            else:
                head = body.split(" + ", 1)[0]
                fields = head.split(None, 2)
                name = unescape(fields[1])
                pins = re.findall(r"\( (\S+) (\S+) \)", fields[2] if len(fields) > 2 else "")
                nets[name] = [(unescape(inst), pin) for inst, pin in pins]
    if units is None or not components or not nets:
        raise CheckError(f"{path}: no UNITS, COMPONENTS or NETS section")
    return units, components, nets


# NETLIST
def read_netlist(path):
    cells = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        master, name, body = match.groups()
        pins = dict((pin, unescape(net.strip())) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        cells[unescape(name.lstrip("\\"))] = (master, pins)
    if not cells:
        raise CheckError(f"{path}: no cell instances found")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Spare cells of the final layout against their plan.")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um from any unit register to a group")
    parser.add_argument("--report", required=True)
    parser.add_argument("--before-tree", action="store_true",
                        help="a placed layout: the pass-through branch does not exist yet and is not checked")
    arguments = parser.parse_args()

    try:
        with open(arguments.plan) as file:
            plan = list(csv.DictReader(file))
        expected = ["name", "group", "role", "kind", "master", "x_um", "y_um", "orient", "clock"]
        if not plan or list(plan[0].keys()) != expected:
            raise CheckError(f"{arguments.plan}: empty, or its header is not {','.join(expected)}")
        units, components, nets = read_def(arguments.def_path)
        cells = read_netlist(arguments.netlist)
        chain_clock = {}
        with open(arguments.chains) as file:
            header = file.readline().split()
            if header[:2] != ["chain", "clock"]:
                raise CheckError(f"{arguments.chains}: unexpected header")
            for line in file:
                fields = line.split()
                if len(fields) != 5:
                    raise CheckError(f"{arguments.chains}: unparsed line: {line.strip()}")
                chain_clock[int(fields[0])] = fields[1]
    except (OSError, CheckError) as error:
        print(f"check_spares: FAIL: {error}")
        return 1

    failures = []
    lines = []

    # Connectivity from the DEF: pins of each instance, and each net's pins
    pin_net = {}
    inst_pins = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            inst_pins.setdefault(inst, {})[pin] = net

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_in[") or pin in ("clk", "ring_clk", "scan_en"):
                    return ("PIN", pin)
                continue
            if pin in OUTPUT_PINS:
                return (inst, pin)
        return None

    def master_of(inst):
        return components[inst][0] if inst in components else ""

    def repeater_input(inst):
        for pin in ("A",):
            if (inst, pin) in pin_net:
                return pin_net[(inst, pin)]
        return None

    def trace_back(net, limit=4096):
        """Walks back through repeaters to the first other driver."""
        for _ in range(limit):
            source = driver(net)
            if source is None or source[0] == "PIN" or not REPEATER.match(master_of(source[0])):
                return source, net
            net = repeater_input(source[0])
            if net is None:
                return None, None
        return None, None

    def chain_of(flop):
        """Follows SI back through flops and repeaters to a scan_in port."""
        net = pin_net.get((flop, "SI"))
        for _ in range(20000):
            if net is None:
                return None, f"no net on an SI pin upstream"
            source, _ = trace_back(net)
            if source is None:
                return None, f"net {net} has no driver"
            inst, pin = source
            if inst == "PIN":
                match = re.match(r"scan_in\[(\d+)\]$", pin)
                return (int(match.group(1)), "") if match else (None, f"reaches port {pin}")
            if FLOP.match(master_of(inst)) and pin == "QN":
                net = pin_net.get((inst, "SI"))
            else:
                return None, f"reaches {inst} ({master_of(inst)}) {pin}"
        return None, "no port within 20,000 steps"

    def clock_path(flop):
        """Instances and port on the way back from a flop's clock pin."""
        net = pin_net.get((flop, "CLK"))
        path = []
        for _ in range(64):
            if net is None:
                return path, None
            source = driver(net)
            if source is None:
                return path, None
            inst, pin = source
            if inst == "PIN":
                return path, pin
            path.append(inst)
            master = master_of(inst)
            if master.startswith("ICG"):
                net = pin_net.get((inst, "CLK"))
            elif REPEATER.match(master):
                net = repeater_input(inst)
            else:
                return path, None
        return path, None

    def scan_only(net, depth=0):
        """True where a net feeds only scan inputs, through repeaters."""
        if depth > 16:
            return False
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                return False
            if (inst, pin) == driver(net):
                continue
            master = master_of(inst)
            if FLOP.match(master) and pin == "SI":
                continue
            if inst.startswith("scan_out_gate_") and pin == "A":
                continue
            if REPEATER.match(master) and pin == "A":
                out = pin_net.get((inst, "Y"))
                if out is not None and scan_only(out, depth + 1):
                    continue
            return False
        return True

    # Each planned spare
    groups = {}
    tie_of_group = {}
    for row in plan:
        if row["kind"] == "tie":
            tie_of_group[row["group"]] = row["name"]
    for row in plan:
        name = row["name"]
        group = row["group"]
        if not name.startswith(arguments.prefix):
            failures.append(f"{name}: planned name lacks the prefix {arguments.prefix}")
        if name not in components:
            failures.append(f"{name}: planned spare is missing from the DEF")
            continue
        master, status, x, y, orient = components[name]
        if master != row["master"]:
            failures.append(f"{name}: master {master}, planned {row['master']}")
        if status != "FIXED":
            failures.append(f"{name}: placement {status}, not FIXED")
        planned = (round(float(row["x_um"]) * units), round(float(row["y_um"]) * units))
        if (x, y) != planned or orient != ORIENT.get(row["orient"], row["orient"]):
            failures.append(f"{name}: at ({x}, {y}) {orient}, planned ({planned[0]}, {planned[1]}) {row['orient']}")
        if name not in cells:
            failures.append(f"{name}: missing from the netlist")
        elif cells[name][0] != master:
            failures.append(f"{name}: netlist master {cells[name][0]}, DEF {master}")
        else:
            for pin, net in cells[name][1].items():
                if pin_net.get((name, pin), "") != net and net:
                    failures.append(f"{name}/{pin}: on {net} in the netlist, {pin_net.get((name, pin))} in the DEF")
        groups.setdefault(group, []).append((x, y, x + 1, y + 1))

        tie_net = f"{arguments.prefix}{group}_tie_net"
        kind = row["kind"]
        instance_pins = inst_pins.get(name, {})
        if kind == "tie":
            out = [pin for pin in instance_pins if pin in OUTPUT_PINS]
            if not out or instance_pins[out[0]] != tie_net:
                failures.append(f"{name}: does not drive {tie_net}")
            continue
        master_pins = cells.get(name, ("", {}))[1]
        for pin in master_pins:
            net = instance_pins.get(pin)
            if pin in OUTPUT_PINS:
                if kind == "flop":
                    if net is None or not scan_only(net):
                        failures.append(f"{name}/{pin}: drives more than the scan chain")
                elif net is not None and len(nets.get(net, [])) > 1:
                    failures.append(f"{name}/{pin}: functional output is connected ({net})")
            elif kind == "flop" and pin in SCAN_PINS:
                continue
            elif net != tie_net:
                failures.append(f"{name}/{pin}: on {net}, not on the tie net {tie_net}")
            elif tie_of_group.get(group) is None or driver(net) != (tie_of_group[group], "L"):
                failures.append(f"{name}/{pin}: tie net {net} is not driven by the group's tie cell")
        if kind == "flop":
            path, port = clock_path(name)
            planned_clock = row["clock"]
            if port != planned_clock:
                failures.append(f"{name}: clocked from {port}, planned {planned_clock}")
            on_branch = any(inst.startswith(PASS_BRANCH) for inst in path)
            if row["role"] == "pass" and not on_branch and not arguments.before_tree:
                failures.append(f"{name}: not on the pass-through branch {PASS_BRANCH}")
            source, _ = trace_back(instance_pins.get("SE", ""))
            if source != ("PIN", "scan_en"):
                failures.append(f"{name}/SE: not on the scan enable tree")
            chain, reason = chain_of(name)
            if chain is None:
                failures.append(f"{name}: in no scan chain ({reason})")
            elif chain_clock.get(chain) != planned_clock:
                failures.append(f"{name}: in chain {chain} ({chain_clock.get(chain)}), planned clock {planned_clock}")
            else:
                lines.append(f"{name:<28} {row['role']:<5} clock {port:<9} chain {chain:>2} "
                             f"branch {'pass' if on_branch else 'tree'}")

    # Spares that the plan does not hold
    planned_names = {row["name"] for row in plan}
    for name in components:
        if name.startswith(arguments.prefix) and name not in planned_names:
            failures.append(f"{name}: spare not in the plan")

    # Distance from each unit's registers to the nearest group
    boxes = []
    for group, cells_of_group in groups.items():
        xs = [cell[0] for cell in cells_of_group]
        ys = [cell[1] for cell in cells_of_group]
        boxes.append((group, min(xs), min(ys), max(xs), max(ys)))

    def nearest(x, y):
        best = (None, math.inf)
        for group, x0, y0, x1, y1 in boxes:
            dx = max(x0 - x, 0, x - x1)
            dy = max(y0 - y, 0, y - y1)
            distance = math.hypot(dx, dy) / units
            if distance < best[1]:
                best = (group, distance)
        return best

    lines.append("")
    lines.append(f"{'unit':<22} {'registers':>9} {'mean um':>8} {'max um':>7}  farthest register")
    for unit, prefix in UNITS:
        distances = []
        for name, (master, status, x, y, orient) in components.items():
            if not FLOP.match(master) or name.startswith(arguments.prefix) or x is None:
                continue
            owner = next((label for label, start in UNITS if name.startswith(start)), None)
            if owner != unit:
                continue
            distances.append((nearest(x, y)[1], name))
        if not distances:
            failures.append(f"unit {unit}: no registers found")
            continue
        worst = max(distances)
        mean = sum(distance for distance, _ in distances) / len(distances)
        lines.append(f"{unit:<22} {len(distances):>9} {mean:>8.1f} {worst[0]:>7.1f}  {worst[1]}")
        if worst[0] > arguments.reach:
            failures.append(f"unit {unit}: register {worst[1]} lies {worst[0]:.1f} um from the nearest group "
                            f"(reach {arguments.reach} um)")

    kinds = {}
    for row in plan:
        kinds[row["kind"]] = kinds.get(row["kind"], 0) + 1
    summary = (f"{len(plan)} planned spares in {len(groups)} groups ("
               + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + ")")
    with open(arguments.report, "w") as report:
        report.write(summary + "\n\n" + "\n".join(lines) + "\n")
        for failure in failures:
            report.write(f"FAIL {failure}\n")
    for line in lines:
        print(line)
    if failures:
        for failure in failures[:40]:
            print(f"check_spares: FAIL: {failure}")
        if len(failures) > 40:
            print(f"check_spares: ... {len(failures) - 40} more in {arguments.report}")
        return 1
    print(f"check_spares: PASS: {summary}, each at its planned place and master, inputs tied, "
          f"outputs open, flops on their clock and chain"
          + (", pass-through branch not checked before the tree" if arguments.before_tree else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
