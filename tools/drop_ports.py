#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Top module header, non-ANSI as synthesis and the router write it
    header = re.search(r"\bmodule\s+\\?" + re.escape(args.top) + r"\s*\(([^;]*?)\)\s*;", text)
    if not header:
        sys.exit(f"drop_ports: no non-ANSI header of module {args.top} in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"drop_ports: {port} is not a port of {args.top}")
    kept = [name for name in ports if name not in args.port]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # Declarations inside that module
    end = text.index("endmodule", header.start())
    body = text[header.start():end]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire {match.group(2) or ''}{port};", body)
        if count != 1:
            sys.exit(f"drop_ports: found {count} output declarations of {port}, expected one")
    text = text[:header.start()] + body + text[end:]

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
