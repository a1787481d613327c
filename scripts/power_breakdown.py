#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

SIGNOFF_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MEASURED_COLUMNS = ["instance", "cell", "flags", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PART_COLUMNS = ["instance", "internal_w", "switching_w", "leakage_w", "total_w"]
PIN_COLUMNS = ["instance", "pin", "direction", "clock", "net", "density", "duty"]
NEIGHBOUR_COLUMNS = ["instance", "before_w", "after_w"]
MEASURED_FILES = ["measured.tsv", "clock_part.tsv", "pins.tsv", "neighbours.tsv"]

# Sign-off adds these per macro from its limits, in mW
FIXED_PER_MASTER = {"fakeram_256x128": 3.0, "fakeram7_256x32": 1.0}
DEEPER_UNITS = ["u_sampling", "u_registration"]

KINDS = [
    ("macro_clock", "macro clock pins"),
    ("macro_data", "macro data pins"),
    ("macro_leakage", "macro leakage"),
    ("macro_fixed", "macro fixed figures"),
    ("clock_tree", "clock tree buffers"),
    ("clock_gates", "clock gates"),
    ("register_clock", "register clock pins"),
    ("register_other", "register other pins"),
    ("hold", "hold buffers"),
    ("spare", "spare cells"),
    ("logic", "combinational logic"),
    ("cell_leakage", "cell leakage"),
]
KIND_OF_PART = {"macro_clock": "macro", "macro_data": "macro", "macro_leakage": "macro", "macro_fixed": "macro",
                "register_clock": "register", "register_other": "register"}

CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|cie_sram_clock_|cie_pass_)")
HOLD_NAMES = re.compile(r"^hold\d+$")
SPARE_NAMES = re.compile(r"^ecospare_")
INDEX = re.compile(r"\[\d+\]")

# Rows of the unit table that hold no named unit
CLOCK_TREE = ("clock tree", None)
HOLD = ("hold buffers", None)
SPARES = ("spares", None)
SHARED = ("shared logic", None)
GLUE = ("top-level glue", None)
TOP_LEVEL = "(top level)"

# Column, its heading in the report and in the CSV
UNIT_COLUMNS = [
    ("registers", "registers", "registers"),
    ("register_clock", "reg clock", "register_clock_mw"),
    ("register_other", "reg other", "register_other_mw"),
    ("clock_per_register", "uW/reg clock", "register_clock_uw_each"),
    ("per_register", "uW/reg all", "register_uw_each"),
    ("clocking", "clocking", "clocking_mw"),
    ("logic", "logic", "logic_mw"),
    ("macros", "macros", "macros_mw"),
    ("leakage", "leakage", "leakage_mw"),
    ("total", "total", "total_mw"),
]


class BreakdownError(Exception):
    pass


# INPUTS
def read_table(path, columns, numeric):
    rows = []
    with path.open() as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != columns:
            raise BreakdownError(f"{path}: the header is not {' '.join(columns)}")
        for number, line in enumerate(file, start=2):
            if not line.endswith("\n"):
                raise BreakdownError(f"{path}: line {number} does not parse (no line end, the file is cut short)")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise BreakdownError(f"{path}: line {number} does not parse ({len(fields)} fields)")
            row = dict(zip(columns, fields))
            for column in numeric:
                try:
                    row[column] = float(row[column])
                except ValueError:
                    row[column] = math.nan
                if not math.isfinite(row[column]):
                    raise BreakdownError(f"{path}: line {number} does not parse ({column} is not a number)")
            rows.append(row)
    if not rows:
        raise BreakdownError(f"{path}: no rows")
    return rows


def by_instance(rows, path):
    table = {}
    for row in rows:
        if row["instance"] in table:
            raise BreakdownError(f"{path}: {row['instance']} is listed twice")
        table[row["instance"]] = row
    return table


def read_figures(path):
    try:
        figures = json.loads(path.read_text())["figures"]
        power_mw = float(figures["power_mw"])
    except (ValueError, KeyError, TypeError):
        raise BreakdownError(f"{path}: no figures.power_mw")
    return figures, power_mw


def fixed_figures(items):
    figures = dict(FIXED_PER_MASTER)
    for item in items:
        master, _, value = item.partition("=")
        try:
            figures[master] = float(value)
        except ValueError:
            raise BreakdownError(f"--fixed {item} is not MASTER=MW")
    return figures


# CONNECTIVITY
class Netlist:
    def __init__(self, pins):
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.clock_pins = defaultdict(list)
        self.driver = {}
        self.loads = defaultdict(list)
        self.pin = {}
        self.instances = set()
        for row in pins:
            instance, net = row["instance"], row["net"]
            self.pin[instance, row["pin"]] = row
            self.instances.add(instance)
            if net == "-":
                continue
            if row["direction"] == "output":
                self.outputs[instance].append(net)
                self.driver[net] = instance
            elif row["direction"] == "input":
                self.inputs[instance].append(net)
                self.loads[net].append(instance)
                if row["clock"] != "0":
                    self.clock_pins[instance].append(row)


# The clock network is traced back from every clock pin of a register,
# macro or clock gate, through buffers, inverters and clock gates, to the
# ports. Buffers and inverters on it form the clock tree, and so do dummy
# loads hanging on it with nothing on their output.
def clock_tree(netlist, flags):
    queue = [row["net"] for instance, rows in netlist.clock_pins.items()
             if flags[instance] & {"register", "memory", "clock_gate"} for row in rows]
    clock_nets = set()
    tree = set()
    while queue:
        net = queue.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        if flags[driver] & {"buffer", "inverter"}:
            tree.add(driver)
            queue.extend(netlist.inputs[driver])
        elif "clock_gate" in flags[driver]:
            queue.extend(row["net"] for row in netlist.clock_pins[driver])
    for instance, nets in netlist.inputs.items():
        if flags[instance] & {"buffer", "inverter"} and set(nets) <= clock_nets \
                and not any(netlist.loads[net] for net in netlist.outputs[instance]):
            tree.add(instance)
    return tree


# UNITS
def named_unit(name, deeper):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    if parts[0] in deeper:
        return (parts[0], INDEX.sub("", parts[1]) if len(parts) > 2 else TOP_LEVEL)
    return (parts[0], None)


# Unnamed logic goes to the unit whose registers, clock gates or macros
# its fan-out reaches, through other unnamed logic and hold buffers. Logic
# reaching several sub-units of one unit goes to that unit's top level,
# logic reaching several units to the shared row, and logic reaching only
# ports to the top-level glue.
def trace_units(netlist, units, transparent):
    fanout = {instance: {load for net in netlist.outputs[instance] for load in netlist.loads[net]}
              for instance in transparent}
    reach = {}
    open_instances = set()
    for start in transparent:
        stack = [start]
        while stack:
            instance = stack[-1]
            if instance in reach:
                stack.pop()
                continue
            if instance not in open_instances:
                open_instances.add(instance)
                stack.extend(load for load in fanout[instance]
                             if load in transparent and load not in reach and load not in open_instances)
                continue
            # A load still open closes a loop and adds nothing.
            found = set()
            for load in fanout[instance]:
                if load in transparent:
                    found |= reach.get(load, set())
                elif units.get(load):
                    found.add(units[load])
            reach[instance] = found or {GLUE}
            stack.pop()
    attributed = {}
    for instance, found in reach.items():
        named = found - {GLUE}
        if not named:
            attributed[instance] = GLUE
        elif len(named) == 1:
            attributed[instance] = next(iter(named))
        elif len({top for top, _ in named}) == 1:
            attributed[instance] = (next(iter(named))[0], TOP_LEVEL)
        else:
            attributed[instance] = SHARED
    return attributed


# CHECKS
def check_signoff(signoff, power_mw, fixed_sum, tolerance):
    instance_sum = sum(row["total_w"] for row in signoff.values())
    expected = power_mw * 1e-3 - fixed_sum
    deviation = 100 * abs(instance_sum - expected) / expected
    if deviation > tolerance:
        raise BreakdownError(f"the instance sum {mw(instance_sum)} mW differs from power_mw less the fixed figures, "
                             f"{mw(expected)} mW, by {deviation:.2f} % (limit {tolerance} %)")
    return (f"instances.tsv sums to {mw(instance_sum)} mW, and report.json's power_mw {power_mw:.3f} less "
            f"{mw(fixed_sum)} mW of fixed figures is {mw(expected)} mW ({deviation:.3f} %)")


def check_recomputed(signoff, measured, tolerance):
    names = set(signoff) | set(measured)
    unmatched = len(names) - len(set(signoff) & set(measured))
    differences = [(abs(signoff[name]["total_w"] - measured[name]["total_w"]) if name in signoff and name in measured
                    else (signoff.get(name) or measured.get(name))["total_w"], name) for name in names]
    largest, largest_name = max(differences)
    difference = 100 * sum(value for value, _ in differences) / sum(row["total_w"] for row in signoff.values())
    if difference > tolerance or unmatched:
        raise BreakdownError(f"the recomputed instance power differs from instances.tsv by {difference:.2f} % "
                             f"(limit {tolerance} %), with {unmatched} instances in one of them only")
    return (f"recomputed power differs from instances.tsv by {difference:.4f} % over {len(names)} instances, "
            f"at most {largest * 1e9:.3f} nW ({largest_name})")


def check_neighbours(neighbours):
    moved = max(neighbours, key=lambda row: abs(row["after_w"] - row["before_w"]))
    change = abs(moved["after_w"] - moved["before_w"])
    if change > 1e-6 * abs(moved["before_w"]) + 1e-15:
        raise BreakdownError(f"{moved['instance']} changed from {moved['before_w']:.6g} W to {moved['after_w']:.6g} W "
                             "when only its neighbours lost their data activity")
    return (f"{len(neighbours)} instances sharing a net with split ones kept their power when those lost their "
            f"data activity (largest change {change:.3g} W)")


# KINDS
def classify(signoff, flags, netlist, checks):
    tree = clock_tree(netlist, flags)
    named_clock = {name for name in signoff if CLOCK_NAMES.match(name)}
    checks.append(f"clock tree: {len(tree)} buffers and inverters on the clock network, {len(tree - named_clock)} "
                  f"of them not named as clock buffers, and {len(named_clock - tree)} cells so named off it")
    holds = {name for name in signoff if HOLD_NAMES.match(name)}
    hold_buffers = {name for name in holds if "buffer" in flags[name] and name not in tree}
    checks.append(f"hold buffers: {len(holds)} instances named hold<n>, {len(hold_buffers)} of them buffers "
                  "off the clock network")
    kind = {}
    for name in signoff:
        if name not in netlist.instances:
            kind[name] = "physical"
        elif "memory" in flags[name]:
            kind[name] = "macro"
        elif SPARE_NAMES.match(name):
            kind[name] = "spare"
        elif "clock_gate" in flags[name]:
            kind[name] = "clock_gates"
        elif name in tree:
            kind[name] = "clock_tree"
        elif "register" in flags[name]:
            kind[name] = "register"
        elif name in hold_buffers:
            kind[name] = "hold"
        else:
            kind[name] = "logic"
    return kind


# Registers and macros split into the clock pin part and the rest. Leakage
# goes to kinds of its own, so every other kind is dynamic power.
def split_power(signoff, clock_part, kind, fixed):
    power = {}
    for name, row in signoff.items():
        dynamic = row["internal_w"] + row["switching_w"]
        clock = clock_part[name]["internal_w"] + clock_part[name]["switching_w"] if name in clock_part else 0.0
        if kind[name] == "macro":
            parts = {"macro_clock": clock, "macro_data": dynamic - clock, "macro_leakage": row["leakage_w"],
                     "macro_fixed": fixed[name]}
        elif kind[name] == "register":
            parts = {"register_clock": clock, "register_other": dynamic - clock, "cell_leakage": row["leakage_w"]}
        elif kind[name] == "physical":
            parts = {"logic": dynamic, "cell_leakage": row["leakage_w"]}
        else:
            parts = {kind[name]: dynamic, "cell_leakage": row["leakage_w"]}
        power[name] = defaultdict(float, parts)
    return power


def kind_table(power, kind):
    totals = defaultdict(float)
    counts = defaultdict(int)
    for name, parts in power.items():
        for part, value in parts.items():
            totals[part] += value
        counts[kind[name]] += 1
    total = sum(totals.values())
    cells = len(power) - counts["macro"] - counts["physical"]
    rows = [[label, cells if key == "cell_leakage" else counts[KIND_OF_PART.get(key, key)], totals[key],
             100 * totals[key] / total] for key, label in KINDS]
    return rows, total


# Sign-off's own groups, for comparison only
def signoff_groups(signoff, kind, flags, fixed_sum, figures):
    groups = {"macro": fixed_sum, "clock": 0.0, "sequential": 0.0, "combinational": 0.0}
    for name, row in signoff.items():
        if kind[name] == "macro":
            group = "macro"
        elif kind[name] in ("clock_tree", "clock_gates"):
            group = "clock"
        elif "register" in flags[name]:
            group = "sequential"
        else:
            group = "combinational"
        groups[group] += row["total_w"]
    return ("sign-off's groups here and in report.json, with spare flops among the sequential cells: "
            + ", ".join(f"{group} {mw(value)} ({figures.get(group + '_power_mw', math.nan):.3f})"
                        for group, value in groups.items()))


def unit_table(power, kind, netlist, deeper):
    units = {name: named_unit(name, deeper) for name in power}
    for name in power:
        units[name] = {"clock_tree": CLOCK_TREE, "hold": HOLD, "spare": SPARES}.get(kind[name], units[name])
    transparent = {name for name in power if (units[name] is None and kind[name] == "logic") or kind[name] == "hold"}
    traced = trace_units(netlist, units, transparent)
    for name in power:
        if units[name] is None:
            units[name] = traced.get(name, GLUE)

    table = defaultdict(lambda: defaultdict(float))
    for name, parts in power.items():
        unit = units[name]
        for key in [unit] + ([(unit[0], None)] if unit[1] is not None else []) + [None]:
            row = table[key]
            row["registers"] += kind[name] == "register"
            row["register_clock"] += parts["register_clock"]
            row["register_other"] += parts["register_other"]
            row["clocking"] += parts["clock_tree"] + parts["clock_gates"]
            row["logic"] += parts["logic"] + parts["hold"] + parts["spare"]
            row["macros"] += parts["macro_clock"] + parts["macro_data"]
            row["leakage"] += parts["cell_leakage"] + parts["macro_leakage"]
            row["total"] += sum(value for part, value in parts.items() if part != "macro_fixed")
            row["traced"] += name in traced and kind[name] == "logic"
    for row in table.values():
        if row["registers"]:
            row["clock_per_register"] = row["register_clock"] / row["registers"]
            row["per_register"] = (row["register_clock"] + row["register_other"]) / row["registers"]

    last = [CLOCK_TREE, HOLD, SPARES, SHARED, GLUE]
    tops = sorted(key for key in table if key is not None and key[1] is None and key not in last)
    order = []
    for top in tops + [key for key in last if key in table]:
        order.append(top)
        order.extend(sorted((key for key in table if key is not None and key[0] == top[0] and key[1] is not None),
                            key=lambda key: (key[1] == TOP_LEVEL, key[1])))
    return table, order + [None]


def unit_cells(row, column, digits, none):
    if column == "registers":
        return str(int(row[column]))
    if column in ("clock_per_register", "per_register"):
        return f"{row[column] * 1e6:.{digits}f}" if row["registers"] else none
    return f"{row[column] * 1e3:.{digits}f}"


def macro_table(macros, power, netlist, signoff):
    rows = []
    for name in macros:
        clock_rows = netlist.clock_pins.get(name, [])
        if len(clock_rows) != 1:
            raise BreakdownError(f"{name} has {len(clock_rows)} clock pins")
        clock_pin = clock_rows[0]
        enable = netlist.pin.get((name, "ce_in"))
        parts = power[name]
        rows.append([name, signoff[name]["cell"], clock_pin["pin"], netlist.driver.get(clock_pin["net"], "port"),
                     clock_pin["density"] * 1e-9, enable["duty"] if enable else math.nan, parts["macro_clock"],
                     parts["macro_data"], parts["macro_leakage"], parts["macro_fixed"], sum(parts.values())])
    return rows


# TABLES
def mw(value):
    return f"{value * 1e3:.3f}"


def text_table(header, rows, align):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        lines.append("  ".join(cell.ljust(width) if side == "l" else cell.rjust(width)
                               for cell, width, side in zip(row, widths, align)).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def write_csv(path, header, rows):
    with path.open("w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(header)
        writer.writerows(rows)


def unit_name(key, indent):
    if key is None:
        return "total"
    top, sub = key
    return top if sub is None else (f"  {sub}" if indent else f"{top}.{sub}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", type=Path, required=True, help="sign-off run folder")
    parser.add_argument("--measured", type=Path, required=True, help="folder of scripts/power_breakdown.tcl's tables")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--fixed", action="append", default=[], metavar="MASTER=MW",
                        help="figure that sign-off adds per macro of a master, "
                        + ", ".join(f"{master}={value}" for master, value in FIXED_PER_MASTER.items())
                        + " unless given")
    parser.add_argument("--deeper", action="append", default=[], metavar="UNIT",
                        help="unit shown by its sub-units, " + " and ".join(DEEPER_UNITS) + " unless given")
    parser.add_argument("--signoff-tolerance", type=float, default=0.5, metavar="PERCENT")
    parser.add_argument("--recompute-tolerance", type=float, default=1.0, metavar="PERCENT")
    args = parser.parse_args()
    fixed_per_master = fixed_figures(args.fixed)
    deeper = set(args.deeper or DEEPER_UNITS)

    # READ
    signoff_path = args.run / "power" / "instances.tsv"
    measured_paths = {name: args.measured / name for name in MEASURED_FILES}
    for path in [args.run / "report.json", signoff_path] + list(measured_paths.values()):
        if not path.is_file():
            raise BreakdownError(f"input {path} is missing")
    signoff = by_instance(read_table(signoff_path, SIGNOFF_COLUMNS, SIGNOFF_COLUMNS[2:]), signoff_path)
    figures, power_mw = read_figures(args.run / "report.json")
    measured = by_instance(read_table(measured_paths["measured.tsv"], MEASURED_COLUMNS, MEASURED_COLUMNS[3:]),
                           measured_paths["measured.tsv"])
    clock_part = by_instance(read_table(measured_paths["clock_part.tsv"], CLOCK_PART_COLUMNS,
                                        CLOCK_PART_COLUMNS[1:]), measured_paths["clock_part.tsv"])
    netlist = Netlist(read_table(measured_paths["pins.tsv"], PIN_COLUMNS, ["density", "duty"]))
    neighbours = read_table(measured_paths["neighbours.tsv"], NEIGHBOUR_COLUMNS, NEIGHBOUR_COLUMNS[1:])

    # CHECK
    flags = {name: set(row["flags"].split(",")) - {"-"} for name, row in measured.items()}
    macros = sorted(name for name in signoff if "memory" in flags.get(name, ()))
    missing = sorted({signoff[name]["cell"] for name in macros} - set(fixed_per_master))
    if missing:
        raise BreakdownError(f"no fixed figure for the macro master {', '.join(missing)} (give --fixed MASTER=MW)")
    fixed = {name: fixed_per_master[signoff[name]["cell"]] * 1e-3 for name in macros}
    fixed_sum = sum(fixed.values())
    checks = [check_signoff(signoff, power_mw, fixed_sum, args.signoff_tolerance),
              check_recomputed(signoff, measured, args.recompute_tolerance),
              check_neighbours(neighbours)]

    # BREAK DOWN
    kind = classify(signoff, flags, netlist, checks)
    power = split_power(signoff, clock_part, kind, fixed)
    kind_rows, kind_total = kind_table(power, kind)
    physical = [name for name in signoff if kind[name] == "physical"]
    checks.append(f"{len(physical)} physical cells without signal pins (fillers, decaps, taps, edge cells) hold "
                  f"{mw(sum(signoff[name]['total_w'] for name in physical))} mW and are left out of the counts")
    checks.append(f"the kinds sum to {mw(kind_total)} mW with the fixed figures, against power_mw {power_mw:.3f} "
                  f"({100 * abs(kind_total - power_mw * 1e-3) / (power_mw * 1e-3):.3f} %)")
    checks.append(signoff_groups(signoff, kind, flags, fixed_sum, figures))
    units, order = unit_table(power, kind, netlist, deeper)
    macro_rows = macro_table(macros, power, netlist, signoff)

    # CSV
    args.out.mkdir(parents=True, exist_ok=True)
    write_csv(args.out / "kinds.csv", ["kind", "instances", "power_mw", "share_pct"],
              [[label, count, f"{value * 1e3:.6f}", f"{share:.3f}"] for label, count, value, share in kind_rows])
    write_csv(args.out / "units.csv", ["unit"] + [heading for _, _, heading in UNIT_COLUMNS] + ["traced_logic_cells"],
              [[unit_name(key, False)] + [unit_cells(units[key], column, 6, "") for column, _, _ in UNIT_COLUMNS]
               + [int(units[key]["traced"])] for key in order])
    write_csv(args.out / "macros.csv", ["macro", "master", "clock_pin", "clock_driver", "clock_toggles_per_ns",
                                        "ce_in_duty", "clock_mw", "data_mw", "leakage_mw", "fixed_mw", "total_mw"],
              [row[:4] + [f"{row[4]:.6f}", f"{row[5]:.6f}"] + [f"{value * 1e3:.6f}" for value in row[6:]]
               for row in macro_rows])

    # REPORT
    fixed_text = " and ".join(f"{value:.3f} mW per {master}" for master, value in fixed_per_master.items())
    macro_sums = [mw(sum(row[index] for row in macro_rows)) for index in range(6, 11)]
    report = [
        f"Power breakdown of {args.name} ({args.run}) at TT with the workload activity, in mW",
        "",
        "Cell leakage and macro leakage are kinds of their own, so every other kind is dynamic power",
        "(internal and switching). The clock pin part of a register or macro is its dynamic power with",
        "every other pin held still at its duty, and the rest of its dynamic power is the other part.",
        f"The fixed figures are sign-off's {fixed_text}, from its limits.",
        "",
        "By kind",
        *text_table(["kind", "instances", "mW", "%"],
                    [[label, str(count), mw(value), f"{share:.1f}"] for label, count, value, share in kind_rows]
                    + [["total", "", mw(kind_total), "100.0"]], "lrrr"),
        "",
        "By unit, without the fixed figures. Logic holds the hold buffers and spare cells of their rows,",
        f"and {int(units[None]['traced'])} unnamed logic cells placed in units by their fan-out.",
        *text_table(["unit"] + [label for _, label, _ in UNIT_COLUMNS],
                    [[unit_name(key, True)] + [unit_cells(units[key], column, 3, "-") for column, _, _ in UNIT_COLUMNS]
                     for key in order], "l" + "r" * len(UNIT_COLUMNS)),
        "",
        "By macro, with the clock pin's toggles per ns and the duty of ce_in",
        *text_table(["macro", "master", "pin", "clock driver", "toggles/ns", "ce_in duty", "clock", "data",
                     "leakage", "fixed", "total"],
                    [row[:4] + [f"{row[4]:.4f}", f"{row[5]:.4f}"] + [mw(value) for value in row[6:]]
                     for row in macro_rows] + [["total", "", "", "", "", ""] + macro_sums], "llllrrrrrrr"),
        "",
        "Checks",
        *checks,
        f"power_breakdown {args.name}: PASS",
    ]
    (args.out / "breakdown.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print(f"power_breakdown: FAIL, {error}")
        sys.exit(1)
