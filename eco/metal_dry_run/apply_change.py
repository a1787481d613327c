#!/usr/bin/env python3
"""Apply a metal-only change file to a final netlist: each new cell becomes
an instance of its spare master, each tap names an existing driver's net and
each reconnected input pin moves to its new signal."""

import argparse
import re
import sys

MASTERS = {
    "flop": ("SDFHx1_ASAP7_75t_L", ["D"], ["QN"]),
    "inv": ("INVx1_ASAP7_75t_L", ["A"], ["Y"]),
    "nand2": ("NAND2x1_ASAP7_75t_L", ["A", "B"], ["Y"]),
    "nor2": ("NOR2x1_ASAP7_75t_L", ["A", "B"], ["Y"]),
    "ao22": ("AO22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"], ["Y"]),
    "xor2": ("XOR2x1_ASAP7_75t_L", ["A", "B"], ["Y"]),
    "buf": ("BUFx2_ASAP7_75t_L", ["A"], ["Y"]),
}
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
CLOCKS = {"clk", "ring_clk"}


def fail(message):
    sys.exit(f"apply_change: {message}")


# CHANGE FILE
def read_change(path):
    taps, cells, connects = {}, [], []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "tap" and len(words) >= 3:
            if words[1] in taps:
                fail(f"{where}: {words[1]} is tapped twice")
            taps[words[1]] = [w.rsplit("/", 1) for w in words[2:]]
        elif words[0] == "cell" and len(words) >= 3:
            name, kind = words[1], words[2]
            if kind not in MASTERS:
                fail(f"{where}: unknown kind {kind}")
            options = dict(w.split("=", 1) for w in words[3:])
            clock = options.pop("clock", None)
            if (kind == "flop") != (clock in CLOCKS):
                fail(f"{where}: a flop and only a flop takes clock=clk or clock=ring_clk")
            master, inputs, outputs = MASTERS[kind]
            for pin in options:
                if pin not in inputs + outputs:
                    fail(f"{where}: {master} has no pin {pin} to connect")
            cells.append((name, kind, clock, options))
        elif words[0] == "connect" and len(words) == 3:
            connects.append((words[1].rsplit("/", 1), words[2]))
        else:
            fail(f"{where}: cannot read '{line.strip()}'")
    return taps, cells, connects


# NETLIST
def instance_span(text, name):
    escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name
    match = re.search(r"(?m)^\s*\w+\s+" + re.escape(escaped) + r"\s*\(", text)
    if not match:
        fail(f"no instance {name} in the netlist")
    end = text.index(";", match.end())
    return match.start(), end


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    found = re.search(r"\." + pin + r"\(\s*([^()]*?)\s*\)", text[start:end])
    if not found:
        fail(f"instance {name} has no pin {pin}")
    return found.group(1)


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    taps, cells, connects = read_change(args.change)
    text = open(args.netlist).read()

    # Every signal has one driver: a tapped net or a new cell's output.
    nets = {}
    for signal, pins in taps.items():
        for instance, pin in pins:
            if pin not in OUTPUT_PINS:
                fail(f"tap {signal}: {instance}/{pin} is not a driver pin")
        nets[signal] = pin_net(text, *pins[0])
    for name, kind, clock, options in cells:
        for pin in MASTERS[kind][2]:
            signal = options.get(pin)
            if signal is None:
                continue
            if signal in nets:
                fail(f"{signal} has two drivers")
            nets[signal] = "dry_" + re.sub(r"\W", "_", signal)
    for name, kind, clock, options in cells:
        for pin in MASTERS[kind][1]:
            if pin in options and options[pin] not in nets:
                fail(f"cell {name}: {options[pin]} has no driver")
    for (instance, pin), signal in connects:
        if signal not in nets:
            fail(f"connect {instance}/{pin}: {signal} has no driver")
        if pin in OUTPUT_PINS:
            fail(f"connect {instance}/{pin}: only input pins move")

    # moved input pins
    for (instance, pin), signal in connects:
        start, end = instance_span(text, instance)
        body, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}({nets[signal]})", text[start:end])
        if count != 1:
            fail(f"instance {instance} has no pin {pin}")
        text = text[:start] + body + text[end:]

    # new nets and cells
    new_nets = sorted({net for net in nets.values() if net.startswith("dry_")})
    lines = []
    for name, kind, clock, options in cells:
        master, inputs, outputs = MASTERS[kind]
        pins = [f".{pin}({nets[options[pin]]})" if pin in options else f".{pin}(1'b0)" for pin in inputs]
        pins += [f".{pin}({nets[options[pin]]})" for pin in outputs if pin in options]
        if kind == "flop":
            pins += [f".CLK({clock})", ".SE(scan_en)", ".SI(1'b0)"]
        lines.append(f" {master} {escaped(name)} ({', '.join(pins)});")
    first = re.search(r"(?m)^\s*[A-Za-z]\w*_ASAP7_75t_\w+\s", text)
    text = text[:first.start()] + "".join(f" wire {net};\n" for net in new_nets) + text[first.start():]
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    open(args.out, "w").write(text)

    kinds = {}
    for name, kind, clock, options in cells:
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"apply_change: {len(cells)} cells ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))}), "
          f"{len(taps)} taps, {len(connects)} pins moved; {args.out}")


if __name__ == "__main__":
    main()
