#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


class CheckError(Exception):
    pass


# LIBERTY ARCS
# Port arcs of a written view as {(port, clock, check)}. Setup and hold
# arcs are timed from the input, clock-to-output arcs twice, late and early.
# An input-to-output arc is timed twice against every clock that the view's
# other arcs name, as the port 'INPUT->OUTPUT'.
THROUGH_CHECKS = ("through_max", "through_min")
ARC_CHECKS = {
    "setup_rising": ("setup",),
    "hold_rising": ("hold",),
    "rising_edge": ("late", "early"),
}
CLOCK_ONLY = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


def read_groups(path):
    groups = []
    pin = None
    group = None
    table = None
    depth = 0
    pin_depth = None
    group_depth = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin, pin_depth = match.group(1), depth
        elif re.match(r"\s*timing\(\)\s*\{", line):
            if pin is None:
                raise CheckError(f"{path}:{number}: timing group outside a pin")
            group, group_depth, table = {"pin": pin, "line": number, "tables": {}}, depth, None
        elif group is not None:
            match = re.match(r'\s*(related_pin|timing_type|sdf_cond)\s*:\s*"?([^";]+)"?\s*;', line)
            if match:
                group[match.group(1)] = match.group(2)
            match = re.match(r"\s*(\w+)\(\S*\)\s*\{", line)
            if match:
                table = match.group(1)
            match = re.match(r'\s*values\("([-\d.eE+]+)', line)
            if match and table is not None and table not in group["tables"]:
                group["tables"][table] = float(match.group(1))
        depth += line.count("{") - line.count("}")
        if group is not None and depth <= group_depth:
            groups.append(group)
            group = None
        if pin is not None and depth <= pin_depth:
            pin = None
    if depth != 0:
        raise CheckError(f"{path}: braces do not balance")
    return groups


def read_view_arcs(path):
    arcs = set()
    through = set()
    insertion = {}
    for group in read_groups(path):
        pin, kind = group["pin"], group.get("timing_type")
        if kind == "combinational":
            if "related_pin" not in group:
                raise CheckError(f"{path}:{group['line']}: {pin} has a {kind} arc without a related pin")
            through.add(f"{group['related_pin']}->{pin}")
        elif kind in ARC_CHECKS:
            if "related_pin" not in group:
                raise CheckError(f"{path}:{group['line']}: {pin} has a {kind} arc without a related pin")
            for check in ARC_CHECKS[kind]:
                arcs.add((pin, group["related_pin"], check))
        elif kind not in CLOCK_ONLY:
            raise CheckError(f"{path}:{group['line']}: {pin} has an arc of type {kind}, which this check does not time")
        elif kind.endswith("clock_tree_path") and "cell_rise" in group["tables"]:
            insertion[(pin, kind)] = group["tables"]["cell_rise"]
    if not arcs:
        raise CheckError(f"{path}: no port arcs")
    clocks = {clock for _, clock, _ in arcs}
    arcs |= {(pair, clock, check) for pair in through for clock in clocks for check in THROUGH_CHECKS}
    return arcs, insertion


# TABLES
# Rows written by the timing scripts, one field a column. In the port
# tables, rows with the port '*' count paths at the SRAMs, for each clock
# and input slew; the largest count is kept.
def read_table(path, header):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != header:
        raise CheckError(f"{path}: the header is not '{' '.join(header)}'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != len(header):
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        yield number, fields


def read_ports(path, srams_unclocked=False):
    slacks = {}
    through_sram = defaultdict(int)
    for number, (port, clock, check, slew, value) in read_table(path, ["port", "clock", "check", "slew_ps",
                                                                      "slack_ps"]):
        if port == "*" and check in ("sram_in", "sram_out", "sram_all"):
            through_sram[check] = max(through_sram[check], int(value))
            continue
        if check not in ("setup", "hold", "late", "early") + THROUGH_CHECKS:
            raise CheckError(f"{path}:{number}: unknown check {check}")
        key = (port, clock, check, float(slew))
        if key in slacks:
            raise CheckError(f"{path}:{number}: {port} {clock} {check} is given twice")
        slacks[key] = float(value)
    if not slacks:
        raise CheckError(f"{path}: no port timing")
    if srams_unclocked:
        if not through_sram:
            raise CheckError(f"{path}: no SRAM counts, so the SRAMs' clock in this mode is not shown")
        if through_sram["sram_all"]:
            raise CheckError(f"{path}: {through_sram['sram_all']} SRAM endpoints are timed in a mode where the SRAMs "
                             f"have no clock")
    elif through_sram and not through_sram["sram_all"]:
        raise CheckError(f"{path}: the search found no path into any SRAM, so its SRAM counts are void")
    return slacks, through_sram


# MODEL CHECK A
# Every arc of the view and every timed port of the layout must appear on
# both sides, and their slacks may differ by the tolerance at most.
def name(key):
    return f"{key[0]} {key[1]} {key[2]} at {key[3]:g} ps input slew"


def check_ports(args, title="Model check A"):
    view_arcs, insertion = read_view_arcs(args.view)
    layout, through_sram = read_ports(args.layout, getattr(args, "srams_unclocked", False))
    model, _ = read_ports(args.model)
    slews = sorted({key[3] for key in layout})
    arcs = {arc + (slew,) for arc in view_arcs for slew in slews}
    faults = []
    for key in sorted(arcs - set(layout)):
        faults.append(f"arc {name(key)} of the view has no path in the layout")
    for key in sorted(set(layout) - arcs):
        faults.append(f"layout path {name(key)} has no arc in the view")
    for key in sorted(arcs - set(model)):
        faults.append(f"arc {name(key)} was not timed through the view")

    worst = {}
    for key in sorted(arcs & set(layout) & set(model)):
        difference = model[key] - layout[key]
        group = key[1:]
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, key[0], layout[key], model[key])
        if abs(difference) > args.tolerance:
            faults.append(f"{name(key)}: view {model[key]:.2f} ps, layout {layout[key]:.2f} ps, "
                          f"off by {difference:+.2f} ps")

    lines = [f"{title}, corner {args.corner}: {len(view_arcs)} port arcs of {args.view} against the layout, "
             f"at input slews of {', '.join(f'{slew:g}' for slew in slews)} ps",
             f"tolerance {args.tolerance:.1f} ps; a positive difference is a view more optimistic than the layout",
             "",
             f"{'clock':<10} {'check':<6} {'slew ps':>8} {'worst difference ps':>20}  port (layout ps, view ps)"]
    for (clock, check, slew), (difference, port, at_layout, at_model) in sorted(worst.items()):
        lines.append(f"{clock:<10} {check:<6} {slew:>8g} {difference:>+20.2f}  {port} "
                     f"({at_layout:.2f}, {at_model:.2f})")
    lines.append("")
    for (pin, kind), value in sorted(insertion.items()):
        lines.append(f"view {kind} at {pin}, rising, zero slew: {value:.2f} ps")
    if getattr(args, "srams_unclocked", False):
        lines.append("SRAMs without a clock in this mode: no SRAM endpoint is timed in the layout, as expected")
    elif through_sram:
        lines.append(f"port paths through an SRAM pin in the layout: {through_sram['sram_in']} in, "
                     f"{through_sram['sram_out']} out ({through_sram['sram_all']} SRAM endpoints found by the same search)")
    else:
        faults.append("the layout's table gives no count of port paths through the SRAMs")
    return lines, faults


# SHIFT VIEWS
# Model check A on a shift-mode view, and then each scan chain: setup and
# hold arcs at its scan_in and a clock-to-output arc, late and early, at
# its scan_out, all from the chain's clock, with rise and fall tables, and
# each timed within the tolerance on both sides. The writer puts a
# clock-to-output arc's early times in a group with an sdf_cond.
SCAN_ARCS = {"in": ("setup_rising", "hold_rising"), "out": ("rising_edge",)}
SCAN_TABLES = {"setup_rising": ("rise_constraint", "fall_constraint"),
               "hold_rising": ("rise_constraint", "fall_constraint"),
               "rising_edge": ("cell_rise", "cell_fall")}
SCAN_CHECKS = {"in": ("setup", "hold"), "out": ("late", "early")}


def chain_clocks(args):
    clocks = {chain: args.clock for chain in range(args.chains)}
    for entry in args.chain_clock:
        chain, _, clock = entry.partition("=")
        if not chain.isdigit() or int(chain) not in clocks or not clock:
            raise CheckError(f"cannot read --chain-clock {entry}")
        clocks[int(chain)] = clock
    return clocks


def scan_arc_faults(groups, chain, clock):
    faults = []
    counts = {}
    for side, kinds in SCAN_ARCS.items():
        port = f"scan_{side}[{chain}]"
        found = [group for group in groups if group["pin"] == port]
        for group in found:
            if group.get("timing_type") == "combinational":
                continue
            if group.get("related_pin") != clock:
                faults.append(f"{port} has a {group.get('timing_type')} arc from {group.get('related_pin')}, "
                              f"not from its chain's clock {clock}")
        for kind in kinds:
            arcs = [group for group in found if group.get("timing_type") == kind and group.get("related_pin") == clock]
            if kind == "rising_edge":
                late = [group for group in arcs if "sdf_cond" not in group]
                early = [group for group in arcs if "sdf_cond" in group]
                if not late:
                    faults.append(f"{port} has no late {kind} arc from {clock}")
                if not early:
                    faults.append(f"{port} has no early {kind} arc from {clock}")
            elif not arcs:
                faults.append(f"{port} has no {kind} arc from {clock}")
            for group in arcs:
                missing = [table for table in SCAN_TABLES[kind] if table not in group["tables"]]
                if missing:
                    faults.append(f"{port} {kind} arc from {clock} (line {group['line']}) has no "
                                  f"{' or '.join(missing)} values")
            counts[kind] = len(arcs)
    return faults, counts


def check_shift(args):
    lines, faults = check_ports(args, "Shift view check")
    clocks = chain_clocks(args)
    groups = read_groups(args.view)
    layout, _ = read_ports(args.layout, args.srams_unclocked)
    model, _ = read_ports(args.model)
    slews = sorted({key[3] for key in layout})

    for side in SCAN_ARCS:
        indices = {int(match.group(1)) for group in groups
                   for match in [re.fullmatch(rf"scan_{side}\[(\d+)\]", group["pin"])] if match}
        extra = sorted(indices - set(clocks))
        if extra:
            faults.append(f"the view has arcs at scan_{side} bits {extra}, beyond the {args.chains} chains")
    for (port, clock, check, slew) in sorted(layout):
        match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", port)
        if match and clocks.get(int(match.group(1))) != clock:
            faults.append(f"the layout times {port} against {clock} ({check} at {slew:g} ps input slew)")

    totals = defaultdict(int)
    rows = []
    worst = {}
    for chain, clock in sorted(clocks.items()):
        arc_faults, counts = scan_arc_faults(groups, chain, clock)
        faults.extend(arc_faults)
        for kind, count in counts.items():
            totals[kind] += count
        row = [f"{chain:>5}", f"{clock:<9}"]
        for side, checks in SCAN_CHECKS.items():
            port = f"scan_{side}[{chain}]"
            for check in checks:
                differences = []
                for slew in slews:
                    key = (port, clock, check, slew)
                    if key not in layout:
                        faults.append(f"the layout has no {check} path at {port} from {clock} at {slew:g} ps input slew")
                    elif key not in model:
                        faults.append(f"the view gives no {check} path at {port} from {clock} at {slew:g} ps input slew")
                    else:
                        differences.append(model[key] - layout[key])
                if differences:
                    difference = max(differences, key=abs)
                    row.append(f"{difference:>+8.2f}")
                    if check not in worst or abs(difference) > abs(worst[check][0]):
                        worst[check] = (difference, port)
                else:
                    row.append(f"{'-':>8}")
        rows.append(" ".join(row))

    lines += ["",
              f"Scan chains: {args.chains}, on {', '.join(sorted(set(clocks.values())))}; "
              f"arcs found: {totals['setup_rising']} setup, {totals['hold_rising']} hold, "
              f"{totals['rising_edge']} clock-to-output groups (late and early)",
              "view minus layout slack in ps, the largest over the input slews:",
              f"{'chain':>5} {'clock':<9} {'setup':>8} {'hold':>8} {'late':>8} {'early':>8}"]
    lines += rows
    lines += [f"worst {check}: {difference:+.2f} ps at {port}" for check, (difference, port) in worst.items()]
    return lines, faults


# MODEL CHECK B
# Each group of connections between the copies must have every pin timed
# for setup and hold, with the least slack that the plan asks for.
def check_pair(args):
    pins = {}
    slacks = defaultdict(dict)
    rows = read_table(args.table, ["group", "pin", "check", "slack_ps", "startpoint"])
    for number, (group, pin, check, value, startpoint) in rows:
        if pin == "-" and check == "pins":
            pins[group] = int(value)
            continue
        if check not in ("setup", "hold"):
            raise CheckError(f"{args.table}:{number}: unknown check {check}")
        if pin in slacks[(group, check)]:
            raise CheckError(f"{args.table}:{number}: {pin} {check} is given twice")
        slacks[(group, check)][pin] = (float(value), startpoint)
    if not pins:
        raise CheckError(f"{args.table}: no connection groups")

    margins = {"setup": args.setup_margin, "hold": args.hold_margin}
    faults = []
    lines = [f"Model check B, corner {args.corner}: abutted pair timed from {args.view}",
             f"least slack allowed: setup {args.setup_margin:.1f} ps, hold {args.hold_margin:.1f} ps",
             "",
             f"{'group':<11} {'check':<6} {'pins':>5} {'worst slack ps':>15}  endpoint (startpoint)"]
    for group, count in pins.items():
        if count == 0:
            faults.append(f"{group}: no pin matches")
        for check in ("setup", "hold"):
            timed = slacks.get((group, check), {})
            if len(timed) != count:
                faults.append(f"{group} {check}: {len(timed)} of {count} pins timed")
            if not timed:
                continue
            pin, (slack, startpoint) = min(timed.items(), key=lambda item: item[1][0])
            lines.append(f"{group:<11} {check:<6} {len(timed):>5} {slack:>15.2f}  {pin} ({startpoint})")
            for pin, (slack, startpoint) in sorted(timed.items()):
                if slack < margins[check]:
                    faults.append(f"{group} {check} at {pin}: {slack:.2f} ps, under {margins[check]:.1f} ps")
    return lines, faults


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    ports = commands.add_parser("ports")
    ports.add_argument("--corner", required=True)
    ports.add_argument("--view", required=True)
    ports.add_argument("--layout", required=True)
    ports.add_argument("--model", required=True)
    ports.add_argument("--tolerance", type=float, required=True)
    ports.add_argument("--report", required=True)
    shift = commands.add_parser("shift")
    shift.add_argument("--corner", required=True)
    shift.add_argument("--view", required=True)
    shift.add_argument("--layout", required=True)
    shift.add_argument("--model", required=True)
    shift.add_argument("--tolerance", type=float, required=True)
    shift.add_argument("--chains", type=int, required=True)
    shift.add_argument("--clock", required=True)
    shift.add_argument("--chain-clock", action="append", default=[])
    shift.add_argument("--srams-unclocked", action="store_true",
                       help="the SRAMs' clock gates are closed in this mode, so no SRAM pin may be timed")
    shift.add_argument("--report", required=True)
    pair = commands.add_parser("pair")
    pair.add_argument("--corner", required=True)
    pair.add_argument("--view", required=True)
    pair.add_argument("--table", required=True)
    pair.add_argument("--setup-margin", type=float, required=True)
    pair.add_argument("--hold-margin", type=float, required=True)
    pair.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        lines, faults = {"ports": check_ports, "shift": check_shift, "pair": check_pair}[args.command](args)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL {args.command} {args.corner}: {error}")
        return 1
    lines.append("")
    lines.extend(f"FAULT {fault}" for fault in faults)
    lines.append(f"{'FAIL' if faults else 'PASS'} {args.command} {args.corner}: {len(faults)} faults")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
