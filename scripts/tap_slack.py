#!/usr/bin/env python3
import argparse
import collections
import sys

# Register outputs and nets with at least the given setup slack, by unit.
# A net counts once, by its driver; clock nets and unconstrained pins
# (INF) count apart.


def read_units(path):
    units = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise ValueError(f"{path}: line '{line.strip()}' is not instance and unit")
            units[fields[0]] = fields[1]
    return units


def main():
    parser = argparse.ArgumentParser(description="Count tap points by setup slack and unit.")
    parser.add_argument("--pins", required=True, help="instance, master, pin, net and slack of every output (report_tap_slack)")
    parser.add_argument("--units", required=True, help="instance and unit of every cell (synth_units.py --cells)")
    parser.add_argument("--slack-ps", type=float, default=30.0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        units = read_units(arguments.units)
    except (OSError, ValueError) as error:
        print(f"tap_slack: FAIL: {error}", file=sys.stderr)
        return 1

    counts = collections.defaultdict(collections.Counter)
    unknown = []
    rows = 0
    try:
        with open(arguments.pins) as file:
            header = file.readline().rstrip("\n").split("\t")
            if header != ["instance", "master", "pin", "net", "slack_ps"]:
                raise ValueError(f"{arguments.pins}: unexpected header {header}")
            for line in file:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    raise ValueError(f"{arguments.pins}: line '{line.strip()}' has {len(fields)} fields")
                instance, master, pin, net, slack = fields
                rows += 1
                # The flow's netlist escapes nothing; the layout's names may carry backslashes.
                unit = units.get(instance, units.get(instance.replace("\\", "")))
                if unit is None:
                    unknown.append(instance)
                    continue
                register = master.startswith(("SDFH", "DFF"))
                if slack == "INF":
                    counts[unit]["unconstrained"] += 1
                    continue
                value = float(slack)
                kind = "register" if register else "net"
                counts[unit][kind] += 1
                if value >= arguments.slack_ps:
                    counts[unit][kind + " tap"] += 1
    except (OSError, ValueError) as error:
        print(f"tap_slack: FAIL: {error}", file=sys.stderr)
        return 1
    if rows == 0:
        print(f"tap_slack: FAIL: {arguments.pins} lists no pins", file=sys.stderr)
        return 1
    if unknown:
        print(f"tap_slack: FAIL: {len(unknown)} instances have no unit, such as {unknown[0]}", file=sys.stderr)
        return 1

    # Table
    limit = f"{arguments.slack_ps:g}"
    lines = [f"# outputs with at least {limit} ps of setup slack at SS, by unit",
             f"{'unit':22s} {'registers':>10s} {'with slack':>10s} {'share':>6s} {'nets':>7s} {'with slack':>10s} {'share':>6s} {'unconstrained':>13s}"]
    total = collections.Counter()
    for unit in sorted(counts, key=lambda name: -counts[name]["net"] - counts[name]["register"]):
        count = counts[unit]
        total.update(count)
        lines.append(row(unit, count))
    lines.append(row("total", total))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(arguments.out, "w") as file:
        file.write(text)
    return 0


def row(name, count):
    def share(part, whole):
        return f"{100.0 * part / whole:5.1f}%" if whole else "    -"
    return (f"{name:22s} {count['register']:10d} {count['register tap']:10d} "
            f"{share(count['register tap'], count['register'])} {count['net']:7d} {count['net tap']:10d} "
            f"{share(count['net tap'], count['net'])} {count['unconstrained']:13d}")


if __name__ == "__main__":
    sys.exit(main())
