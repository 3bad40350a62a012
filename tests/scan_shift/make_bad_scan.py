#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_bad_scan.py    Scan netlists with one planted fault
# ------------------------------------------------------------------
"""Usage: make_bad_scan.py NETLIST CHAINS_TSV sce|sync OUT

sce:  the middle flop of chain 2 gets its scan enable tied low, so it
      captures its functional input while the chain shifts.
sync: the middle flop of chain 7 is renamed as the first stage of a reset
      synchronizer, which no chain may hold."""

import re
import sys


def main(argv):
    if len(argv) != 5 or argv[3] not in ("sce", "sync"):
        sys.exit("usage: make_bad_scan.py NETLIST CHAINS_TSV sce|sync OUT")
    text = open(argv[1]).read()
    rows = [line.rstrip("\n").split("\t") for line in open(argv[2])][1:]
    chain = "2" if argv[3] == "sce" else "7"
    members = [row[2] for row in rows if row[0] == chain]
    if not members:
        sys.exit("FAIL chain %s not in %s" % (chain, argv[2]))
    victim = members[len(members) // 2]
    escaped = "\\" + victim + " "
    start = text.find(escaped + " (")
    if start < 0:
        start = text.find(escaped + "(")
    if start < 0:
        sys.exit("FAIL instance %s not found" % victim)
    end = text.index(");", start)
    block = text[start:end]
    if argv[3] == "sce":
        changed = re.sub(r"\.SCE\([^)]*\)", ".SCE(1'b0)", block)
    else:
        changed = block.replace(escaped, "\\u_clocking.u_rst_core.u_stage1_planted ", 1)
    if changed == block:
        sys.exit("FAIL no change made to %s" % victim)
    with open(argv[4], "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print("%s fault planted on %s (chain %s) in %s" % (argv[3], victim, chain, argv[4]))


if __name__ == "__main__":
    main(sys.argv)
