#!/usr/bin/env python3
# ==============================================================================
# eco1_ndr_spacing.py
# ECO wires closer to a kept clock wire than the clock wire's rule asks
# ==============================================================================
"""Reads the shape file of eco1_ndr_spacing.tcl and counts, per layer, the
wire segments of ECO nets that run within the spacing of a non-default rule
of a nearby net that carries one (the clock tree's), though outside the
layer's own spacing, which the layout deck judges. A line that it does not
understand stops it.

Usage: eco1_ndr_spacing.py SHAPES REPORT
"""

import math
import sys
from collections import defaultdict

BIN = 1000     # dbu per bin
REACH = 100    # dbu, above every rule's spacing below Pad


def main(shapes_path, report_path):
    dbu = None
    rules = {}
    eco = defaultdict(list)
    ndr = defaultdict(list)
    with open(shapes_path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 2 and words[0] == "dbu":
                dbu = int(words[1])
            elif len(words) == 4 and words[0] == "rule":
                rules[(words[1], words[2])] = int(words[3])
            elif len(words) == 8 and words[0] == "shape":
                box = tuple(int(value) for value in words[4:8])
                if words[1] == "eco":
                    eco[words[3]].append((words[2], box))
                elif words[1].startswith("ndr:"):
                    ndr[words[3]].append((words[2], words[1][4:], box))
                else:
                    sys.exit(f"{shapes_path}:{number}: unknown class: {line.rstrip()}")
            else:
                sys.exit(f"{shapes_path}:{number}: line not understood: {line.rstrip()}")
    if dbu is None or not rules or not eco or not ndr:
        sys.exit(f"{shapes_path}: no dbu line, rules, ECO shapes or ruled shapes")

    lines = ["ECO wire segments within a kept ruled net's spacing", ""]
    lines.append(f"{'layer':<6} {'ECO segments':>12} {'ruled segments':>14} {'pairs':>6} "
                 f"{'ECO nets':>8} {'ruled nets':>10} {'closest':>9} {'side by side':>13}")
    total_pairs = 0
    total_run = 0
    near_eco, near_ruled = set(), set()
    for layer in sorted(set(eco) | set(ndr)):
        pairs = 0
        run = 0
        eco_nets, ruled_nets = set(), set()
        closest = None
        # Ruled segments by bins of BIN dbu, so that each ECO segment meets
        # only those near it
        bins = defaultdict(list)
        for entry in ndr.get(layer, []):
            _, _, (bx0, by0, bx1, by1) = entry
            for gx in range((bx0 - REACH) // BIN, (bx1 + REACH) // BIN + 1):
                for gy in range((by0 - REACH) // BIN, (by1 + REACH) // BIN + 1):
                    bins[(gx, gy)].append(entry)
        for eco_net, (ax0, ay0, ax1, ay1) in eco.get(layer, []):
            near = {}
            for gx in range(ax0 // BIN, ax1 // BIN + 1):
                for gy in range(ay0 // BIN, ay1 // BIN + 1):
                    for entry in bins.get((gx, gy), []):
                        near[id(entry)] = entry
            for ruled_net, rule, (bx0, by0, bx1, by1) in near.values():
                spacing = rules.get((rule, layer))
                if spacing is None:
                    sys.exit(f"{shapes_path}: rule {rule} has no spacing on {layer}")
                dx = max(0, bx0 - ax1, ax0 - bx1)
                dy = max(0, by0 - ay1, ay0 - by1)
                gap = math.hypot(dx, dy)
                if gap < spacing:
                    # Length over which the two run side by side
                    if dy > 0 and dx == 0:
                        run += min(ax1, bx1) - max(ax0, bx0)
                    elif dx > 0 and dy == 0:
                        run += min(ay1, by1) - max(ay0, by0)
                    pairs += 1
                    eco_nets.add(eco_net)
                    ruled_nets.add(ruled_net)
                    closest = gap if closest is None else min(closest, gap)
        total_pairs += pairs
        total_run += run
        near_eco |= eco_nets
        near_ruled |= ruled_nets
        text = "-" if closest is None else f"{closest / dbu * 1000:.0f} nm"
        lines.append(f"{layer:<6} {len(eco.get(layer, [])):>12} {len(ndr.get(layer, [])):>14} {pairs:>6} "
                     f"{len(eco_nets):>8} {len(ruled_nets):>10} {text:>9} {run / dbu:>10.2f} um")
    lines += ["", f"Pairs within the rule's spacing: {total_pairs}, "
              f"{len(near_eco)} ECO nets beside {len(near_ruled)} ruled nets, "
              f"{total_run / dbu:.2f} um side by side"]
    lines += [f"  ruled net: {name}" for name in sorted(near_ruled)]
    lines += [f"  near net: {name}" for name in sorted(near_eco)]
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:len(lines) - len(near_ruled) - len(near_eco)]))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
