#!/usr/bin/env python3
"""Metal-only change: the nets it rerouted and the layers they take"""

import argparse
import re
import sys
from collections import defaultdict


def progress(message):
    print(f"eco_record: {message}", flush=True)


def read_wiring(path):
    """Each net's routing statement and its wire length by layer, in um"""
    wiring = {}
    lengths = {}
    units = None
    section = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                statement = [stripped]
            elif statement:
                statement.append(stripped)
            if statement and stripped.endswith(";"):
                text = " ".join(statement)
                statement = []
                name = text.split()[1]
                routed = text.split(" + ROUTED ", 1)
                wiring[name] = routed[1] if len(routed) > 1 else ""
                by_layer = defaultdict(float)
                for segment in re.split(r"\bNEW\b", wiring[name]):
                    match = re.match(r"\s*(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)", segment)
                    if match:
                        layer, x0, y0, x1, y1 = match.groups()
                        x1 = x0 if x1 == "*" else x1
                        y1 = y0 if y1 == "*" else y1
                        by_layer[layer] += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
                lengths[name] = by_layer
    if units is None or not wiring:
        sys.exit(f"eco_record: FAIL no units or no nets in {path}")
    for name in lengths:
        lengths[name] = {layer: value / units for layer, value in lengths[name].items()}
    return wiring, lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF of the released routed layout")
    parser.add_argument("after", help="DEF of the changed layout, before fill")
    parser.add_argument("report", help="flow/eco_metal.tcl's report, with the touched nets")
    parser.add_argument("out", help="table to write")
    args = parser.parse_args()

    touched = set()
    for line in open(args.report):
        if line.startswith("net "):
            touched.add(line.split()[1])
    if not touched:
        sys.exit(f"eco_record: FAIL no touched nets in {args.report}")
    before, before_lengths = read_wiring(args.before)
    after, after_lengths = read_wiring(args.after)
    progress(f"{len(before)} nets before, {len(after)} after, {len(touched)} touched by the change")

    new = sorted(set(after) - set(before))
    changed = sorted(n for n in set(after) & set(before) if after[n] != before[n])
    moved = [n for n in changed if n not in touched]
    layers = sorted({layer for n in touched if n in after_lengths for layer in after_lengths[n]})
    with open(args.out, "w") as out:
        out.write("# Nets of a metal-only change, written by flow/eco_record.py\n")
        out.write("\t".join(["net", "kind"] + [f"{layer}_before_um" for layer in layers]
                            + [f"{layer}_after_um" for layer in layers]) + "\n")
        totals = defaultdict(float)
        for name in sorted(set(new) | set(changed)):
            kind = "new" if name in new else ("touched" if name in touched else "rerouted by the router")
            row = [name, kind]
            row += [f"{before_lengths.get(name, {}).get(layer, 0.0):.1f}" for layer in layers]
            row += [f"{after_lengths.get(name, {}).get(layer, 0.0):.1f}" for layer in layers]
            for layer in layers:
                totals[layer] += after_lengths.get(name, {}).get(layer, 0.0) - before_lengths.get(name, {}).get(layer, 0.0)
            out.write("\t".join(row) + "\n")
    progress(f"{len(new)} new nets, {len(changed) - len(moved)} touched nets rewired, "
             f"{len(moved)} other nets rewired by the router")
    progress("wire added by layer: " + ", ".join(f"{layer} {totals[layer]:+.1f} um" for layer in layers))
    progress(f"wrote {args.out}")


if __name__ == "__main__":
    main()
