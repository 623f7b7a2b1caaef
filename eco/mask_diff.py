#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as kdb


def layer_names(tech_path):
    """GDS layer and datatype to name, from the technology's layer map."""
    with open(tech_path) as handle:
        text = handle.read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise ValueError(f"{tech_path}: no layer map")
    return names


# Shapes are compared in hierarchical mode, which keeps the cells' own
# layouts out of the work where both files place them alike.
def flat_layers(path, store):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        regions[(info.layer, info.datatype)] = kdb.Region(top.begin_shapes_rec(index), store)
    return top.name, layout.dbu, regions, layout


def main():
    parser = argparse.ArgumentParser(description="Layers of two GDS files that differ, by XOR of their merged shapes.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--base", nargs="+", required=True, help="layers that must not differ")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    names = layer_names(args.tech)
    store = kdb.DeepShapeStore()
    store.threads = args.threads
    top_before, dbu, before, layout_before = flat_layers(args.before, store)
    top_after, _, after, layout_after = flat_layers(args.after, store)
    if top_before != top_after:
        raise ValueError(f"top cells differ: {top_before} and {top_after}")

    rows = []
    changed = []
    for key in sorted(set(before) | set(after)):
        name = names.get(key, f"{key[0]}/{key[1]}")
        empty = kdb.Region()
        difference = before.get(key, empty) ^ after.get(key, empty)
        area = difference.area() * dbu * dbu
        rows.append((name, key, difference.count(), area))
        if not difference.is_empty():
            changed.append(name)

    # A layer of the map that neither file draws is empty in both.
    unknown = [b for b in args.base if b not in names.values()]
    base_changed = [b for b in args.base if b in changed]
    with open(args.report, "w") as report:
        report.write(f"Mask comparison of {top_after}: {len(changed)} of {len(rows)} layers differ: "
                     f"{', '.join(changed) or 'none'}\n\n")
        report.write("layer gds shapes_differing area_um2\n")
        for name, key, count, area in rows:
            report.write(f"{name} {key[0]}/{key[1]} {count} {area:.4f}\n")
        verdict = "FAIL" if base_changed or unknown else "PASS"
        report.write(f"\nmask diff: {verdict} (base layers {', '.join(args.base)}: "
                     f"{'changed ' + ', '.join(base_changed) if base_changed else 'unchanged'}"
                     f"{'; not in the layer map: ' + ', '.join(unknown) if unknown else ''})\n")
    print(open(args.report).read().strip())
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
