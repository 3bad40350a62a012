#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_bad_switch.py    Netlist with an unsynchronized clock switch
# ------------------------------------------------------------------
"""Usage: make_bad_switch.py NETLIST OUT

Copies a flat netlist and connects each side's AND gate to the raw select
term in front of its synchronizer, so that the select gates the clocks at
any phase. The rate-switch check must fail on the copy."""

import re
import sys


def rewire(text, gate, source):
    source_block = re.search(r"\\?%s\s*\((.*?)\);" % re.escape(source), text, flags=re.S)
    gate_block = re.search(r"\\?%s\s*\((.*?)\);" % re.escape(gate), text, flags=re.S)
    if not source_block or not gate_block:
        sys.exit("FAIL %s or %s not found as a flat instance" % (gate, source))
    select = re.search(r"\.D\((.*?)\)", source_block.group(1)).group(1)
    body = re.sub(r"\.B\(.*?\)", ".B(%s)" % select, gate_block.group(1))
    return text[:gate_block.start(1)] + body + text[gate_block.end(1):]


def main(argv):
    if len(argv) != 3:
        sys.exit("usage: make_bad_switch.py NETLIST OUT")
    text = open(argv[1]).read()
    for side in ("a", "b"):
        text = rewire(text, "u_clocking.u_core_switch.u_%s_and " % side,
                      "u_clocking.u_core_switch.u_%s_sync1 " % side)
    with open(argv[2], "w") as handle:
        handle.write(text)
    print("unsynchronized switch written to %s" % argv[2])


if __name__ == "__main__":
    main(sys.argv)
