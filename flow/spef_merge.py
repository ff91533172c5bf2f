# ==============================================================================
# spef_merge.py
# SPEF of the stock estimate with the clock nets' sections of another
# ==============================================================================
"""Writes BASE with the D_NET sections of the nets named in NAMES taken from
CLOCK. Both files come from estimate_parasitics on one database, so they name
the same nets. Stops when a named net is missing from either file."""

import sys


def key(name):
    return name.replace("\\", "")


def sections(path):
    """Yields (net or None, lines) in file order; None for lines between sections."""
    block, net = [], None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                if block:
                    yield None, block
                block, net = [line], key(line.split()[1])
            elif net is not None:
                block.append(line)
                if line.startswith("*END"):
                    yield net, block
                    block, net = [], None
            else:
                block.append(line)
    if block:
        yield net, block


def main():
    base, clock, names_file, out = sys.argv[1:5]
    names = {key(line.strip()) for line in open(names_file) if line.strip()}
    taken = {net: block for net, block in sections(clock) if net in names}
    missing = names - set(taken)
    if missing:
        sys.exit(f"spef_merge: {len(missing)} clock nets not in {clock}, e.g. {sorted(missing)[0]}")
    replaced = 0
    with open(out, "w") as output:
        for net, block in sections(base):
            if net in taken:
                output.writelines(taken[net])
                replaced += 1
            else:
                output.writelines(block)
    if replaced != len(names):
        sys.exit(f"spef_merge: {replaced} of {len(names)} clock nets replaced in {base}")
    print(f"spef_merge: {replaced} clock nets from {clock}")


if __name__ == "__main__":
    main()
