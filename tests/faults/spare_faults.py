#!/usr/bin/env python3
# deliberate test bug: damaged copies of a final DEF and netlist for the spare check
import argparse
import os
import re
import sys

PREFIX = "ecospare_"


def remove_spare(def_text, netlist_text):
    """Drops the first spare NAND2 from the components, its nets and the netlist."""
    match = re.search(rf"^\s*- ({PREFIX}\S*_nand2_0) \S+ .*?;\n", def_text, re.M)
    if not match:
        sys.exit("spare_faults: no spare NAND2 in the DEF")
    name = match.group(1)
    def_text = def_text[:match.start()] + def_text[match.end():]
    def_text = re.sub(r"COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - 1} ;", def_text, count=1)
    def_text = re.sub(rf" \( {re.escape(name)} \S+ \)", "", def_text)
    netlist_text = re.sub(rf"^\s*\S+ \\?{re.escape(name)} \(.*?\);\n", "", netlist_text, flags=re.M | re.S)
    return name, def_text, netlist_text


def connect_spare(def_text, netlist_text):
    """Puts the first spare XOR's output on the net of a register's data input."""
    match = re.search(rf"^\s*- ({PREFIX}\S*_xor2_0) ", def_text, re.M)
    if not match:
        sys.exit("spare_faults: no spare XOR in the DEF")
    name = match.group(1)
    net = re.search(r"^    - (\S+) \( \S+ D \)", def_text, re.M)
    if not net:
        sys.exit("spare_faults: no net with a register data input")
    net_name = net.group(1)
    def_text = def_text[:net.end()] + f" ( {name} Y )" + def_text[net.end():]
    plain = net_name.replace("\\", "")
    netlist_text, count = re.subn(rf"(\\?{re.escape(name)} \()", rf"\1.Y({plain}),\n    ", netlist_text, count=1)
    if count != 1:
        sys.exit(f"spare_faults: {name} is not in the netlist")
    return name, def_text, netlist_text


FAULTS = {"removed": remove_spare, "connected": connect_spare}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", help="folder for every fault's copies (FAULT.def, FAULT.v)")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="damage the given files in place")
    arguments = parser.parse_args()
    def_text = open(arguments.def_path).read()
    netlist_text = open(arguments.netlist).read()
    if arguments.fault:
        name, new_def, new_netlist = FAULTS[arguments.fault](def_text, netlist_text)
        open(arguments.def_path, "w").write(new_def)
        open(arguments.netlist, "w").write(new_netlist)
        print(f"spare_faults: {arguments.fault} {name} in place")
        return 0
    if not arguments.out:
        sys.exit("spare_faults: give --out or --fault")
    os.makedirs(arguments.out, exist_ok=True)
    for fault, function in FAULTS.items():
        name, new_def, new_netlist = function(def_text, netlist_text)
        open(os.path.join(arguments.out, f"{fault}.def"), "w").write(new_def)
        open(os.path.join(arguments.out, f"{fault}.v"), "w").write(new_netlist)
        print(f"spare_faults: {fault} {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
