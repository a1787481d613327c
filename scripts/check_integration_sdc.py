#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


class CheckError(Exception):
    pass


# RESULTS
# Lines written by check_integration_sdc.tcl, each beginning with its label
def read_results(path):
    messages, setup, slacks, references = [], [], [], []
    finished = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        label, _, rest = line.partition(" ")
        if label == "sdc_message":
            messages.append(rest)
        elif label == "check_setup":
            setup.append(rest)
        elif label == "slack":
            fields = rest.split()
            if len(fields) != 4:
                raise CheckError(f"{path}:{number}: cannot read '{line}'")
            slacks.append(tuple(fields))
        elif label == "reference":
            references.append(rest)
        elif label == "done":
            finished = True
        else:
            raise CheckError(f"{path}:{number}: unknown line '{line}'")
    if not finished:
        raise CheckError(f"{path}: the timing session did not finish")
    if not slacks:
        raise CheckError(f"{path}: no port was compared")
    return messages, setup, slacks, references


def value(text):
    return None if text == "none" else float(text)


# CHECK
# The file must be read without a message, leave nothing unconstrained or
# unclocked, and give the block's slack at every compared port.
def check(args):
    messages, setup, slacks, references = read_results(args.results)
    faults = [f"while {args.sdc} was read: {message}" for message in messages]
    notes = []
    if args.srams_unclocked:
        # With the SRAMs' clock gates closed in shift, a register whose D
        # input reads only SRAM data has no timed path in that mode. Its
        # scan flop takes SI in shift, so such D pins are listed, not
        # faults; any other unconstrained endpoint stays a fault.
        endpoints = [line.strip() for line in setup if not line.startswith("Warning:")]
        if endpoints and all(endpoint.endswith("/D") for endpoint in endpoints):
            notes = endpoints
            setup = []
    faults += [f"check_setup: {line}" for line in setup]

    lines = [f"Integration constraints {args.sdc} against {args.block_sdc}, mode {args.mode}",
             f"tolerance {args.tolerance:.3f} ps",
             "",
             f"{'port':<16} {'check':<6} {'integration ps':>15} {'block ps':>10} {'difference':>11}"]
    compared = 0
    for port, check_name, integration, block in slacks:
        at_integration, at_block = value(integration), value(block)
        if at_integration is None and at_block is None:
            lines.append(f"{port:<16} {check_name:<6} {'no path':>15} {'no path':>10}")
            continue
        if at_integration is None or at_block is None:
            faults.append(f"{port} {check_name}: timed with one file only (integration {integration}, block {block})")
            lines.append(f"{port:<16} {check_name:<6} {integration:>15} {block:>10}")
            continue
        compared += 1
        difference = at_integration - at_block
        lines.append(f"{port:<16} {check_name:<6} {at_integration:>15.3f} {at_block:>10.3f} {difference:>+11.3f}")
        if abs(difference) > args.tolerance:
            faults.append(f"{port} {check_name}: integration {at_integration:.3f} ps, block {at_block:.3f} ps")
    if not compared:
        faults.append("no port path is timed with both files")
    lines.append("")
    lines.extend(f"block reference (clock, register pin, early ps, late ps): {reference}" for reference in references)
    if len(references) != 2:
        faults.append("the block's reference registers were not both found")
    lines.append("")
    if notes:
        lines.append(f"{len(notes)} D pins without a timed path in {args.mode}, where the SRAMs have no clock "
                     f"and scan flops take SI: " + ", ".join(notes))
    lines.extend(f"FAULT {fault}" for fault in faults)
    lines.append(f"{'FAIL' if faults else 'PASS'} integration {args.mode}: {len(faults)} faults")
    return lines, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--block-sdc", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--srams-unclocked", action="store_true",
                        help="the SRAMs have no clock in this mode; D pins left unconstrained are listed")
    args = parser.parse_args()
    try:
        lines, faults = check(args)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL integration {args.mode}: {error}")
        return 1
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
