#!/usr/bin/env python3
# ==============================================================================
# check_sensor_views.py
# The thermal sensor's LEF and Liberty views against its sheet
# ==============================================================================
"""Checks the sensor views that the project wrote against the sheet.

Usage: check_sensor_views.py LEF LIB [LIB ...]

Sheet: a 24 x 24 um black box blocking M1 to M5; start and mode[3:0] need
300 ps setup and 100 ps hold to the rising clock; result[11:0] and done are
valid 3 ns after the rising clock edge; supply from the core rails. The
specification reads "valid 3 ns after the edge" as a clock-to-output delay
of 3,000 ps that is both the minimum and the maximum, and gives the views no
power, since the sensor's 1.05 mW is stated to sign-off separately.

Each finding prints as FAIL with its reason; the script exits 1 if any
check fails or a file cannot be read, and prints VIEWS PASSED otherwise.
"""

import re
import sys

SIGNAL_PINS = {
    "clk": "INPUT",
    "start": "INPUT",
    "done": "OUTPUT",
    **{f"mode[{bit}]": "INPUT" for bit in range(4)},
    **{f"result[{bit}]": "OUTPUT" for bit in range(12)},
}
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
SIZE_UM = 24.0
SETUP_PS = 300.0
HOLD_PS = 100.0
CLOCK_TO_OUTPUT_PS = 3000.0
CORNER_VOLTAGE = {"ss": 0.63, "tt": 0.70, "ff": 0.77}

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def check_lef(path):
    text = open(path).read()
    text = re.sub(r"#[^\n]*", "", text)
    macro = re.search(r"MACRO\s+thermal_sensor\b(.*?)END\s+thermal_sensor\b", text, re.S)
    if not macro:
        fail(f"{path}: no MACRO thermal_sensor")
        return
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size or abs(float(size.group(1)) - SIZE_UM) > 1e-6 or abs(float(size.group(2)) - SIZE_UM) > 1e-6:
        fail(f"{path}: size is not {SIZE_UM} x {SIZE_UM} um")
    if not re.search(r"CLASS\s+BLOCK\s*;", body):
        fail(f"{path}: not CLASS BLOCK")

    pins = {}
    for match in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1(?=\s)", body, re.S):
        name, pin_body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        layers = re.findall(r"LAYER\s+(\w+)", pin_body)
        rects = [tuple(float(v) for v in r) for r in
                 re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None,
                      layers, rects)

    for name, want in SIGNAL_PINS.items():
        if name not in pins:
            fail(f"{path}: pin {name} missing")
            continue
        direction, use, layers, rects = pins[name]
        use_wanted = "CLOCK" if name == "clk" else "SIGNAL"
        if direction != want or use != use_wanted:
            fail(f"{path}: pin {name} is {direction} {use}, not {want} {use_wanted}")
        if layers != ["M4"] or not rects:
            fail(f"{path}: pin {name} on {layers}, not on M4 alone")
        elif any(rect[0] != 0.0 for rect in rects):
            fail(f"{path}: pin {name} is not on the west edge facing the interface logic")
    extra = set(pins) - set(SIGNAL_PINS) - {"VDD", "VSS"}
    if extra:
        fail(f"{path}: pins not on the sheet: {sorted(extra)}")

    for name, use_wanted in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins:
            fail(f"{path}: supply pin {name} missing")
            continue
        _, use, layers, rects = pins[name]
        if use != use_wanted or set(layers) != {"M5"} or not rects:
            fail(f"{path}: supply pin {name} is {use} on {layers}, not {use_wanted} on M5")
        for rect in rects:
            if rect[3] - rect[1] < SIZE_UM - 0.2 or rect[2] - rect[0] > 1.0:
                fail(f"{path}: supply pin {name} has a shape that is not a full-height M5 stripe")
                break

    obstruction = re.search(r"\bOBS\b(.*?)\bEND\b", body, re.S)
    if not obstruction:
        fail(f"{path}: no obstruction")
        return
    covered = {}
    for layer, shapes in re.findall(r"LAYER\s+(\w+)\s*;((?:\s*RECT[^;]*;)*)", obstruction.group(1)):
        for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", shapes):
            x0, y0, x1, y1 = (float(v) for v in rect)
            if x0 <= 0 and y0 <= 0 and x1 >= SIZE_UM and y1 >= SIZE_UM:
                covered[layer] = True
    for layer in BLOCKED_LAYERS:
        if not covered.get(layer):
            fail(f"{path}: {layer} is not blocked over the whole outline")
    for layer in covered:
        if layer not in BLOCKED_LAYERS:
            fail(f"{path}: {layer} is blocked, but the sheet blocks M1 to M5 only")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def parse_liberty(text):
    """Nested groups as (kind, args, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        kind = tokens[position]
        position += 2  # name and "("
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(tokens[position].strip('"'))
            position += 1
        position += 1
        attributes, children = {}, []
        if tokens[position] != "{":
            if tokens[position] == ";":
                position += 1
            return (kind, args, {"_values": args}, [])
        position += 1
        while tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                value = tokens[position + 2].strip('"')
                position += 3
                if tokens[position] == ";":
                    position += 1
                attributes[name] = value
            elif tokens[position + 1] == "(":
                child = group()
                if child[3] or child[2].get("_values") is None:
                    children.append(child)
                else:
                    attributes.setdefault(name, []).append(child[1])
                    children.append(child)
            else:
                raise ValueError(f"unexpected token {name!r}")
        position += 1
        return (kind, args, attributes, children)

    return group()


def numbers(values):
    result = []
    for value in values:
        result.extend(float(part) for part in value.replace('"', "").split(","))
    return result


def check_lib(path):
    corner = re.search(r"_(ss|tt|ff)\.lib$", path)
    try:
        library = parse_liberty(open(path).read())
    except (OSError, ValueError, IndexError) as error:
        fail(f"{path}: cannot be read: {error}")
        return
    kind, args, attributes, children = library
    if attributes.get("time_unit") != "1ps":
        fail(f"{path}: time unit is {attributes.get('time_unit')}, not 1ps")
    if corner:
        voltage = [child for child in children if child[0] == "voltage_map" and child[1][0] == "VDD"]
        if not voltage or abs(float(voltage[0][1][1]) - CORNER_VOLTAGE[corner.group(1)]) > 1e-6:
            fail(f"{path}: VDD is not {CORNER_VOLTAGE[corner.group(1)]} V for its corner")
    cells = [child for child in children if child[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != ["thermal_sensor"]:
        fail(f"{path}: one cell thermal_sensor expected, found {[cell[1] for cell in cells]}")
        return
    cell = cells[0]
    for child in cell[3]:
        if child[0] in ("leakage_power", "internal_power"):
            fail(f"{path}: the cell carries {child[0]}, but its power is stated separately")
    if "cell_leakage_power" in cell[2]:
        fail(f"{path}: the cell carries cell_leakage_power")

    found = {}
    for child in cell[3]:
        if child[0] in ("pin", "bus"):
            found[child[1][0]] = child
    for name in ("clk", "start", "mode", "result", "done"):
        if name not in found:
            fail(f"{path}: pin or bus {name} missing")
    if "clk" in found and found["clk"][2].get("clock") != "true":
        fail(f"{path}: clk is not a clock pin")

    def timings(pin):
        return [child for child in pin[3] if child[0] == "timing"]

    def table_values(timing, table):
        values = []
        for child in timing[3]:
            if child[0] == table:
                values.extend(numbers(child[2].get("values", [[]])[0]))
        return values

    for name in ("start", "mode"):
        if name not in found:
            continue
        pin = found[name]
        if pin[2].get("direction") != "input":
            fail(f"{path}: {name} is not an input")
        kinds = {}
        for timing in timings(pin):
            if timing[2].get("related_pin") == "clk":
                kinds[timing[2].get("timing_type")] = timing
        for timing_type, want in (("setup_rising", SETUP_PS), ("hold_rising", HOLD_PS)):
            if timing_type not in kinds:
                fail(f"{path}: {name} has no {timing_type} check to clk")
                continue
            values = (table_values(kinds[timing_type], "rise_constraint")
                      + table_values(kinds[timing_type], "fall_constraint"))
            if not values or any(abs(value - want) > 1e-6 for value in values):
                fail(f"{path}: {name} {timing_type} is {sorted(set(values))}, not {want} ps")

    for name in ("result", "done"):
        if name not in found:
            continue
        pin = found[name]
        if pin[2].get("direction") != "output":
            fail(f"{path}: {name} is not an output")
        arcs = [timing for timing in timings(pin)
                if timing[2].get("related_pin") == "clk" and timing[2].get("timing_type") == "rising_edge"]
        if len(arcs) != 1:
            fail(f"{path}: {name} has {len(arcs)} rising-edge arcs from clk, not one")
            continue
        values = table_values(arcs[0], "cell_rise") + table_values(arcs[0], "cell_fall")
        if not values or any(abs(value - CLOCK_TO_OUTPUT_PS) > 1e-6 for value in values):
            fail(f"{path}: {name} clock-to-output is {sorted(set(values))}, not {CLOCK_TO_OUTPUT_PS} ps "
                 "at every slew and load")


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    try:
        check_lef(sys.argv[1])
    except OSError as error:
        fail(f"{sys.argv[1]}: cannot be read: {error}")
    for path in sys.argv[2:]:
        check_lib(path)
    print(f"VIEWS FAILED: {len(failures)}" if failures else "VIEWS PASSED")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
