#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

import klayout.db as db

# ASAP7 layer numbers from the kit's layer properties. Everything below M1
# is made with the base masks, and a metal-only change leaves those layers
# exactly as they were. M1 belongs to the metal masks: the router's V1 vias
# carry M1 landing pads over the cells' pins.
LAYERS = {
    1: "well", 2: "fin", 7: "gate", 8: "dummy", 10: "gcut", 11: "active", 12: "nselect", 13: "pselect",
    16: "LIG", 17: "LISD", 18: "V0", 19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4",
    45: "V4", 50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9",
    95: "V9", 88: "SDT", 97: "SLVT", 98: "LVT", 99: "SRAMDRC", 100: "boundary", 101: "text", 110: "SRAMVT",
    3: "P_SUB", 235: "die area",
}
METAL_ONLY = {19, 21, 20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}


def layer_name(info):
    return f"{LAYERS.get(info.layer, '?')} {info.layer}/{info.datatype}"


def top_content(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"compare_gds_layers: FAIL: {path} has {len(tops)} top cells")
    top = tops[0]
    instances = Counter()
    for inst in top.each_inst():
        instances[(inst.cell.name, str(inst.cplx_trans), inst.na, inst.nb)] += 1
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = Counter()
        for shape in top.shapes(index).each():
            found[str(shape)] += 1
        if found:
            shapes[(info.layer, info.datatype)] = found
    cells = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        content = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in cell.shapes(index).each():
                content.append((info.layer, info.datatype, str(shape)))
        cells[cell.name] = sorted(content)
    return top.name, instances, shapes, cells, layout


def main():
    parser = argparse.ArgumentParser(description="Which GDS layers a change touched, for a metal-only ECO.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    arguments = parser.parse_args()

    name_before, instances_before, shapes_before, cells_before, layout = top_content(arguments.before)
    name_after, instances_after, shapes_after, cells_after, _ = top_content(arguments.after)
    failures = []
    if name_before != name_after:
        failures.append(f"top cell {name_after}, was {name_before}")

    # Cell placements and cell contents: the base layers
    added = instances_after - instances_before
    removed = instances_before - instances_after
    base_added = [key for key in added if not key[0].startswith("VIA") and "via" not in key[0].lower()]
    base_removed = [key for key in removed if not key[0].startswith("VIA") and "via" not in key[0].lower()]
    print(f"cell instances: {sum(instances_before.values())} before, {sum(instances_after.values())} after; "
          f"{sum(added.values())} placed anew, {sum(removed.values())} gone (vias included)")
    for key in (base_added + base_removed)[:20]:
        failures.append(f"cell placement differs: {key[0]} at {key[1]}")
    for cell in sorted(set(cells_before) | set(cells_after)):
        if cell in cells_before and cell in cells_after and cells_before[cell] != cells_after[cell]:
            layers = {(layer, datatype) for layer, datatype, _ in set(cells_before[cell]) ^ set(cells_after[cell])}
            if any(layer not in METAL_ONLY for layer, _ in layers):
                failures.append(f"cell {cell} differs on a base layer")

    # Shapes drawn in the top cell, by layer
    print(f"{'layer':<18} {'before':>9} {'after':>9} {'added':>7} {'gone':>7}")
    changed = []
    for key in sorted(set(shapes_before) | set(shapes_after)):
        before = shapes_before.get(key, Counter())
        after = shapes_after.get(key, Counter())
        plus = sum((after - before).values())
        minus = sum((before - after).values())
        info = db.LayerInfo(*key)
        print(f"{layer_name(info):<18} {sum(before.values()):>9} {sum(after.values()):>9} {plus:>7} {minus:>7}")
        if plus or minus:
            changed.append(layer_name(info))
            if key[0] not in METAL_ONLY:
                failures.append(f"top-cell shapes differ on base layer {layer_name(info)}")
    via_layers = set()
    for cell in sorted({key[0] for key in list(added) + list(removed)}):
        for layer, datatype, _ in cells_after.get(cell, cells_before.get(cell, [])):
            via_layers.add(layer_name(db.LayerInfo(layer, datatype)))
            if layer not in METAL_ONLY:
                failures.append(f"cell {cell}, placed anew or gone, draws on base layer {layer}/{datatype}")
    print("layers changed: " + (", ".join(sorted(set(changed) | via_layers)) or "none"))
    if failures:
        for failure in list(dict.fromkeys(failures))[:30]:
            print(f"compare_gds_layers: FAIL: {failure}")
        return 1
    print("compare_gds_layers: PASS: base layers (V0 and below) equal, cell placements and cells equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
