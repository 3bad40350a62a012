#!/usr/bin/env python3
# ------------------------------------------------------------------
# saif_pins.py    SAIF net activity copied onto cell pins
# ------------------------------------------------------------------
"""Usage: saif_pins.py NETLIST NET.saif SCOPE PIN.saif

The simulator writes one activity per net of the top module, and OpenSTA
takes activity only on cell pins, so each net's durations are copied to
every pin on it. Instance names stay unescaped because OpenSTA looks them
up as written."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import netlist  # noqa: E402

ENTRY = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\)(?: \(TZ \d+\))? \(TC \d+\)(?: \(IG \d+\))?)\)\s*$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_nets(path, scope):
    header = []
    nets = {}
    depth_names = []
    in_scope = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                depth_names.append(stripped.split()[1])
                in_scope = "/".join(depth_names) == scope
                continue
            if not depth_names:
                if stripped.startswith("(DURATION") or stripped.startswith("(TIMESCALE") or \
                        stripped.startswith("(DIVIDER") or stripped.startswith("(SAIFVERSION") or \
                        stripped.startswith("(DIRECTION"):
                    header.append(stripped)
                continue
            if in_scope:
                match = ENTRY.match(stripped)
                if match:
                    nets[unescape(match.group(1))] = match.group(2)
    if not nets:
        sys.exit("FAIL no net activity under scope %s in %s" % (scope, path))
    return header, nets


def main(argv):
    if len(argv) != 5:
        sys.exit("usage: saif_pins.py NETLIST NET.saif SCOPE PIN.saif")
    path, saif, scope, output = argv[1:]
    for name in (path, saif):
        if not os.path.isfile(name):
            sys.exit("FAIL %s not found" % name)
    header, nets = read_nets(saif, scope)
    try:
        top = netlist.top_module(netlist.read(path), path)
    except netlist.NetlistError as error:
        sys.exit("FAIL %s" % error)

    # Nets joined by assignments share one activity
    alias = {}
    for lhs, rhs in top.assigns:
        for target, source in zip(netlist.expand_bits(lhs, top), netlist.expand_bits(rhs, top)):
            alias[target] = source

    def activity(bit):
        seen = 0
        while bit not in nets and bit in alias and seen < 16:
            bit = alias[bit]
            seen += 1
        return nets.get(bit)

    duration = next((line.split()[1].rstrip(")") for line in header if line.startswith("(DURATION")), None)
    if duration is None:
        sys.exit("FAIL no DURATION in %s" % saif)
    constants = {"1'b0": "(T0 %s) (T1 0) (TX 0) (TC 0)" % duration,
                 "1'b1": "(T0 0) (T1 %s) (TX 0) (TC 0)" % duration}

    missing = []
    pins = 0
    blocks = []
    for instance in top.instances:
        entries = []
        for pin, expression in instance.pins.items():
            bits = netlist.expand_bits(expression, top)
            for index, bit in enumerate(bits):
                pin_name = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index)
                value = constants.get(bit) or activity(bit)
                if value is None:
                    missing.append("%s/%s (%s)" % (instance.name, pin_name, bit))
                    continue
                entries.append("(%s %s)" % (escape(pin_name), value))
                pins += 1
        if entries:
            blocks.append("(INSTANCE %s\n(NET\n%s\n)\n)" % (instance.name, "\n".join(entries)))
    if missing:
        sys.exit("FAIL %d connected pins without activity, such as %s" % (len(missing), ", ".join(missing[:3])))

    ports = []
    for name in top.ports:
        for bit in netlist.expand_bits(name, top):
            value = activity(bit)
            if value is not None:
                ports.append("(%s %s)" % (escape(bit), value))

    scope_names = scope.split("/")
    with open(output, "w") as handle:
        handle.write("(SAIFILE\n%s\n" % "\n".join(header))
        for name in scope_names:
            handle.write("(INSTANCE %s\n" % name)
        handle.write("(NET\n%s\n)\n" % "\n".join(ports))
        handle.write("\n".join(blocks) + "\n")
        handle.write(")\n" * len(scope_names))
        handle.write(")\n")
    print("SAIF %d cell pins and %d ports from %d nets" % (pins, len(ports), len(nets)))


if __name__ == "__main__":
    main(sys.argv)
