#!/usr/bin/env python3
# ==============================================================================
# eco1_extract.py
# ECO 1 change list from the two synthesized netlists
# ==============================================================================

# Written in Python rather than in OpenROAD's Tcl, because it reads two whole
# gate netlists as text and hashes every net's cone, which needs neither
# Liberty timing nor a database, and runs in seconds.

import argparse
import gzip
import re
import sys
from collections import defaultdict

# Registers of the RTL change
# The ECO edits exactly these, and the macro inputs that a later ECO lists
# with --registers. The comparison must find each of them new or changed;
# any other difference it finds is listed and left to the sign-off
# equivalence check.
THRESHOLD_BITS = range(12)
READ_BITS = range(16, 28)
NEW_REGISTERS = [f"u_registers.hysteresis[{bit}]" for bit in THRESHOLD_BITS]
CHANGED_REGISTERS = ["u_sensor_interface.thermal_alert"] + [
    f"u_registers.read_data[{bit}]" for bit in READ_BITS]
CHANGED_MACRO_INPUTS = []

FLOP = re.compile(r"^(SDFH|DFFH|DFFL|DHL|DLL|ASYNC_DFF|SDFL)")
TIE = re.compile(r"^TIE(HI|LO)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^BUFx")
CELL_START = re.compile(r"^  (\S+) (\\\S+|\S+) +\($")
PIN = re.compile(r"^    \.(\w+)\((.*)\),?$")
KEYWORDS = {"wire", "input", "output", "inout", "assign", "module", "endmodule", "reg"}


# ------------------------------------------------------------------------------
# Liberty pin directions
# ------------------------------------------------------------------------------

def read_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
    return directions


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net_name(part) for part in expression[1:-1].split(",")]
    return [net_name(expression)]


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}          # name -> (master, {pin: net})
        self.driver = {}         # net -> (cell, pin)
        self.loads = defaultdict(set)
        self.inputs = set()
        self.outputs = set()
        self.read(path, directions)

    def read(self, path, directions):
        ports = {}
        current = None
        with open(path) as file:
            for line in file:
                if current is not None:
                    if line.startswith("  );"):
                        self.cells[current[1]] = (current[0], current[2])
                        current = None
                        continue
                    match = PIN.match(line.rstrip("\n"))
                    if match:
                        bits = split_bits(match.group(2))
                        pin = match.group(1)
                        if len(bits) == 1:
                            current[2][pin] = bits[0]
                        else:
                            for index, bit in enumerate(reversed(bits)):
                                current[2][f"{pin}[{index}]"] = bit
                    continue
                match = re.match(r"^  (input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", line)
                if match:
                    ports[match.group(5)] = (match.group(1), match.group(3), match.group(4))
                    continue
                match = CELL_START.match(line.rstrip("\n"))
                if match and match.group(1) not in KEYWORDS:
                    current = (match.group(1), net_name(match.group(2)), {})
        for name, (direction, high, low) in ports.items():
            bits = [name] if high is None else [
                f"{name}[{index}]" for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        for cell, (master, pins) in self.cells.items():
            cell_directions = directions.get(master)
            if cell_directions is None:
                sys.exit(f"no Liberty cell {master} for {cell}")
            for pin, net in pins.items():
                direction = cell_directions.get(pin.split("[")[0])
                if direction is None:
                    sys.exit(f"no pin {pin} on Liberty cell {master}")
                if direction == "output":
                    self.driver[net] = (cell, pin)
                else:
                    self.loads[net].add((cell, pin))

    def kind(self, cell):
        master = self.cells[cell][0]
        if FLOP.match(master):
            return "flop"
        if TIE.match(master):
            return "tie"
        if CLOCK_GATE.match(master):
            return "gate"
        if master.startswith(("fakeram", "thermal_sensor")):
            return "macro"
        return "logic"


def register_key(cell):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", cell)


# ------------------------------------------------------------------------------
# Cone structure
# ------------------------------------------------------------------------------

# Each net gets the number of its structure: leaves are ports, register
# outputs by register name, macro outputs and constants; a logic net is its
# cell's master, output pin and the numbers of its inputs. Both netlists
# share one table, so that equal numbers mean equal cones whatever the
# internal names are. A buffer's output takes its input's number, because
# placement removes the buffers that ABC inserted (2,718 in release 1.1).
class Structures:
    def __init__(self):
        self.table = {}

    def number(self, key):
        return self.table.setdefault(key, len(self.table))


def net_numbers(netlist, structures):
    numbers = {}

    def leaf(net):
        if net in ("1'h0", "1'b0"):
            return structures.number(("const", 0))
        if net in ("1'h1", "1'b1"):
            return structures.number(("const", 1))
        if net not in netlist.driver:
            if net in netlist.inputs:
                return structures.number(("port", net))
            return structures.number(("undriven",))
        cell, pin = netlist.driver[net]
        kind = netlist.kind(cell)
        if kind == "flop":
            return structures.number(("register", register_key(cell), pin))
        if kind == "macro":
            return structures.number(("macro", cell, pin))
        if kind == "tie":
            return structures.number(("const", int(netlist.cells[cell][0].startswith("TIEHI"))))
        return None

    def inputs_of(net):
        cell, pin = netlist.driver[net]
        master, pins = netlist.cells[cell]
        return cell, pin, master, sorted((p, n) for p, n in pins.items() if (cell, p) in loads_of[n])

    loads_of = netlist.loads
    for start in list(netlist.driver) + list(netlist.inputs):
        if start in numbers:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in numbers:
                stack.pop()
                continue
            value = leaf(net)
            if value is not None:
                numbers[net] = value
                stack.pop()
                continue
            cell, pin, master, inputs = inputs_of(net)
            pending = [n for _, n in inputs if n not in numbers]
            if pending:
                stack.extend(pending)
                continue
            if BUFFER.match(master):
                numbers[net] = numbers[inputs[0][1]]
            else:
                numbers[net] = structures.number(
                    (master, pin, tuple((p, numbers[n]) for p, n in inputs)))
            stack.pop()
    return numbers


def number_of(netlist, numbers, structures, net):
    if net in numbers:
        return numbers[net]
    if net in ("1'h0", "1'b0"):
        return structures.number(("const", 0))
    if net in ("1'h1", "1'b1"):
        return structures.number(("const", 1))
    return structures.number(("undriven",))


def cone(netlist, net):
    """Logic cells of a net's fan-in cone, up to registers, ports, macros and ties."""
    cells = set()
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in netlist.driver:
            continue
        seen.add(net)
        cell = netlist.driver[net][0]
        if netlist.kind(cell) != "logic":
            continue
        cells.add(cell)
        for pin, input_net in netlist.cells[cell][1].items():
            if (cell, pin) in netlist.loads.get(input_net, ()):
                stack.append(input_net)
    return cells


# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

def registers(netlist):
    found = {}
    for cell, (master, pins) in netlist.cells.items():
        if netlist.kind(cell) == "flop":
            found[register_key(cell)] = cell
    return found


def endpoints(netlist, numbers, structures):
    """Number of every register's D and clock, output port and macro input."""
    points = {}
    for key, cell in registers(netlist).items():
        pins = netlist.cells[cell][1]
        points[("register", key)] = (number_of(netlist, numbers, structures, pins["D"]),
                                     number_of(netlist, numbers, structures, pins["CLK"]))
    for port in netlist.outputs:
        points[("output", port)] = number_of(netlist, numbers, structures, port)
    for cell, (master, pins) in netlist.cells.items():
        if netlist.kind(cell) == "macro":
            for pin, net in pins.items():
                if (cell, pin) in netlist.loads.get(net, ()):
                    points[("macro", f"{cell}/{pin}")] = number_of(netlist, numbers, structures, net)
    return points


# ------------------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------------------

def brace(text):
    return "{" + text + "}"


def read_registers(path):
    """'new NAME', 'changed NAME' and 'macro CELL/PIN' lines; '#' starts a comment."""
    lists = {"new": [], "changed": [], "macro": []}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != 2 or fields[0] not in lists:
                sys.exit(f"{path}:{number}: line not understood: {line.rstrip()}")
            lists[fields[0]].append(fields[1])
    if not lists["new"] and not lists["changed"] and not lists["macro"]:
        sys.exit(f"{path}: no register or macro input listed")
    return lists["new"], lists["changed"], lists["macro"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--registers", help="registers and macro inputs of the RTL change")
    parser.add_argument("--base-name", default="release 1.1")
    parser.add_argument("--eco-name", default="release 1.2")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    global NEW_REGISTERS, CHANGED_REGISTERS, CHANGED_MACRO_INPUTS
    if args.registers:
        NEW_REGISTERS, CHANGED_REGISTERS, CHANGED_MACRO_INPUTS = read_registers(args.registers)

    directions = read_directions(args.liberty)
    base = Netlist(args.base, directions)
    eco = Netlist(args.eco, directions)
    structures = Structures()
    base_numbers = net_numbers(base, structures)
    eco_numbers = net_numbers(eco, structures)

    # Register by register
    base_points = endpoints(base, base_numbers, structures)
    eco_points = endpoints(eco, eco_numbers, structures)
    new = sorted(name for kind, name in eco_points.keys() - base_points.keys() if kind == "register")
    removed = sorted(name for kind, name in base_points.keys() - eco_points.keys() if kind == "register")
    changed = sorted(name for (kind, name) in base_points.keys() & eco_points.keys()
                     if kind == "register" and base_points[(kind, name)] != eco_points[(kind, name)])
    other = sorted(f"{kind} {name}" for (kind, name) in base_points.keys() ^ eco_points.keys()
                   if kind != "register")
    other += sorted(f"{kind} {name}" for (kind, name) in base_points.keys() & eco_points.keys()
                    if kind != "register" and base_points[(kind, name)] != eco_points[(kind, name)])
    base_registers = registers(base)
    eco_registers = registers(eco)
    clock_only = [name for name in changed
                  if base_points[("register", name)][0] == eco_points[("register", name)][0]]
    unexpected = sorted((set(new) - set(NEW_REGISTERS)) | (set(changed) - set(CHANGED_REGISTERS))
                        | set(removed))
    changed_macros = {name for (kind, name) in base_points.keys() & eco_points.keys()
                      if kind == "macro" and base_points[(kind, name)] != eco_points[(kind, name)]}
    missing = sorted((set(NEW_REGISTERS) - set(new)) | (set(CHANGED_REGISTERS) - set(changed))
                     | (set(CHANGED_MACRO_INPUTS) - changed_macros))

    with open(args.report, "w") as report:
        report.write("# Written by flow/eco1_extract.py: registers, outputs and macro inputs whose cones differ\n")
        for name in new:
            report.write(f"new       {name}\n")
        for name in removed:
            report.write(f"removed   {name}\n")
        for name in changed:
            what = "clock" if name in clock_only else "next"
            edited = "edited" if name in CHANGED_REGISTERS else "not edited"
            report.write(f"changed   {name} ({what}, {edited})\n")
        for entry in other:
            edited = "edited" if entry.split(" ", 1)[1] in CHANGED_MACRO_INPUTS else "not edited"
            report.write(f"changed   {entry} ({edited})\n")

    print(f"registers:                {len(base_registers)} in {args.base_name}, {len(eco_registers)} in {args.eco_name}")
    print(f"new registers:            {len(new)}")
    print(f"removed registers:        {len(removed)}")
    print(f"changed next-state cones: {len(changed) - len(clock_only)}")
    print(f"changed clock gate cones: {len(clock_only)} (next state equal)")
    print(f"changed outputs, macro inputs: {len(other)}")
    print(f"registers of the RTL change: {len(NEW_REGISTERS)} new, {len(CHANGED_REGISTERS)} changed, "
          f"{len(missing)} not found changed" + (f"; macro inputs: {len(CHANGED_MACRO_INPUTS)}"
                                                   if CHANGED_MACRO_INPUTS else ""))
    groups = defaultdict(int)
    for name in unexpected:
        groups[re.sub(r"\[\d+\]", "[*]", name)] += 1
    print(f"structural differences outside the RTL change, not edited: {len(unexpected)} registers")
    for group, count in sorted(groups.items(), key=lambda item: -item[1])[:12]:
        print(f"  {count:6d}  {group}")
    if len(groups) > 12:
        print(f"  ... {len(groups) - 12} more groups in {args.report}")
    if missing:
        sys.exit("registers of the RTL change that the comparison does not find changed: "
                 + ", ".join(missing))
    macro_pins = [tuple(name.rsplit("/", 1)) for name in CHANGED_MACRO_INPUTS]

    # Cells to add
    # The new and changed cones are copied from release 1.2 up to the first
    # net whose structure release 1.1 already has, which is reused.
    def unbuffered(netlist, net):
        while net in netlist.driver and BUFFER.match(netlist.cells[netlist.driver[net][0]][0]):
            net = netlist.cells[netlist.driver[net][0]][1]["A"]
        return net

    base_by_number = {}
    for net, value in sorted(base_numbers.items()):
        if net != unbuffered(base, net):
            continue
        if net in base.driver and base.kind(base.driver[net][0]) in ("logic", "flop", "macro"):
            base_by_number.setdefault(value, net)
        elif net in base.inputs and net not in base.driver:
            base_by_number.setdefault(value, net)
    add = set()
    reused = {}
    new_nets = set()
    edited = [eco_registers[name] for name in NEW_REGISTERS + CHANGED_REGISTERS]
    stack = [eco.cells[cell][1]["D"] for cell in edited]
    stack += [eco.cells[eco_registers[name]][1]["QN"] for name in NEW_REGISTERS]
    stack += [eco.cells[cell][1][pin] for cell, pin in macro_pins]
    while stack:
        net = unbuffered(eco, stack.pop())
        if net in reused or net in new_nets:
            continue
        value = eco_numbers.get(net)
        driver = eco.driver.get(net)
        if driver and eco.kind(driver[0]) == "flop" and register_key(driver[0]) in NEW_REGISTERS:
            new_nets.add(net)
            continue
        if value in base_by_number:
            reused[net] = base_by_number[value]
            continue
        if driver is None or eco.kind(driver[0]) != "logic":
            sys.exit(f"net {net} of a new cone has no counterpart in {args.base_name}")
        new_nets.add(net)
        add.add(driver[0])
        for pin, input_net in eco.cells[driver[0]][1].items():
            if (driver[0], pin) in eco.loads.get(input_net, ()):
                stack.append(input_net)

    # Cells to remove
    # Old cone cells that no endpoint kept by the ECO still reads, reused
    # nets counting as kept
    old_cones = set()
    for name in CHANGED_REGISTERS:
        old_cones |= cone(base, base.cells[base_registers[name]][1]["D"])
    for cell, pin in macro_pins:
        old_cones |= cone(base, base.cells[cell][1][pin])
    live = set()
    roots = list(reused.values())
    edited_base = {base_registers[name] for name in CHANGED_REGISTERS}
    for net, loads in base.loads.items():
        for cell, pin in loads:
            if base.kind(cell) != "logic" and not (cell in edited_base and pin == "D") \
                    and (cell, pin) not in macro_pins:
                roots.append(net)
                break
    roots += [port for port in base.outputs]
    stack = roots
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in base.driver:
            continue
        seen.add(net)
        cell = base.driver[net][0]
        if base.kind(cell) != "logic" or cell in live:
            continue
        live.add(cell)
        for pin, input_net in base.cells[cell][1].items():
            if (cell, pin) in base.loads.get(input_net, ()):
                stack.append(input_net)
    remove = sorted(old_cones - live)

    # Change list for eco1.tcl
    def net_entry(net):
        if net in new_nets:
            return ["new", net]
        base_net = reused[net]
        if base_net in base.driver:
            cell, pin = base.driver[base_net]
            return ["pin", cell, pin]
        return ["port", base_net]

    with open(args.out, "w") as out:
        out.write(f"# Written by flow/eco1_extract.py from the synthesized netlists of {args.base_name} and {args.eco_name}\n")
        for name in NEW_REGISTERS:
            out.write(f"register new {brace(name)} {brace(eco_registers[name])}\n")
        for name in CHANGED_REGISTERS:
            out.write(f"register changed {brace(name)} {brace(base_registers[name])}\n")
        for cell in remove:
            out.write(f"remove {brace(cell)} {brace(base.cells[cell][0])}\n")
        nets = set()
        for cell in sorted(add) + [eco_registers[name] for name in NEW_REGISTERS]:
            master, pins = eco.cells[cell]
            connections = []
            for pin, net in sorted(pins.items()):
                if eco.kind(cell) == "flop" and pin not in ("D", "QN"):
                    continue
                if (cell, pin) in eco.loads.get(net, ()):
                    net = unbuffered(eco, net)
                connections += [pin, net]
                nets.add(net)
            out.write(f"cell {brace(cell)} {brace(master)} {{{' '.join(brace(x) for x in connections)}}}\n")
        for name in CHANGED_REGISTERS:
            net = unbuffered(eco, eco.cells[eco_registers[name]][1]["D"])
            nets.add(net)
            out.write(f"d_input {brace(base_registers[name])} {brace(net)}\n")
        for cell, pin in macro_pins:
            net = unbuffered(eco, eco.cells[cell][1][pin])
            nets.add(net)
            out.write(f"input {brace(cell)} {brace(pin)} {brace(net)}\n")
        for net in sorted(nets):
            out.write(f"net {brace(net)} {' '.join(brace(x) for x in net_entry(net))}\n")

    print(f"cells to add:      {len(add)} logic cells and {len(NEW_REGISTERS)} flops")
    print(f"cells to remove:   {len(remove)} of {len(old_cones)} in the old cones")
    print(f"nets reused:       {len(reused)}")
    print(f"new nets:          {len(new_nets)}")
    print(f"change list:       {args.out}")


if __name__ == "__main__":
    main()
