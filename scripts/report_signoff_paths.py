#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

CHECKS = (("setup", "SS"), ("hold", "SS"), ("hold", "FF"))
ARRIVAL_CORNERS = ("SS", "FF")
STAGES = 3

# Columns of a path row in the sign-off timer's full report
COLUMNS = {"fanout": (0, 6), "cap": (6, 16), "slew": (16, 26), "delay": (26, 36), "time": (36, 46)}
HEADER = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
POINT = re.compile(r"^(\S+) \((\S+)\)$")
EDGE_LABELS = ("input external delay", "output external delay")
CLOCKED_BY = re.compile(r"clocked by (\S+?)\)?$")


class ReportError(Exception):
    pass


# PATH CLASSES
# The classes of flow/report_classes.tcl, read from its "set classes"
# list so that both name a path alike.
def braced(text, position, where):
    depth = 0
    for end in range(position, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return text[position + 1:end], end + 1
    raise ReportError(f"{where}: unbalanced braces in the class list")


def tcl_words(text, where):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
        elif text[position] == "{":
            word, position = braced(text, position, where)
            words.append(word)
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end])
            position = end
    return words


def read_classes(path):
    if not path.is_file():
        raise ReportError(f"{path}: no such file")
    text = path.read_text()
    start = re.search(r"^set classes \{", text, re.MULTILINE)
    if not start:
        raise ReportError(f"{path}: no 'set classes' list")
    body, _ = braced(text, start.end() - 1, path)
    words = tcl_words("\n".join(line for line in body.splitlines() if not line.strip().startswith("#")), path)
    if not words or len(words) % 3:
        raise ReportError(f"{path}: the class list is not in triples of name, starts and ends")
    return [(words[index], tcl_words(words[index + 1], path), tcl_words(words[index + 2], path))
            for index in range(0, len(words), 3)]


def matches(name, master, patterns):
    for pattern in patterns:
        if pattern.startswith("master:"):
            if master and fnmatch.fnmatchcase(master, pattern[len("master:"):]):
                return True
        elif fnmatch.fnmatchcase(name, pattern):
            return True
    return False


def path_class(classes, path):
    for name, starts, ends in classes:
        if matches(path["start"], path["start_master"], starts) and matches(path["end"], path["end_master"], ends):
            return name
    return "none"


# TIMING REPORTS
def parse_row(line, where):
    fields = {}
    for name, (left, right) in COLUMNS.items():
        value = line[left:right].strip()
        if value and not NUMBER.match(value):
            raise ReportError(f"{where}: cannot read the {name} column: {line.rstrip()}")
        fields[name] = float(value) if value else None
    rest = line[COLUMNS["time"][1]:]
    if fields["time"] is None or not rest.startswith(" "):
        raise ReportError(f"{where}: cannot read the line: {line.rstrip()}")
    description = rest.strip()
    edge = None
    if description[:2] in ("^ ", "v "):
        edge, description = description[0], description[2:]
    fields["edge"] = edge
    fields["description"] = description
    point = POINT.match(description)
    if edge and point:
        fields["pin"], fields["master"] = point.groups()
    elif edge and description not in EDGE_LABELS:
        raise ReportError(f"{where}: cannot read the pin of: {line.rstrip()}")
    return fields


# The point's kind and clock follow its name, on the same line for a port
# and on the next for an instance.
def read_point(path, side, line):
    words = line.split(None, 2)
    path[side] = words[1]
    if len(words) == 2:
        return side
    clock = CLOCKED_BY.search(words[2])
    path[side + "_clock"] = clock.group(1) if clock else ""
    return None


def read_paths(path):
    if not path.is_file():
        raise ReportError(f"{path}: no such report")
    paths = []
    current = None
    continued = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        text = line.strip()
        if continued and text.startswith("(") and text.endswith(")"):
            clock = CLOCKED_BY.search(text)
            current[continued + "_clock"] = clock.group(1) if clock else ""
            continued = None
            continue
        continued = None
        if not text:
            continue
        if line.startswith("Startpoint: "):
            if current is not None:
                raise ReportError(f"{where}: a new path starts before the last one's slack")
            current = {"rows": [], "where": where}
            continued = read_point(current, "start", line)
        elif current is None:
            if not re.match(r"^\[(WARNING|INFO) ", line):
                raise ReportError(f"{where}: cannot read the line outside a path: {text}")
        elif line.startswith("Endpoint: "):
            continued = read_point(current, "end", line)
        elif line.startswith("Path Group: "):
            current["group"] = line[len("Path Group: "):].strip()
        elif line.startswith("Path Type: "):
            current["type"] = line[len("Path Type: "):].strip()
        elif HEADER.match(text) or re.fullmatch(r"-+", text):
            continue
        else:
            row = parse_row(line, where)
            slack = re.fullmatch(r"slack \((MET|VIOLATED)\)", row["description"])
            if slack:
                current["slack"] = row["time"]
                paths.append(current)
                current = None
            else:
                current["rows"].append(row)
    if current is not None:
        raise ReportError(f"{path}: the report ends inside the path of {current['where']}")
    if not paths:
        raise ReportError(f"{path}: holds no path")
    return paths


# The data path begins after the launch register's clock pin, or at the
# input port. Each row's delay is its cell's arc and the wire into it,
# since the report leaves out input pins. The last row is the wire into
# the endpoint alone.
def data_stages(path):
    rows = [row for row in path["rows"] if "pin" in row]
    arrival = [row for row in path["rows"] if row["description"] == "data arrival time"]
    if not arrival:
        raise ReportError(f"{path['where']}: the path has no data arrival time")
    launch = None
    for index, row in enumerate(rows):
        if row["pin"] == path["start"] and row["master"] == "in":
            launch = index
            break
        if row["pin"].startswith(path["start"] + "/"):
            launch = index + 1
            break
    if launch is None:
        raise ReportError(f"{path['where']}: no row of the launch point {path['start']}")
    end = None
    for index in range(launch, len(rows)):
        if rows[index]["pin"] == path["end"] or rows[index]["pin"].startswith(path["end"] + "/"):
            end = index
            break
    if end is None:
        raise ReportError(f"{path['where']}: no row of the endpoint {path['end']}")
    stages = []
    for index in range(launch, end + 1):
        row = rows[index]
        kind = "net" if index == end else "port" if row["master"] == "in" else "cell"
        stages.append((row["delay"], kind, row["pin"], row["master"]))
    path["start_master"] = master_of(rows, path["start"])
    path["end_master"] = master_of(rows, path["end"])
    return stages


def master_of(rows, point):
    for row in rows:
        if row["pin"].startswith(point + "/"):
            return row["master"]
    return ""


def worst_path(run, mode, check, corner, figures, classes):
    report = run / "timing" / mode / corner / f"{check}.rpt"
    paths = read_paths(report)
    worst = min(paths, key=lambda path: path["slack"])
    key = f"{check}_slack_{mode}_{corner}_ns"
    if key not in figures:
        raise ReportError(f"{run / 'report.json'}: no figure {key}")
    if abs(worst["slack"] - figures[key]) > 0.00006:
        raise ReportError(f"{report}: worst slack {worst['slack']:.4f} ns, but the sign-off report gives "
                          f"{figures[key]:.6f} ns; the worst path is not in the report")
    stages = data_stages(worst)
    worst["class"] = path_class(classes, worst)
    worst["stages"] = sorted(stages, key=lambda stage: -stage[0])[:STAGES]
    return worst


# CLOCK ARRIVALS
# Register arrivals are sign-off's own, midway between early and late,
# from the clock edge at the input of the driver that the SDC puts on
# the clock port. The arrival at the pin itself is that driver's delay,
# read from the clock rows of the same corner's path reports.
def read_sinks(path):
    if not path.is_file():
        raise ReportError(f"{path}: no such file")
    sinks = {}
    clocks = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("clock\t"):
                clocks.append(line.split("\t")[1])
            if not line.startswith("sink\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not NUMBER.match(fields[3]):
                raise ReportError(f"{path}:{number}: cannot read the sink line: {line.rstrip()}")
            sinks.setdefault(fields[1], []).append(float(fields[3]) * 1000)
    if not clocks:
        raise ReportError(f"{path}: names no clock")
    for clock in clocks:
        if clock not in sinks:
            raise ReportError(f"{path}: no register arrival for {clock}")
    return sinks


def pin_arrival(run, mode, corner, clock):
    delays = []
    for check in ("setup", "hold"):
        report = run / "timing" / mode / corner / f"{check}.rpt"
        for path in read_paths(report):
            delays += [row["delay"] for row in path["rows"] if row.get("pin") == clock and row["master"] == "in"]
    if not delays:
        raise ReportError(f"{run / 'timing' / mode / corner}: no clock path of {clock} in the path reports")
    return (min(delays) + max(delays)) / 2 * 1000


def arrivals(run, mode, corner, figures):
    sinks = read_sinks(run / "timing" / mode / corner / "sta.tsv")
    rows = []
    for clock, values in sorted(sinks.items()):
        mean = sum(values) / len(values)
        key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
        if key not in figures:
            raise ReportError(f"{run / 'report.json'}: no figure {key}")
        if abs(mean - figures[key] * 1000) > 0.05:
            raise ReportError(f"{run}: mean arrival of {clock} at {mode} {corner} is {mean:.2f} ps, "
                              f"but the sign-off report gives {figures[key] * 1000:.2f} ps")
        rows.append((clock, pin_arrival(run, mode, corner, clock), min(values), mean, max(values), len(values)))
    return rows


# OUTPUT
def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths and clock arrivals of a sign-off run.")
    parser.add_argument("run", type=Path, help="sign-off run folder (build/signoff/NAME)")
    parser.add_argument("--classes", type=Path, default=Path(__file__).resolve().parent.parent / "flow/report_classes.tcl")
    arguments = parser.parse_args()
    run = arguments.run

    if not run.is_dir():
        raise ReportError(f"{run}: no such sign-off run folder")
    classes = read_classes(arguments.classes)
    try:
        figures = json.loads((run / "report.json").read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise ReportError(f"{run / 'report.json'}: cannot read its figures ({error})")
    timing = run / "timing"
    modes = sorted(folder.name for folder in timing.iterdir() if folder.is_dir()) if timing.is_dir() else []
    if not modes:
        raise ReportError(f"{timing}: no mode folders")

    print(f"Sign-off run {run.resolve().name}: worst paths, slack and stage delays in ps")
    for mode in modes:
        for check, corner in CHECKS:
            path = worst_path(run, mode, check, corner, figures, classes)
            print()
            print(f"{mode} {check} {corner}: slack {path['slack'] * 1000:+.1f}, class {path['class']}, "
                  f"group {path.get('group', '')}")
            print(f"  start  {path['start']} ({path.get('start_clock') or 'no clock'})")
            print(f"  end    {path['end']} ({path.get('end_clock') or 'no clock'})")
            for delay, kind, pin, master in path["stages"]:
                print(f"  {kind:<5}  {delay * 1000:6.1f}  {pin} ({master})")

    print()
    print("Clock arrivals in ps from the clock edge at the port's driver; registers midway between early and late")
    print(f"{'mode':<6} {'clock':<9} {'corner':<6} {'pin':>6} {'earliest':>9} {'mean':>7} {'latest':>7} {'registers':>9}")
    for mode in modes:
        for corner in ARRIVAL_CORNERS:
            for clock, pin, earliest, mean, latest, count in arrivals(run, mode, corner, figures):
                print(f"{mode:<6} {clock:<9} {corner:<6} {pin:6.1f} {earliest:9.1f} {mean:7.1f} {latest:7.1f} {count:9d}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print(f"report_signoff_paths: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
