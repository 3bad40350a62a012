#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_bad_synchronizer.py    Netlist with a synchronizer stage bypassed
# ------------------------------------------------------------------
"""Usage: make_bad_synchronizer.py NETLIST SYNCHRONIZER OUT

The second stage of the synchronizer instance SYNCHRONIZER (for example
u_regs.u_core.u_req_sync) takes the net on D of its first stage, so that
it samples the asynchronous signal itself. Its D is then no longer driven
by the stage before it, so it is no longer a listed synchronizer flop, and
the rate-switch check must fail on its timing checks."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import netlist  # noqa: E402


def fail(message):
    sys.exit("FAIL %s" % message)


def main(argv):
    if len(argv) != 4:
        sys.exit("usage: make_bad_synchronizer.py NETLIST SYNCHRONIZER OUT")
    path, synchronizer, output = argv[1:]
    try:
        modules = netlist.read(path)
        top = netlist.top_module(modules, path)
    except (OSError, netlist.NetlistError) as error:
        fail(str(error))
    instances = {instance.name: instance for instance in top.instances}
    first = instances.get(synchronizer + ".u_stage1")
    second = instances.get(synchronizer + ".u_stage2")
    if first is None or second is None:
        fail("%s.u_stage1 and .u_stage2 not both found in %s" % (synchronizer, path))
    source = first.pins.get("D")
    if not source:
        fail("%s has no D connection" % first.name)

    text = open(path).read()
    block = re.search(r"(\w+)\s+\\?%s\s*\((.*?)\);" % re.escape(second.name + " "), text, flags=re.S)
    if not block:
        fail("%s not found as a flat instance" % second.name)
    connection = source + " " if source.startswith("\\") else source
    body, count = re.subn(r"\.D\s*\((.*?)\)", lambda _: ".D(%s)" % connection, block.group(2))
    if count != 1:
        fail("%s has %d connections of pin D" % (second.name, count))
    with open(output, "w") as handle:
        handle.write(text[:block.start(2)] + body + text[block.end(2):])
    print("%s (%s) pin D now takes %s, the D of %s; written to %s"
          % (second.name, second.cell, source, first.name, output))


if __name__ == "__main__":
    main(sys.argv)
