#!/usr/bin/env python3
# ==============================================================================
# eco_route_markers.py
# Router markers of the ECO route probe, classified
# ==============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

TYPE_LINE = re.compile(r"^violation type: (\S.*)$")
SOURCES_LINE = re.compile(r"^\tsrcs:(.*)$")
COMMENT_LINE = re.compile(r"^\tcomment: (.*)$")
NUMBER = r"(-?\d+\.\d+)"
BOX_LINE = re.compile(rf"^\tbbox = \({NUMBER}, {NUMBER}\) - \({NUMBER}, {NUMBER}\) on Layer (\S+)$")
SOURCE = re.compile(r"^(net|inst|iterm|bterm):(\S+)$")
PASS_FILE = re.compile(r"-(\d+)\.rpt$")
PASS_START = re.compile(r"\[INFO DRT-0195\] Start (\d+)(?:st|nd|rd|th) .* iteration\.")
PASS_COUNT = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.")

NET_CLASSES = {"eco", "kept", "special", "open"}
BEFORE = {"routed", "unrouted", "new"}
CHANGES = {"added", "moved", "swapped", "resized", "removed"}
TILE = 5000
TOP_NETS = 20


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Marker reports
# ------------------------------------------------------------------------------

def read_sources(text, where):
    sources = []
    for token in text.split():
        if token == "obstruction:":
            sources.append(("obstruction", ""))
            continue
        match = SOURCE.match(token)
        if not match:
            raise InputError(f"{where}: source not understood: {token!r}")
        sources.append((match.group(1), match.group(2)))
    return sources


def read_markers(path):
    markers = []
    marker = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            match = TYPE_LINE.match(line)
            if match:
                if marker is not None:
                    raise InputError(f"{where}: new marker before the last one's bbox")
                marker = {"type": match.group(1), "sources": None}
                continue
            if marker is None:
                raise InputError(f"{where}: line outside a marker: {line!r}")
            match = SOURCES_LINE.match(line)
            if match and marker["sources"] is None:
                marker["sources"] = read_sources(match.group(1), where)
                continue
            match = COMMENT_LINE.match(line)
            if match and marker["sources"] is not None and "comment" not in marker:
                marker["comment"] = match.group(1)
                continue
            match = BOX_LINE.match(line)
            if match and marker["sources"] is not None:
                marker["box"] = tuple(float(value) for value in match.groups()[:4])
                marker["layer"] = match.group(5)
                markers.append(marker)
                marker = None
                continue
            raise InputError(f"{where}: line not understood: {line!r}")
    if marker is not None:
        raise InputError(f"{path}: last marker has no bbox")
    return markers


def pass_counts(log_path):
    counts = {}
    current = None
    with open(log_path) as log:
        for line in log:
            match = PASS_START.search(line)
            if match:
                current = int(match.group(1))
                continue
            match = PASS_COUNT.search(line)
            if match:
                if current is None or current in counts:
                    raise InputError(f"{log_path}: violation count outside a pass: {line.strip()!r}")
                counts[current] = int(match.group(1))
    return counts


# ------------------------------------------------------------------------------
# Probe lists
# ------------------------------------------------------------------------------

def read_rows(path, fields):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                continue
            row = line.split()
            if len(row) != fields:
                raise InputError(f"{path}:{number}: {fields} fields expected: {line.rstrip()!r}")
            rows.append(row)
    return rows


def integer_box(row, where):
    try:
        return tuple(int(value) for value in row)
    except ValueError:
        raise InputError(f"{where}: box not understood: {row}") from None


def read_lists(folder):
    lists = {"probe": {}}
    with open(folder / "probe.txt") as table:
        for line in table:
            if not line.startswith("#"):
                key, _, value = line.rstrip("\n").partition(" ")
                lists["probe"][key] = value
    if "dbu" not in lists["probe"]:
        raise InputError(f"{folder / 'probe.txt'}: no dbu line")
    lists["dbu"] = int(lists["probe"]["dbu"])

    lists["nets"] = {}
    for name, net_class, before, pins in read_rows(folder / "nets.txt", 4):
        if net_class not in NET_CLASSES or before not in BEFORE or not pins.isdigit():
            raise InputError(f"{folder / 'nets.txt'}: row not understood: {name} {net_class} {before} {pins}")
        lists["nets"][name] = (net_class, before)

    lists["fillers"] = [integer_box(row[2:], folder / "fillers_removed.txt")
                        for row in read_rows(folder / "fillers_removed.txt", 6)]
    lists["changed"] = {}
    for row in read_rows(folder / "cells_changed.txt", 8):
        if row[0] not in CHANGES:
            raise InputError(f"{folder / 'cells_changed.txt'}: change not understood: {row[0]}")
        lists["changed"][row[1]] = (row[0], row[2], row[3], integer_box(row[4:], folder / "cells_changed.txt"))

    for stage in ("before", "after"):
        path = folder / f"wires_{stage}.txt"
        if path.exists():
            lists[f"wires_{stage}"] = {row[0]: (row[1], row[2]) for row in read_rows(path, 4)}
    return lists


def rerouted_nets(lists):
    if "wires_after" not in lists:
        return None
    before, after = lists["wires_before"], lists["wires_after"]
    if set(before) != set(after):
        raise InputError("the nets before and after the route differ")
    return {name: ("geometry" if before[name][0] != after[name][0] else "encoding")
            for name in before if before[name] != after[name]}


# ------------------------------------------------------------------------------
# Footprints
# ------------------------------------------------------------------------------

class BoxIndex:
    def __init__(self, boxes):
        self.tiles = {}
        for box, label in boxes:
            for tile in self.tiles_of(box):
                self.tiles.setdefault(tile, []).append((box, label))

    @staticmethod
    def tiles_of(box):
        for x in range(box[0] // TILE, box[2] // TILE + 1):
            for y in range(box[1] // TILE, box[3] // TILE + 1):
                yield x, y

    def touching(self, box):
        found = set()
        for tile in self.tiles_of(box):
            for other, label in self.tiles.get(tile, ()):
                if other[0] <= box[2] and box[0] <= other[2] and other[1] <= box[3] and box[1] <= other[3]:
                    found.add(label)
        return found


# ------------------------------------------------------------------------------
# Classification
# ------------------------------------------------------------------------------

def classify(marker, lists, fillers, cells, rerouted):
    dbu = lists["dbu"]
    box = tuple(round(value * dbu) for value in marker["box"])
    names = []
    kinds = []
    for kind, name in marker["sources"]:
        if kind == "net":
            if name not in lists["nets"]:
                raise InputError(f"marker names net {name}, which the probe lists do not hold")
            names.append(name)
            kinds.append(lists["nets"][name][0])
        elif kind in ("inst", "iterm"):
            cell = name if kind == "inst" else name.rsplit("/", 1)[0]
            label = "cell" if kind == "inst" else "pin"
            kinds.append(f"changed {label}" if cell in lists["changed"] else label)
        else:
            kinds.append("port" if kind == "bterm" else kind)
    changed = cells.touching(box)
    return {
        "names": names,
        "objects": "+".join(sorted(kinds)) or "none",
        "filler": bool(fillers.touching(box)),
        "changed": sorted(lists["changed"][cell][0] for cell in changed),
        "eco": any(lists["nets"][name][0] == "eco" for name in names),
        "destroyed": any(lists["nets"][name] == ("eco", "routed") for name in names),
        "rerouted": None if rerouted is None else any(rerouted.get(name) == "geometry" for name in names),
    }


def table(rows, columns, title_width):
    widths = [max(6, len(column) + 1) for column in columns]
    lines = ["".ljust(title_width) + "".join(column.rjust(width) for column, width in zip(columns, widths))]
    for title, values in rows:
        lines.append(title.ljust(title_width) + "".join(str(value).rjust(width)
                                                        for value, width in zip(values, widths)))
    return lines


def pass_summary(label, path, markers, lists, fillers, cells, rerouted):
    lines = [f"{label}: {len(markers)} markers ({path.name})", ""]
    if not markers:
        return lines + ["No markers.", ""]
    results = [classify(marker, lists, fillers, cells, rerouted) for marker in markers]

    layers = sorted({marker["layer"] for marker in markers})
    types = sorted({marker["type"] for marker in markers})
    counts = Counter((marker["type"], marker["layer"]) for marker in markers)
    width = max(len(name) for name in types) + 2
    lines.append("Markers by type and layer:")
    lines += table([(name, [counts[(name, layer)] for layer in layers] +
                     [sum(counts[(name, layer)] for layer in layers)]) for name in types],
                   layers + ["total"], width)
    lines.append("")

    objects = Counter(result["objects"] for result in results)
    width = max(len(name) for name in objects) + 2
    lines.append("Markers by the objects they name:")
    lines += table([(name, [count]) for name, count in objects.most_common()], ["count"], width)
    lines.append("")

    changed = Counter(kind for result in results for kind in set(result["changed"]))
    flags = [
        ("touching a removed filler's footprint", sum(result["filler"] for result in results)),
        ("touching a changed cell's footprint", sum(bool(result["changed"]) for result in results)),
        *[(f"  of a {kind} cell", count) for kind, count in sorted(changed.items())],
        ("naming an ECO net", sum(result["eco"] for result in results)),
        ("naming a net whose wire the ECO removed", sum(result["destroyed"] for result in results)),
    ]
    if rerouted is not None:
        flags.append(("naming a net the probe's route rerouted", sum(result["rerouted"] for result in results)))
    width = max(len(name) for name, _ in flags) + 2
    lines.append("Markers:")
    lines += table([(name, [count]) for name, count in flags], ["count"], width)
    lines.append("")

    per_net = Counter(name for result in results for name in set(result["names"]))
    lines.append(f"Nets with most markers (first {TOP_NETS}):")
    lines.append(f"{'markers':>8}  {'class':<8} {'before':<9} {'rerouted':<9} net")
    for name, count in sorted(per_net.items(), key=lambda item: (-item[1], item[0]))[:TOP_NETS]:
        net_class, before = lists["nets"][name]
        change = "-" if rerouted is None else rerouted.get(name, "no")
        lines.append(f"{count:>8}  {net_class:<8} {before:<9} {change:<9} {name}")
    lines.append("")
    return lines


def lists_summary(lists, rerouted):
    classes = Counter(net_class for net_class, _ in lists["nets"].values())
    eco = sorted(name for name, (net_class, _) in lists["nets"].items() if net_class == "eco")
    changes = Counter(change for change, *_ in lists["changed"].values())
    lines = [
        "ECO route probe",
        "",
        f"Nets: {', '.join(f'{count} {name}' for name, count in sorted(classes.items()))}",
        "ECO nets (signal nets with two or more pins and no wires): "
        + ", ".join(f"{name} ({lists['nets'][name][1]} before the ECO)" for name in eco),
        f"Fillers removed since the routed database: {len(lists['fillers'])}",
        f"Cells changed since the routed database: "
        + (", ".join(f"{count} {name}" for name, count in sorted(changes.items())) or "none"),
        f"Probe route: {'run, last pass ' + str(int(lists['probe']['end_iter']) - 1) if lists['probe'].get('route') == '1' else 'not run'}",
        f"Router arguments of eco.tcl: {lists['probe'].get('eco_route_args', '-')}",
        f"Router arguments of the probe: {lists['probe'].get('probe_route_args', '-')}",
        "",
    ]
    if rerouted is not None:
        geometry = Counter(lists["nets"][name][0] for name, kind in rerouted.items() if kind == "geometry")
        encoding = Counter(lists["nets"][name][0] for name, kind in rerouted.items() if kind == "encoding")
        beyond = sorted(name for name, kind in rerouted.items()
                        if kind == "geometry" and lists["nets"][name][0] != "eco")
        lines += [
            "Wires changed by the probe's route, by net class:",
            *table([(name, [geometry[name], encoding[name]]) for name in sorted(NET_CLASSES)],
                   ["geometry", "encoding only"], 10),
            f"Nets rerouted beyond the ECO's own: {len(beyond)}"
            + (f" (first {TOP_NETS}: {', '.join(beyond[:TOP_NETS])})" if beyond else ""),
            "",
        ]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="*", type=Path, help="marker reports of the router")
    parser.add_argument("--lists", type=Path, required=True, help="folder of the probe's lists")
    parser.add_argument("--log", type=Path, help="probe log, whose count per pass each report must match")
    parser.add_argument("--reference-log", type=Path,
                        help="log of the ECO route that the probe repeats, whose counts per pass it must match")
    parser.add_argument("--lists-only", action="store_true", help="summarize the lists without reports")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        if not args.reports and not args.lists_only:
            raise InputError("no marker report given")
        lists = read_lists(args.lists)
        rerouted = rerouted_nets(lists)
        fillers = BoxIndex((box, index) for index, box in enumerate(lists["fillers"]))
        cells = BoxIndex((change[3], name) for name, change in lists["changed"].items())
        counts = pass_counts(args.log) if args.log else {}
        reference = pass_counts(args.reference_log) if args.reference_log else None
        lines = lists_summary(lists, rerouted)
        repeats = []

        passes = []
        for path in args.reports:
            match = PASS_FILE.search(path.name)
            passes.append((int(match.group(1)) if match else None, path))
        passes.sort(key=lambda item: (item[0] is None, item[0] or 0))
        for number, path in passes:
            markers = read_markers(path)
            label = f"Pass {number}" if number is not None else "After the last pass"
            if args.log:
                expected = counts.get(number if number is not None else max(counts, default=None))
                if expected != len(markers):
                    raise InputError(f"{path}: {len(markers)} markers, the log counts {expected}")
            if reference is not None and number is not None:
                repeats.append((number, len(markers), reference.get(number)))
            lines += pass_summary(label, path, markers, lists, fillers, cells, rerouted)
    except (InputError, OSError) as error:
        print(f"eco_route_markers: {error}", file=sys.stderr)
        return 1

    # The counts of the route repeated are set against the original's, which
    # also ran every later pass.
    differ = [number for number, probe, original in repeats if probe != original]
    if reference is not None:
        comparison = ["Markers per pass, probe against the route it repeats:",
                      *table([(f"pass {number}", [probe, "-" if original is None else original])
                              for number, probe, original in repeats], ["probe", "original"], 10),
                      "Passes that differ: " + (", ".join(map(str, differ)) or "none"), ""]
        lines[1:1] = [""] + comparison[:-1]
    args.out.write_text("\n".join(lines).rstrip() + "\n")
    if differ:
        print(f"eco_route_markers: passes {', '.join(map(str, differ))} differ from the route repeated",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
