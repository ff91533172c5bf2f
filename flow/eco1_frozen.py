#!/usr/bin/env python3
# ==============================================================================
# eco1_frozen.py
# Frozen-layout table of a functional ECO's sign-off
# ==============================================================================

import argparse
import re
import sys

HEADER = """\
# ==============================================================================
# ashcroft_mdu_eco{eco}_frozen.toml
# Frozen layout of ECO {eco} against {against}
# ==============================================================================

# Written by make update-eco{eco}-frozen from the cells that the ECO removes;
# do not edit.
#
# Added cells and new clock sinks are no change of the kept items, and an
# except name that matches no change fails the check, so only the removed
# cells are listed. The ECO resizes and moves no cell of {against}.
"""

REASON = ("Old cones of the alert and read data registers that ECO 1 changes, "
          "and their hold buffers, removed with them")

NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_.$\[\]\\]*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("removed", help="cells removed by the ECO, one 'name master' a line")
    parser.add_argument("--start", required=True, help="the routed database that the ECO edits")
    parser.add_argument("--out", required=True)
    parser.add_argument("--eco", default="1")
    parser.add_argument("--against", default="release 1.1")
    parser.add_argument("--reason", default=REASON)
    args = parser.parse_args()

    cells = []
    with open(args.removed) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or not NAME.match(fields[0]):
                sys.exit(f"{args.removed}:{number}: line not understood: {line.rstrip()}")
            cells.append(fields[0])
    if not cells:
        sys.exit(f"{args.removed}: no removed cell")
    if len(set(cells)) != len(cells):
        sys.exit(f"{args.removed}: a cell is listed twice")

    names = ",\n".join('  "' + name.replace("\\", "\\\\") + '"' for name in sorted(cells))
    with open(args.out, "w") as handle:
        handle.write(HEADER.format(eco=args.eco, against=args.against))
        handle.write(f"""
[frozen]
start  = "{args.start}"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "{args.reason}"
except = [
{names},
]
""")
    print(f"{args.out}: {len(cells)} removed cells listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
