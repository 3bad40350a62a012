#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_trace.py    Scan chains traced through a flat netlist
# ------------------------------------------------------------------
"""Usage: scan_trace.py NETLIST OUT_DIR"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import netlist  # noqa: E402

CHAINS = 8

# Single-input cells a chain may pass: input pin, output pin, inverting
PASS_CELLS = [
    (re.compile(r"sg13g2_buf_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_dlygate4sd\d_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True),
    (re.compile(r"sg13g2_dl[lh]r?q_\d+$"), "D", "Q", False),
]
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")

# Reset synchronizers and first stages of synchronizers never shift
FORBIDDEN = [re.compile(r"(^|[./])u_rst_"), re.compile(r"(^|[./])u_xrst_"), re.compile(r"(^|[./])u_stage1$")]


def fail(message):
    print("FAIL scan_shift: %s" % message)
    sys.exit(1)


def single_bit(expression, module, what):
    bits = netlist.expand_bits(expression, module)
    if len(bits) != 1:
        fail("%s is connected to %d bits" % (what, len(bits)))
    return bits[0]


def main(argv):
    if len(argv) != 3:
        sys.exit("usage: scan_trace.py NETLIST OUT_DIR")
    path, out_dir = argv[1], argv[2]
    if not os.path.isfile(path):
        fail("netlist %s not found" % path)
    try:
        modules = netlist.read(path)
    except netlist.NetlistError as error:
        fail("netlist not read: %s" % error)
    if netlist.DESIGN not in modules:
        fail("no module %s in %s" % (netlist.DESIGN, path))
    top = modules[netlist.DESIGN]
    for instance in top.instances:
        if instance.cell in modules:
            fail("hierarchical netlist (instance %s of %s); a flat netlist is needed" % (instance.name, instance.cell))

    # Loads that a chain may take, and where each pass cell or flop drives
    loads = {}
    drives = {}
    scan_flops = []
    for instance in top.instances:
        for pattern, input_pin, output_pin, inverting in PASS_CELLS:
            if pattern.match(instance.cell):
                if input_pin in instance.pins and output_pin in instance.pins:
                    net = single_bit(instance.pins[input_pin], top, instance.name)
                    loads.setdefault(net, []).append((instance.name, "pass"))
                    drives[instance.name] = (single_bit(instance.pins[output_pin], top, instance.name), inverting)
                break
        else:
            if SCAN_FLOP.match(instance.cell):
                scan_flops.append(instance.name)
                if "SCD" not in instance.pins or "Q" not in instance.pins:
                    fail("scan flop %s has no SCD or Q connection" % instance.name)
                net = single_bit(instance.pins["SCD"], top, instance.name)
                loads.setdefault(net, []).append((instance.name, "flop"))
                drives[instance.name] = (single_bit(instance.pins["Q"], top, instance.name), False)
    for lhs, rhs in top.assigns:
        left = netlist.expand_bits(lhs, top)
        right = netlist.expand_bits(rhs, top)
        if len(left) != len(right):
            fail("assignment of unequal widths: %s = %s" % (lhs, rhs))
        for target, source in zip(left, right):
            name = "assign %s" % target
            loads.setdefault(source, []).append((name, "pass"))
            drives[name] = (target, False)
    ports = {"scan_out[%d]" % index: index for index in range(CHAINS)}

    # Next scan element seen from one net, through pass cells
    def next_element(net, inverted, chain):
        found = []
        frontier = [(net, inverted, 0)]
        seen = set()
        while frontier:
            current, parity, depth = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if depth > 64:
                fail("chain %d runs through more than 64 pass cells at %s" % (chain, current))
            if current in ports:
                found.append(("port", ports[current], parity))
            for name, kind in loads.get(current, []):
                if kind == "flop":
                    found.append(("flop", name, parity))
                else:
                    output, inverting = drives[name]
                    frontier.append((output, parity ^ inverting, depth + 1))
        if len(found) != 1:
            where = ", ".join("%s %s" % (kind, name) for kind, name, _ in found) or "nothing"
            fail("chain %d forks or breaks at net %s (reaches %s)" % (chain, net, where))
        return found[0]

    chains = []
    in_chain = {}
    for index in range(CHAINS):
        net = "scan_in[%d]" % index
        if "scan_in" not in top.ports:
            fail("no scan_in port")
        flops = []
        parity = False
        while True:
            kind, name, parity = next_element(net, parity, index)
            if kind == "port":
                if name != index:
                    fail("chain from scan_in[%d] ends on scan_out[%d]" % (index, name))
                break
            if name in in_chain:
                fail("flop %s is in chain %d and chain %d" % (name, in_chain[name], index))
            in_chain[name] = index
            flops.append(name)
            net = drives[name][0]
        if not flops:
            fail("chain %d holds no flop" % index)
        chains.append((flops, parity))

    forbidden = [name for name in in_chain if any(pattern.search(name) for pattern in FORBIDDEN)]
    unstitched = [name for name in scan_flops if name not in in_chain]

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "chains.tsv"), "w") as handle:
        handle.write("chain\tposition\tinstance\n")
        for index, (flops, _) in enumerate(chains):
            for position, name in enumerate(flops):
                handle.write("%d\t%d\t%s\n" % (index, position, name))
    with open(os.path.join(out_dir, "chains.vh"), "w") as handle:
        handle.write("// Chains traced in %s\n" % path)
        for index, (flops, parity) in enumerate(chains):
            handle.write("`define CHAIN%d_LENGTH %d\n" % (index, len(flops)))
            handle.write("`define CHAIN%d_INVERTS 1'b%d\n" % (index, int(parity)))

    for index, (flops, parity) in enumerate(chains):
        print("chain %d: %5d flops%s, %s to %s" % (index, len(flops), ", inverting" if parity else "",
                                                  flops[0], flops[-1]))
    print("scan flops %d, in chains %d" % (len(scan_flops), len(in_chain)))
    if forbidden:
        fail("%d synchronizer flops in chains, such as %s" % (len(forbidden), ", ".join(sorted(forbidden)[:4])))
    if unstitched:
        fail("%d scan flops in no chain, such as %s" % (len(unstitched), ", ".join(sorted(unstitched)[:4])))
    print("TRACE chains %s" % " ".join(str(len(flops)) for flops, _ in chains))


if __name__ == "__main__":
    main(sys.argv)
