#!/usr/bin/env python3
# ==============================================================================
# lib_order.py
# Fixed order of the timing groups in a Liberty model
# ==============================================================================

import argparse
import re
import sys

# write_timing_model gives a pin's timing groups in the order of the clocks
# in a hash table, which two sessions on one database need not share (rst_n
# against clk and sensor_clk came out either way round). Each group's timing
# children are put in the order of their key attributes, in the places that
# the writer gave them, so that equal databases give equal files.
KEYS = ("related_pin", "related_output_pin", "timing_type", "timing_sense", "when")

ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')


class Group:
    def __init__(self, header, number):
        self.header = header
        self.number = number
        self.children = []
        self.closing = None

    def is_timing(self):
        return self.header.strip().startswith("timing(")

    def key(self):
        values = {}
        for child in self.children:
            if isinstance(child, str):
                match = ATTRIBUTE.match(child)
                if match and match.group(1) in KEYS:
                    values[match.group(1)] = match.group(2)
        return tuple(values.get(name, "") for name in KEYS) + ("\n".join(self.lines()),)

    def lines(self):
        out = [self.header]
        for child in self.children:
            out.extend(child.lines() if isinstance(child, Group) else [child])
        out.append(self.closing)
        return out


# ------------------------------------------------------------------------------
# Reader
# ------------------------------------------------------------------------------

def braces(line):
    text = re.sub(r'"[^"]*"', "", line)
    return text.count("{"), text.count("}")


def parse(path):
    root = Group("", 0)
    stack = [root]
    with open(path) as handle:
        for number, line in enumerate(handle.read().split("\n"), 1):
            opening, closing = braces(line)
            if opening == 1 and closing == 0 and line.rstrip().endswith("{"):
                group = Group(line, number)
                stack[-1].children.append(group)
                stack.append(group)
            elif opening == 0 and closing == 1 and line.strip() == "}":
                if len(stack) == 1:
                    sys.exit(f"{path}:{number}: closing brace outside any group")
                stack.pop().closing = line
            elif opening == 0 and closing == 0:
                stack[-1].children.append(line)
            else:
                sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
    if len(stack) != 1:
        sys.exit(f"{path}: group opened at line {stack[-1].number} is not closed")
    return root


# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

def order(group, path, moved):
    places = [index for index, child in enumerate(group.children)
              if isinstance(child, Group) and child.is_timing()]
    timings = [group.children[index] for index in places]
    ordered = sorted(timings, key=Group.key)
    if ordered != timings:
        moved.append(f"{path}:{group.number}: {group.header.strip()}")
    for index, child in zip(places, ordered):
        group.children[index] = child
    for child in group.children:
        if isinstance(child, Group):
            order(child, path, moved)


def body(root):
    return [line for child in root.children
            for line in (child.lines() if isinstance(child, Group) else [child])]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="only report groups out of order, and fail if there are any")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    failed = False
    for path in args.libs:
        root = parse(path)
        text = body(root)
        timings = sum(line.strip().startswith("timing(") for line in text)
        if timings == 0:
            sys.exit(f"{path}: no timing groups")
        moved = []
        order(root, path, moved)
        if args.check:
            for line in moved:
                print(f"out of order: {line}")
            failed |= bool(moved)
            print(f"{path}: {timings} timing groups, {len(moved)} groups out of order")
        else:
            with open(path, "w") as handle:
                handle.write("\n".join(body(root)))
            print(f"{path}: {timings} timing groups, {len(moved)} groups put in order")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
