#!/usr/bin/env python3
# ------------------------------------------------------------------
# unit_sdf.py    SDF with a clock-to-output delay on every flop
# ------------------------------------------------------------------
"""Usage: unit_sdf.py NETLIST OUT.sdf

For a netlist without a clock tree, whose skews no real delay survives.
Every flip-flop gets 1 ns from clock to output and every other cell zero,
so that an edge has reached all flops before any output moves. The logic
is then checked, not its timing."""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

FLOP = re.compile(r"sg13g2_s?dfr\w+$")


def sdf_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def main(argv):
    if len(argv) != 3:
        sys.exit("usage: unit_sdf.py NETLIST OUT.sdf")
    if not os.path.isfile(argv[1]):
        sys.exit("FAIL netlist %s not found" % argv[1])
    try:
        top = netlist.top_module(netlist.read(argv[1]), argv[1])
    except netlist.NetlistError as error:
        sys.exit("FAIL %s" % error)
    cells = []
    for instance in top.instances:
        if FLOP.match(instance.cell):
            outputs = [pin for pin in ("Q", "Q_N") if pin in instance.pins]
            paths = "".join("        (IOPATH (posedge CLK) %s (1.000::1.000) (1.000::1.000))\n" % pin
                            for pin in outputs)
            cells.append("  (CELL\n    (CELLTYPE \"%s\")\n    (INSTANCE %s)\n    (DELAY\n      (ABSOLUTE\n%s"
                         "      )\n    )\n  )\n" % (instance.cell, sdf_name(instance.name), paths))
    if not cells:
        sys.exit("FAIL no flip-flop found in %s" % argv[1])
    with open(argv[2], "w") as handle:
        handle.write("(DELAYFILE\n  (SDFVERSION \"3.0\")\n  (DESIGN \"%s\")\n  (DIVIDER .)\n"
                     "  (TIMESCALE 1ns)\n" % top.name)
        handle.writelines(cells)
        handle.write(")\n")
    print("unit delays on %d flip-flops written to %s" % (len(cells), argv[2]))


if __name__ == "__main__":
    main(sys.argv)
