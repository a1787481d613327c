#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import re
import subprocess
import sys
from collections import Counter
from datetime import datetime, timezone
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pairs(values, option):
    result = []
    for value in values:
        name, separator, path = value.partition("=")
        if not separator or not name or not path:
            raise HandoffError(f"{option} takes NAME=PATH, not '{value}'")
        result.append((name, path))
    return result


# NETLISTS
# Cells by instance name. The netlist with physical-only cells, less its
# taps, fillers and decaps, must hold exactly the cells of the other.
def read_instances(path):
    instances = {}
    modules = 0
    with open(path) as text:
        for line in text:
            match = INSTANCE.match(line)
            if not match:
                continue
            master, name = match.groups()
            if master == "module":
                modules += 1
            elif master not in KEYWORDS:
                if name in instances:
                    raise HandoffError(f"{path}: instance {name} is written twice")
                instances[name] = master
    if modules != 1 or not instances:
        raise HandoffError(f"{path}: {modules} modules and {len(instances)} cells read, one module expected")
    return instances


def netlists(arguments):
    logical = read_instances(arguments.logical)
    physical = read_instances(arguments.physical)
    kinds = Counter(PHYSICAL.match(master).group(1) for master in physical.values() if PHYSICAL.match(master))
    print(f"{arguments.logical}: {len(logical)} cells")
    print(f"{arguments.physical}: {len(physical)} cells, of them {kinds['TAPCELL']} taps, "
          f"{kinds['FILLER']} fillers and {kinds['DECAP']} decaps")
    problems = [f"{name} ({master}) is a physical-only cell in {arguments.logical}"
                for name, master in logical.items() if PHYSICAL.match(master)]
    rest = {name: master for name, master in physical.items() if not PHYSICAL.match(master)}
    problems += [f"{name} is in {arguments.logical} only" for name in logical if name not in rest]
    problems += [f"{name} is in {arguments.physical} only" for name in rest if name not in logical]
    problems += [f"{name} is {logical[name]} in {arguments.logical}, {master} in {arguments.physical}"
                 for name, master in rest.items() if name in logical and logical[name] != master]
    if problems:
        raise HandoffError(f"the netlists differ in {len(problems)} cells: " + "; ".join(problems[:10]))
    print("The two netlists hold the same logic cells.")


# SIGN-OFF SUMMARY
def read_report(path):
    report = json.loads(Path(path).read_text())
    for key in ("name", "version", "verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise HandoffError(f"{path}: no '{key}' in the report")
    return report


def summary(arguments):
    report = read_report(arguments.report)
    checks = report["checks"]
    by_status = Counter(check["status"] for check in checks.values())
    lines = [f"Sign-off of {report['name']}: {report['verdict']} (signoff {report['version']})",
             f"{by_status['pass']} checks passed, {by_status['fail']} failed, {by_status['n/a']} not applicable"
             + (f", not run: {', '.join(report['not_run'])}" if report.get("not_run") else ""),
             "", "Checks"]
    for name, check in checks.items():
        items = check.get("items") or []
        passed = sum(item["status"] == "pass" for item in items)
        notes = check.get("notes") or []
        if items or not notes:
            lines.append(f"  {name:<12} {check['status']:<5} {passed} of {len(items)} items passed")
        else:
            lines.append(f"  {name:<12} {check['status']:<5} {notes[0]}")
        lines += [f"      {item['status']}: {item['name']}: {item.get('text', '')}"
                  for item in items if item["status"] not in ("pass", "n/a")]
    recorded = {figure: entry["value"] for check in checks.values()
                for figure, entry in (check.get("figures") or {}).items() if entry.get("recorded")}
    lines += ["", "Recorded figures"] + [f"  {figure:<26} {value:g}" for figure, value in recorded.items()]
    slacks = [figure for figure in report["figures"] if re.fullmatch(r"(setup|hold)_slack_\w+_(SS|TT|FF)_ns", figure)]
    lines += ["", "Slack by mode and corner"]
    lines += [f"  {figure:<26} {report['figures'][figure]:g}" for figure in slacks]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"{arguments.out}: sign-off {report['verdict']}, {len(checks)} checks, {len(recorded)} recorded figures")


# MANIFEST
# The layout files must be the ones the sign-off read, and the figures of
# the run record must be those of the report, to the record's rounding.
def check_record(report, record_path):
    with open(record_path, newline="") as text:
        rows = list(csv.DictReader(text))
    if not rows or set(rows[0]) != {"name", "figure", "value"}:
        raise HandoffError(f"{record_path}: the header is not 'name,figure,value'")
    compared = 0
    for row in rows:
        if row["name"] != report["name"]:
            continue
        value = report["figures"].get(row["figure"])
        if value is None or not math.isclose(float(row["value"]), value, rel_tol=1e-5, abs_tol=1e-9):
            raise HandoffError(f"{record_path}: {row['figure']} is {row['value']}, the sign-off report gives {value}")
        compared += 1
    if compared == 0:
        raise HandoffError(f"{record_path}: no figures of {report['name']}")
    return compared


def git_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True,
                                 check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        raise HandoffError(f"cannot read the commit: {error}")
    if changes:
        return f"{commit}, DIRTY: {len(changes)} files differ from the commit"
    return f"{commit}, clean"


def manifest(arguments):
    folder = Path(arguments.dir)
    report = read_report(arguments.report)
    signed = []
    for key, path in pairs(arguments.signed, "--signed"):
        expected = report["inputs"].get(key)
        if expected is None:
            raise HandoffError(f"{arguments.report} names no input {key}")
        if sha256(path) != expected:
            raise HandoffError(f"{path} is not the {key} that the sign-off read, so the report does not describe it; run the sign-off on this layout")
        signed.append(key)
    unchecked = [key for key in report["inputs"] if key.endswith((".def", ".gds")) and key not in signed]
    figures = check_record(report, arguments.record)

    rows = []
    for name, source in pairs(arguments.file, "--file"):
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            raise HandoffError(f"{path} is missing or empty")
        rows.append((name, str(path.stat().st_size), sha256(path), source))
    listed = {row[0] for row in rows} | {"MANIFEST.txt"}
    strays = sorted(path.name for path in folder.iterdir() if path.name not in listed)
    if strays:
        raise HandoffError(f"{folder} holds files the manifest does not list: {', '.join(strays)}")

    checks = Counter(check["status"] for check in report["checks"].values())
    written = datetime.now(timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [f"Hand-off of {report['name']}",
             f"Commit    {git_state()}",
             f"Run       {arguments.run}",
             f"Sign-off  {report['verdict']} (signoff {report['version']}, {checks['pass']} checks passed, "
             f"{checks['fail']} failed), report {arguments.report} sha256 {sha256(arguments.report)}",
             f"Layout    as the sign-off read it: {', '.join(signed) or 'none compared'}"
             + (f"; NOT compared: {', '.join(unchecked)}" if unchecked else ""),
             f"Record    {figures} figures of {arguments.record} match the report",
             f"Written   {written}",
             ""]
    widths = [max(len(row[column]) for row in rows + [("File", "Bytes", "SHA-256", "Source")]) for column in range(3)]
    for row in [("File", "Bytes", "SHA-256", "Source")] + rows:
        lines.append(f"{row[0]:<{widths[0]}}  {row[1]:>{widths[1]}}  {row[2]:<{widths[2]}}  {row[3]}")
    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"{folder / 'MANIFEST.txt'}: {len(rows)} files, sign-off {report['verdict']}")


def main():
    parser = argparse.ArgumentParser(description="Hand-off steps: netlist comparison, sign-off summary, manifest.")
    commands = parser.add_subparsers(dest="command", required=True)
    compare = commands.add_parser("netlists")
    compare.add_argument("--logical", required=True)
    compare.add_argument("--physical", required=True)
    summarize = commands.add_parser("summary")
    summarize.add_argument("--report", required=True)
    summarize.add_argument("--out", required=True)
    listing = commands.add_parser("manifest")
    listing.add_argument("--dir", required=True)
    listing.add_argument("--run", required=True)
    listing.add_argument("--report", required=True)
    listing.add_argument("--record", required=True)
    listing.add_argument("--signed", action="append", default=[], help="KEY=PATH, KEY as the report's inputs name it")
    listing.add_argument("--file", action="append", default=[], help="NAME=SOURCE, NAME in --dir")
    arguments = parser.parse_args()
    {"netlists": netlists, "summary": summary, "manifest": manifest}[arguments.command](arguments)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (HandoffError, OSError, ValueError, KeyError, TypeError) as error:
        print(f"handoff: {error}")
        sys.exit(1)
