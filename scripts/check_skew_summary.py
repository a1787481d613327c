#!/usr/bin/env python3
# Checks the record of a set of bench runs against the number planned.
#
#   check_skew_summary.py skew --planned N SUMMARY [--allow-fail]
#     SUMMARY is the summary.txt that tb/skew.mk's skew_bench writes: a line
#     "RTL DIR, skew seeds S...", one line a run, and a last line
#     "TARGET: P of R runs passed in T s".
#   check_skew_summary.py array --planned N OUTPUT
#     OUTPUT is what tb/array/array.mk's bench_array printed: one line a run,
#     after the BENCH FAIL lines of a failing run. It prints no total line.
#
# It passes only if every line is understood, there are exactly N run lines,
# no run appears twice, every run passed (with --allow-fail a skew run may
# FAIL, but none may end in ERROR) and the skew summary's last line agrees
# with the run lines. A summary that cannot be read fails.
import argparse
import re
import sys

SHOWN = 20

SKEW_HEADER = re.compile(r"RTL (?P<rtl>\S+), skew seeds (?P<seeds>\d+( \d+)*)")
SKEW_RUN = re.compile(r"(?P<test>[A-Za-z0-9_.]+) \+seed=(?P<seed>\d+) +skew seed (?P<skew>\d+) +"
                      r"(?P<verdict>PASS|FAIL|ERROR) +(?P<seconds>\d+\.\d) s  (?P<note>.*)")
SKEW_PASS_NOTE = re.compile(r"(?P<changes>\d+) changes, (?P<late>\d+) late")
SKEW_TOTAL = re.compile(r"(?P<target>\S+): (?P<passed>\d+) of (?P<runs>\d+) runs passed in \d+ s")

ARRAY_RUN = re.compile(r"bench_array (?P<test>[A-Za-z0-9_]+) seed (?P<seed>\d+): (?P<verdict>.+?) "
                       r"in \d+ s \(log (?P<log>\S+)\)")
ARRAY_VERDICTS = {"PASS": "PASS", "BENCH FAIL": "FAIL", "no BENCH PASS": "ERROR", "ran out of time": "ERROR"}
ARRAY_EXIT = re.compile(r"exit \d+")
ARRAY_FAIL_LINE = re.compile(r"BENCH FAIL .*")


def read_lines(path):
    with open(path, encoding="utf-8") as text:
        return text.read().splitlines()


def check_skew(lines, allow_fail):
    faults = []
    runs = []
    total = None
    seen = set()
    if not lines:
        return ["the summary is empty"], runs
    header = SKEW_HEADER.fullmatch(lines[0])
    if header:
        seeds = set(header["seeds"].split())
        first = 1
    else:
        faults.append(f"line 1 is not the 'RTL DIR, skew seeds ...' line: {lines[0]!r}")
        seeds = None
        first = 0
    for number, line in enumerate(lines[first:], start=first + 1):
        if total is not None:
            faults.append(f"line {number} follows the total line: {line!r}")
            continue
        run = SKEW_RUN.fullmatch(line)
        if run:
            name = f"{run['test']} +seed={run['seed']} skew seed {run['skew']}"
            key = (run["test"], run["seed"], run["skew"])
            if key in seen:
                faults.append(f"line {number}: {name} appears a second time")
            seen.add(key)
            if seeds is not None and run["skew"] not in seeds:
                faults.append(f"line {number}: {name} has a skew seed that the first line does not list")
            if run["verdict"] == "PASS":
                note = SKEW_PASS_NOTE.fullmatch(run["note"])
                if not note or int(note["late"]) == 0:
                    faults.append(f"line {number}: {name} passed with the note {run['note']!r}, "
                                  f"not 'N changes, M late' with M above 0")
            runs.append((number, name, run["verdict"], run["note"]))
            continue
        match = SKEW_TOTAL.fullmatch(line)
        if match:
            total = (number, int(match["passed"]), int(match["runs"]))
            continue
        faults.append(f"line {number} cannot be parsed: {line!r}")
    faults += verdict_faults(runs, allow_fail)
    passed = sum(verdict == "PASS" for _, _, verdict, _ in runs)
    if total is None:
        faults.append("there is no 'N of M runs passed' line at the end")
    else:
        number, total_passed, total_runs = total
        if (total_passed, total_runs) != (passed, len(runs)):
            faults.append(f"line {number} says {total_passed} of {total_runs} runs passed, "
                          f"the run lines give {passed} of {len(runs)}")
    return faults, runs


def check_array(lines, allow_fail):
    faults = []
    runs = []
    seen = set()
    if not lines:
        return ["the output is empty"], runs
    for number, line in enumerate(lines, start=1):
        run = ARRAY_RUN.fullmatch(line)
        if run:
            name = f"{run['test']} seed {run['seed']}"
            verdict = ARRAY_VERDICTS.get(run["verdict"])
            if verdict is None and ARRAY_EXIT.fullmatch(run["verdict"]):
                verdict = "ERROR"
            if verdict is None:
                faults.append(f"line {number} has a verdict that cannot be parsed: {line!r}")
                continue
            key = (run["test"], run["seed"])
            if key in seen:
                faults.append(f"line {number}: {name} appears a second time")
            seen.add(key)
            runs.append((number, name, verdict, run["verdict"]))
        elif ARRAY_FAIL_LINE.fullmatch(line):
            faults.append(f"line {number} is a bench failure: {line}")
        else:
            faults.append(f"line {number} cannot be parsed: {line!r}")
    faults += verdict_faults(runs, allow_fail)
    return faults, runs


def verdict_faults(runs, allow_fail):
    faults = []
    for number, name, verdict, note in runs:
        if verdict == "ERROR" or (verdict == "FAIL" and not allow_fail):
            faults.append(f"line {number}: {name} ended in {verdict}: {note}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check a skew summary or the array bench's output.")
    parser.add_argument("kind", choices=["skew", "array"])
    parser.add_argument("summary")
    parser.add_argument("--planned", type=int, required=True, help="the number of runs planned")
    parser.add_argument("--allow-fail", action="store_true",
                        help="runs may FAIL (release 1.0's RTL), though none may end in ERROR")
    args = parser.parse_args()
    name = f"check_skew_summary {args.kind} {args.summary}"
    try:
        lines = read_lines(args.summary)
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL: cannot read the summary: {error}")
        print(f"{name}: FAIL")
        return 1
    check = check_skew if args.kind == "skew" else check_array
    faults, runs = check(lines, args.allow_fail)
    if len(runs) != args.planned:
        faults.insert(0, f"{len(runs)} run lines, {args.planned} planned")
    counts = {verdict: sum(v == verdict for _, _, v, _ in runs) for verdict in ("PASS", "FAIL", "ERROR")}
    print(f"{name}: {len(runs)} runs of {args.planned} planned: "
          + ", ".join(f"{count} {verdict}" for verdict, count in counts.items()))
    for fault in faults[:SHOWN]:
        print(f"FAIL: {fault}")
    if len(faults) > SHOWN:
        print(f"FAIL: and {len(faults) - SHOWN} more")
    print(f"{name}: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
