#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_bad_switch.py    Netlists with a broken clock switch
# ------------------------------------------------------------------
"""Usage: make_bad_switch.py NETLIST bypass|rising|reset OUT

bypass: on each side the gate that the second synchronizer flop enables
        (an AND or a NAND, as built) takes the raw select term in front of
        the first flop, so that the select gates the clocks at any phase.
rising: the inverter in front of the clk_a-side synchronizer clocks, and
        of any clock buffers after it, becomes a buffer with the same
        nets, so that side's enable changes on the rising edge of clk_a,
        while clk_a is high.
reset:  the enable flops u_a_sync2 and u_b_sync2 take the net on RESET_B
        of u_a_sync1, so that rst_core_n clears the enables at once and
        cuts short a pulse of the running clock.

The cells are found through the flops' nets, so a flat netlist of either
switch structure will do."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import netlist  # noqa: E402

SWITCH      = "u_clocking.u_core_switch."
OUTPUTS     = ("X", "Y", "Q", "Q_N")
FLOP        = re.compile(r"sg13g2_s?dfr\w+$")
BUFFER      = re.compile(r"sg13g2_(buf|dlygate)\w*$")
MAX_BUFFERS = 8


def fail(message):
    sys.exit("FAIL %s" % message)


def instance_block(text, name):
    block = re.search(r"(\w+)\s+\\?%s\s*\((.*?)\);" % re.escape(name + " "), text, flags=re.S)
    if not block:
        fail("%s not found as a flat instance" % name)
    return block


def switch_instance(instances, name):
    found = instances.get(SWITCH + name)
    if found is None:
        fail("%s%s not found" % (SWITCH, name))
    return found


def enabled_gate(instances, side):
    """The switch gate whose input is the second flop's output."""
    enable = switch_instance(instances, "u_%s_sync2" % side).pins.get("Q")
    gates = [(instance, pin) for instance in instances.values()
             if instance.name.startswith(SWITCH) and not FLOP.match(instance.cell)
             for pin, net in instance.pins.items() if pin not in OUTPUTS and net == enable]
    if len(gates) != 1:
        fail("%d switch gates take u_%s_sync2.Q (%s), not one" % (len(gates), side, enable))
    return gates[0]


def rewire(text, instances, side):
    gate, pin = enabled_gate(instances, side)
    select = switch_instance(instances, "u_%s_sync1" % side).pins.get("D")
    block = instance_block(text, gate.name)
    body, count = re.subn(r"\.%s\s*\((.*?)\)" % pin, ".%s(%s)" % (pin, select), block.group(2))
    if count != 1:
        fail("%s has %d connections of pin %s" % (gate.name, count, pin))
    print("%s (%s) pin %s now takes %s" % (gate.name, gate.cell, pin, select))
    return text[:block.start(2)] + body + text[block.end(2):]


def clock_inverter(instances):
    """The inverter in front of u_a_sync1.CLK, behind any clock buffers."""
    drivers = {}
    for instance in instances.values():
        for pin in OUTPUTS:
            if pin in instance.pins:
                drivers.setdefault(instance.pins[pin], []).append(instance)
    net = switch_instance(instances, "u_a_sync1").pins.get("CLK")
    for _ in range(MAX_BUFFERS + 1):
        found = drivers.get(net, [])
        if len(found) != 1:
            fail("net %s has %d drivers" % (net, len(found)))
        driver = found[0]
        if driver.cell.startswith("sg13g2_inv_") and driver.name.startswith(SWITCH):
            return driver
        if not BUFFER.match(driver.cell):
            fail("u_a_sync1.CLK is reached from %s (%s), not from the switch's inverter"
                 % (driver.name, driver.cell))
        net = driver.pins.get("A")
    fail("more than %d buffers between the switch's inverter and u_a_sync1.CLK" % MAX_BUFFERS)


def invert_to_buffer(text, instances):
    inverter = clock_inverter(instances)
    block = instance_block(text, inverter.name)
    body, count = re.subn(r"\.Y\(", ".X(", block.group(2))
    if count != 1:
        fail("%s has %d output pins" % (inverter.name, count))
    print("%s (%s) is now sg13g2_buf_1" % (inverter.name, inverter.cell))
    return text[:block.start(1)] + "sg13g2_buf_1" + text[block.end(1):block.start(2)] + body + \
        text[block.end(2):]


def reset_enables(text, instances):
    reset = switch_instance(instances, "u_a_sync1").pins.get("RESET_B")
    if not reset:
        fail("%su_a_sync1 has no RESET_B connection" % SWITCH)
    connection = reset + " " if reset.startswith("\\") else reset
    for side in ("a", "b"):
        flop = switch_instance(instances, "u_%s_sync2" % side)
        if flop.pins.get("RESET_B") == reset:
            fail("%s already takes %s on RESET_B" % (flop.name, reset))
        block = instance_block(text, flop.name)
        body, count = re.subn(r"\.RESET_B\s*\((.*?)\)", lambda _: ".RESET_B(%s)" % connection, block.group(2))
        if count != 1:
            fail("%s (%s) has %d connections of pin RESET_B" % (flop.name, flop.cell, count))
        print("%s (%s) pin RESET_B now takes %s" % (flop.name, flop.cell, reset))
        text = text[:block.start(2)] + body + text[block.end(2):]
    return text


def main(argv):
    if len(argv) != 4 or argv[2] not in ("bypass", "rising", "reset"):
        sys.exit("usage: make_bad_switch.py NETLIST bypass|rising|reset OUT")
    if not os.path.isfile(argv[1]):
        fail("netlist %s not found" % argv[1])
    modules = netlist.read(argv[1])
    if netlist.DESIGN not in modules or len(modules) != 1:
        fail("%s is not a flat netlist of %s" % (argv[1], netlist.DESIGN))
    instances = {instance.name: instance for instance in modules[netlist.DESIGN].instances}
    text = open(argv[1]).read()

    if argv[2] == "bypass":
        for side in ("a", "b"):
            text = rewire(text, instances, side)
        what = "unsynchronized switch"
    elif argv[2] == "rising":
        text = invert_to_buffer(text, instances)
        what = "switch with rising-edge clk_a synchronizer"
    else:
        text = reset_enables(text, instances)
        what = "switch with enables cleared by the reset pin"

    with open(argv[3], "w") as handle:
        handle.write(text)
    print("%s written to %s" % (what, argv[3]))


if __name__ == "__main__":
    main(sys.argv)
