#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_bad_switch.py    Netlists with a broken clock switch
# ------------------------------------------------------------------
"""Usage: make_bad_switch.py NETLIST bypass|rising OUT

bypass: each side's AND gate takes the raw select term in front of its
        synchronizer, so that the select gates the clocks at any phase.
rising: the inverter in front of the clk_a-side synchronizer clocks
        becomes a buffer with the same nets, so that side's enable
        changes on the rising edge of clk_a, while clk_a is high."""

import re
import sys

SWITCH = "u_clocking.u_core_switch."


def instance_block(text, name):
    block = re.search(r"(\w+)\s+\\?%s\s*\((.*?)\);" % re.escape(name), text, flags=re.S)
    if not block:
        sys.exit("FAIL %s not found as a flat instance" % name)
    return block


def rewire(text, gate, source):
    source_block = instance_block(text, source)
    gate_block = instance_block(text, gate)
    select = re.search(r"\.D\((.*?)\)", source_block.group(2)).group(1)
    body = re.sub(r"\.B\(.*?\)", ".B(%s)" % select, gate_block.group(2))
    return text[:gate_block.start(2)] + body + text[gate_block.end(2):]


def invert_to_buffer(text, name):
    block = instance_block(text, name)
    if not block.group(1).startswith("sg13g2_inv_"):
        sys.exit("FAIL %s is a %s, not an inverter" % (name, block.group(1)))
    body, count = re.subn(r"\.Y\(", ".X(", block.group(2))
    if count != 1:
        sys.exit("FAIL %s has %d output pins" % (name, count))
    return text[:block.start(1)] + "sg13g2_buf_1" + text[block.end(1):block.start(2)] + body + \
        text[block.end(2):]


def main(argv):
    if len(argv) != 4 or argv[2] not in ("bypass", "rising"):
        sys.exit("usage: make_bad_switch.py NETLIST bypass|rising OUT")
    text = open(argv[1]).read()
    if argv[2] == "bypass":
        for side in ("a", "b"):
            text = rewire(text, SWITCH + "u_%s_and " % side, SWITCH + "u_%s_sync1 " % side)
        what = "unsynchronized switch"
    else:
        text = invert_to_buffer(text, SWITCH + "u_a_inv ")
        what = "switch with rising-edge clk_a synchronizer"
    with open(argv[3], "w") as handle:
        handle.write(text)
    print("%s written to %s" % (what, argv[3]))


if __name__ == "__main__":
    main(sys.argv)
