#!/usr/bin/env python3
# ------------------------------------------------------------------
# probes.py    Testbench probe paths of clock-root cells
# ------------------------------------------------------------------
"""Usage: probes.py NETLIST OUT.vh NAME=INSTANCE.PIN ..."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


def main(argv):
    if len(argv) < 4:
        sys.exit("usage: probes.py NETLIST OUT.vh NAME=INSTANCE.PIN ...")
    path, output = argv[1], argv[2]
    if not os.path.isfile(path):
        sys.exit("FAIL netlist %s not found" % path)
    modules = netlist.read(path)
    lines = ["// Probe paths in %s" % path]
    for request in argv[3:]:
        name, target = request.split("=", 1)
        instance_path, pin = target.rsplit(".", 1)
        names = netlist.find_instance(modules, "flamingo_dpd", instance_path)
        if names is None:
            sys.exit("FAIL instance %s not found in %s" % (instance_path, path))
        cell = None
        module = modules["flamingo_dpd"]
        for depth, instance_name in enumerate(names):
            instance = next(item for item in module.instances if item.name == instance_name)
            cell = instance.cell
            module = modules.get(cell)
        lines.append("`define %s %s.%s" % (name, netlist.hierarchical_reference("dut", names), pin))
        print("probe %-10s %s (%s) pin %s" % (name, ".".join(names), cell, pin))
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv)
