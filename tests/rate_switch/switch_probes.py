#!/usr/bin/env python3
# ------------------------------------------------------------------
# switch_probes.py    Probe paths of either clock switch structure
# ------------------------------------------------------------------
"""Usage: switch_probes.py NETLIST OUT.vh NAME=INSTANCE.PIN[,INSTANCE.PIN] ...

The first of the comma-separated candidates found in the netlist is taken,
so one probe list serves the AND-OR switch and the NAND switch."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import netlist  # noqa: E402


def main(argv):
    if len(argv) < 4:
        sys.exit("usage: switch_probes.py NETLIST OUT.vh NAME=INSTANCE.PIN[,INSTANCE.PIN] ...")
    path, output = argv[1], argv[2]
    if not os.path.isfile(path):
        sys.exit("FAIL netlist %s not found" % path)
    modules = netlist.read(path)
    try:
        top = netlist.top_module(modules, path)
    except netlist.NetlistError as error:
        sys.exit("FAIL %s" % error)
    lines = ["// Probe paths in %s" % path]

    for request in argv[3:]:
        name, targets = request.split("=", 1)
        found = None
        for target in targets.split(","):
            instance_path, pin = target.rsplit(".", 1)
            names = netlist.find_instance(modules, top.name, instance_path)
            if names is not None:
                found = (names, pin)
                break
        if found is None:
            sys.exit("FAIL none of %s found in %s" % (targets.replace(",", ", "), path))
        names, pin = found

        module = top
        cell = None
        for instance_name in names:
            instance = next(item for item in module.instances if item.name == instance_name)
            cell = instance.cell
            module = modules.get(cell)
        if module is None and pin not in instance.pins:
            sys.exit("FAIL %s (%s) has no pin %s" % (".".join(names), cell, pin))
        lines.append("`define %s %s.%s" % (name, netlist.hierarchical_reference("dut", names), pin))
        print("probe %-10s %s (%s) pin %s" % (name, ".".join(names), cell, pin))

    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv)
