#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_open_gates.py    Netlist with every root clock gate held open
# ------------------------------------------------------------------
"""Usage: make_open_gates.py NETLIST OUT

Ties the enable of each root clock gate high, so that idle power carries
the clocks of the whole core. The power check must fail on the copy."""

import re
import sys

GATES = ("u_act", "u_rec", "u_eng", "u_obs")


def main(argv):
    if len(argv) != 3:
        sys.exit("usage: make_open_gates.py NETLIST OUT")
    text = open(argv[1]).read()
    for gate in GATES:
        name = "\\u_clocking.u_gate_%s.u_icg " % gate[2:]
        start = text.find(name)
        if start < 0:
            sys.exit("FAIL clock gate %s not found as a flat instance" % name.strip())
        end = text.index(");", start)
        block = re.sub(r"\.GATE\([^)]*\)", ".GATE(1'b1)", text[start:end])
        text = text[:start] + block + text[end:]
    with open(argv[2], "w") as handle:
        handle.write(text)
    print("root clock gates held open in %s" % argv[2])


if __name__ == "__main__":
    main(sys.argv)
