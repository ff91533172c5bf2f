#!/usr/bin/env python3
# ==============================================================================
# eco1_coupling.py
# Coupling between ECO nets and clock nets, scaled
# ==============================================================================
"""Usage: eco1_coupling.py SPEF RULED ECO RULED_FACTOR ECO_FACTOR OUT SUMMARY

Each coupling capacitor between a net of RULED and a net of ECO is scaled
by RULED_FACTOR where the ruled net's section lists it and by ECO_FACTOR
where the ECO net's section lists it. An ECO net that carries a rule counts
as ruled. A factor of 2 stands for an aggressor
that switches against the victim, 0 for one that switches with it. Every
other capacitor and resistor is copied unchanged. A line that does not
parse stops it.
"""

import re
import sys

NODE = re.compile(r"^\*(\d+)(?::(\S+))?$")


def fail(number, line, reason):
    sys.exit(f"line {number}: {reason}: {line.rstrip()}")


def plain(name):
    return name.replace("\\", "")


def read_names(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            if line.strip():
                names.add(plain(line.strip()))
    if not names:
        sys.exit(f"{path}: no net names")
    return names


# ------------------------------------------------------------------------------
# First pass: name map, nets and the pins of each net
# ------------------------------------------------------------------------------

def scan(path):
    name_of = {}
    nets = set()
    net_of_pin = {}
    section = None
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
            elif words[0] == "*D_NET":
                if len(words) != 3 or not NODE.match(words[1]):
                    fail(number, line, "net header not understood")
                net = words[1]
                nets.add(net)
                section = "net"
            elif words[0] == "*CONN":
                section = "conn"
            elif words[0] in ("*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                section = None
                net = None
            elif section == "map":
                if words[0].startswith("*PORTS"):
                    section = None
                elif len(words) == 2 and words[0].startswith("*"):
                    name_of[words[0]] = plain(words[1])
                else:
                    section = None
            elif section == "conn":
                if words[0] in ("*P", "*I") and len(words) >= 3:
                    net_of_pin[words[1]] = net
                else:
                    fail(number, line, "connection not understood")
    return name_of, nets, net_of_pin


# ------------------------------------------------------------------------------
# Second pass: scale and copy
# ------------------------------------------------------------------------------

def net_of_node(node, nets, net_of_pin):
    if node in net_of_pin:
        return net_of_pin[node]
    match = NODE.match(node)
    if match:
        key = "*" + match.group(1)
        if key in nets:
            return key
    return None


def main(spef, ruled_path, eco_path, ruled_factor, eco_factor, out_path, summary_path):
    ruled_factor = float(ruled_factor)
    eco_factor = float(eco_factor)
    name_of, nets, net_of_pin = scan(spef)
    id_of = {name: key for key, name in name_of.items() if key in nets}
    ruled_names = read_names(ruled_path)
    eco_names = read_names(eco_path)
    ruled = {id_of[name] for name in ruled_names if name in id_of}
    eco = {id_of[name] for name in eco_names if name in id_of}
    if not ruled or not eco:
        sys.exit("no ruled or no ECO net has a section in the SPEF")
    both = ruled & eco
    eco -= both

    scaled = {"ruled": [0, 0.0], "eco": [0, 0.0]}
    pairs = set()
    per_ruled = {}
    total_of = {}
    section = None
    net = None
    blocks = []
    block = None
    with open(spef) as handle, open(out_path, "w") as out:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words and words[0] == "*D_NET":
                net = words[1]
                block = [line]
                total_delta = 0.0
                section = "net"
                continue
            if block is None:
                out.write(line)
                continue
            if words and words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words and words[0] == "*END":
                header = block[0].split()
                total_of[net] = float(header[2])
                total = total_of[net] + total_delta
                block[0] = f"*D_NET {header[1]} {total:.6g}\n"
                out.writelines(block)
                out.write(line)
                block = None
                continue
            elif section == "*CAP" and words:
                if len(words) == 4:
                    first = net_of_node(words[1], nets, net_of_pin)
                    second = net_of_node(words[2], nets, net_of_pin)
                    if first is None or second is None:
                        fail(number, line, "node of no net")
                    other = second if first == net else first
                    if net not in (first, second):
                        fail(number, line, "coupling capacitor of neither node's net")
                    side = None
                    if net in ruled and other in eco:
                        side, factor = "ruled", ruled_factor
                    elif net in eco and other in ruled:
                        side, factor = "eco", eco_factor
                    if side:
                        value = float(words[3])
                        scaled[side][0] += 1
                        scaled[side][1] += value
                        pairs.add((net, other) if side == "ruled" else (other, net))
                        if side == "ruled":
                            per_ruled[net] = per_ruled.get(net, 0.0) + value
                        total_delta += value * (factor - 1.0)
                        line = f"{words[0]} {words[1]} {words[2]} {value * factor:.6g}\n"
                elif len(words) != 3:
                    fail(number, line, "capacitor not understood")
            elif section == "*RES" and words and len(words) != 4:
                fail(number, line, "resistor not understood")
            block.append(line)
    if block is not None:
        sys.exit("SPEF ends inside a net")

    with open(summary_path, "w") as summary:
        summary.write(f"ruled nets {len(ruled)} of {len(ruled_names)} named, ECO nets {len(eco)} of {len(eco_names)} named\n")
        for key in sorted(both, key=lambda item: name_of[item]):
            summary.write(f"ECO net with a rule, counted as ruled: {name_of[key]}\n")
        summary.write(f"factors: ruled side {ruled_factor:g}, ECO side {eco_factor:g}\n")
        for side in ("ruled", "eco"):
            count, value = scaled[side]
            summary.write(f"{side:5s} side: {count:5d} capacitors, {value * 1e3:8.3f} fF\n")
        summary.write(f"net pairs coupled: {len(pairs)}, ruled nets touched: {len(per_ruled)}\n")
        for key in sorted(per_ruled, key=lambda item: -per_ruled[item]):
            summary.write(f"  {name_of[key]:32s} {per_ruled[key] * 1e3:8.3f} fF of {total_of[key] * 1e3:8.3f} fF\n")


if __name__ == "__main__":
    if len(sys.argv) != 8:
        sys.exit(__doc__)
    main(*sys.argv[1:])
