#!/usr/bin/env python3
import argparse
import re
import sys

# Where each unit's cells lie in a placed DEF: the count and the 10th, 50th
# and 90th percentile of x and y in um. A cell belongs to the first unit
# whose instance name prefix it starts with.
UNITS = (
    ("loader", "u_loader."),
    ("FFT engine A", "u_registration.u_engine_a."),
    ("FFT engine B", "u_registration.u_engine_b."),
    ("registration, other", "u_registration."),
    ("coordinate input", "u_coord_in."),
    ("window", "u_sampling.u_window."),
    ("bank arbiter", "u_sampling.u_bank_arbiter."),
    ("pixel selects", "u_sampling.u_pixel_select."),
    ("lanes", "u_sampling.g_lane"),
    ("result output", "u_result_out."),
    ("ring node", "u_ring_node."),
    ("core configuration", "u_core_config."),
)
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser(description="Spread of each unit's cells in a placed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    arguments = parser.parse_args()

    units = {name: [] for name, _ in UNITS}
    units_per_micron = None
    in_components = False
    with open(arguments.def_path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units_per_micron = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if not match:
                    continue
                name = match.group(1).replace("\\", "")
                for unit, prefix in UNITS:
                    if name.startswith(prefix):
                        units[unit].append((int(match.group(3)), int(match.group(4))))
                        break
    if units_per_micron is None:
        sys.exit(f"report_units: {arguments.def_path} has no UNITS DISTANCE MICRONS line")
    print(f"unit cells x_p10 x_p50 x_p90 y_p10 y_p50 y_p90 (um, {arguments.def_path})")
    for unit, _ in UNITS:
        points = units[unit]
        if not points:
            sys.exit(f"report_units: no cell of the {unit} in {arguments.def_path}")
        xs = sorted(x / units_per_micron for x, _ in points)
        ys = sorted(y / units_per_micron for _, y in points)
        print(f'"{unit}" {len(points)} ' + " ".join(f"{percentile(values, share):.1f}"
                                                      for values in (xs, ys) for share in (0.1, 0.5, 0.9)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
