#!/usr/bin/env python3
# ==============================================================================
# clock_slew_window.py
# Window of aclk's arrival against clk's from the clock port transition study
# ==============================================================================
"""Usage: clock_slew_window.py SLACKS ALLOWANCE OUT

SLACKS is the table of make eco2-clock-slew: for each mode, corner and
pair of port transitions (clk, aclk), the worst slacks of the clock pairs,
with both clocks arriving at their ports at time 0. The constraints
already allow ALLOWANCE ps of arrival difference between the two clocks in
their uncertainty, so a slack S of a check that aclk arriving late makes
worse (hold clk to aclk, setup aclk to clk) lets aclk arrive up to
ALLOWANCE + S ps after clk, and one of a check that aclk arriving early
makes worse (hold aclk to clk, setup clk to aclk) lets it arrive up to
ALLOWANCE + S ps before clk. OUT gets, for each pair, the two limits over
every mode and corner and the check that sets each. A line that does not
parse, a missing figure or a pair without all six mode and corner rows
stops it.
"""

import sys

LATE = {"setup_a>c": "setup aclk>clk", "hold_c>a": "hold clk>aclk"}
EARLY = {"setup_c>a": "setup clk>aclk", "hold_a>c": "hold aclk>clk"}
COLUMNS = ["mode", "corner", "clk", "aclk", "setup", "hold",
           "setup_a>c", "setup_c>a", "hold_c>a", "hold_a>c"]


def main(slacks_path, allowance, out_path):
    allowance = float(allowance)
    pairs = {}
    with open(slacks_path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "mode":
                if words != COLUMNS:
                    sys.exit(f"line {number}: header not understood: {line.rstrip()}")
                continue
            if len(words) != len(COLUMNS):
                sys.exit(f"line {number}: row not understood: {line.rstrip()}")
            row = dict(zip(COLUMNS, words))
            try:
                key = (int(row["clk"]), int(row["aclk"]))
                figures = {name: float(row[name]) for name in list(LATE) + list(EARLY)}
            except ValueError:
                sys.exit(f"line {number}: figure missing or not a number: {line.rstrip()}")
            pairs.setdefault(key, []).append((row["mode"], row["corner"], figures))
    if not pairs:
        sys.exit(f"{slacks_path}: no rows")

    with open(out_path, "w") as out:
        out.write(f"{'clk':>5} {'aclk':>5} {'late':>8}  {'set by':28s} {'early':>8}  set by\n")
        for key in sorted(pairs):
            rows = pairs[key]
            if len(rows) != 6 or len({(mode, corner) for mode, corner, _ in rows}) != 6:
                sys.exit(f"pair {key}: {len(rows)} mode and corner rows, not 6")
            limits = []
            for group in (LATE, EARLY):
                value, mode, corner, name = min(
                    (figures[name], mode, corner, name)
                    for mode, corner, figures in rows for name in group)
                limits.append((allowance + value, f"{group[name]} {mode} {corner}"))
            (late, late_by), (early, early_by) = limits
            out.write(f"{key[0]:5d} {key[1]:5d} {late:+8.2f}  {late_by:28s} {early:+8.2f}  {early_by}\n")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
