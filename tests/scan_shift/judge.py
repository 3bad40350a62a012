#!/usr/bin/env python3
# ------------------------------------------------------------------
# judge.py    Verdict on the scan-shift simulation log
# ------------------------------------------------------------------
"""Usage: judge.py LOG LABEL NETLIST VIOLATIONS ON_CELLS

Timing-check violations are counted, not judged: the SRAM inputs follow
the shifted flops, and a violation that matters corrupts a chain."""

import re
import sys

CHAINS = 8
BLOCKS = ("zeros", "ones", "alternating", "flush")


def fail(label, message):
    print("FAIL scan_shift %s: %s" % (label, message))
    sys.exit(1)


def main(argv):
    if len(argv) != 6:
        sys.exit("usage: judge.py LOG LABEL NETLIST VIOLATIONS ON_CELLS")
    log, label, netlist, violations, on_cells = argv[1:]
    if not violations.isdigit() or not on_cells.isdigit():
        fail(label, "no count of timing-check violations in %s" % log)
    try:
        text = open(log).read()
    except OSError as error:
        fail(label, "no simulation log (%s)" % error)
    if not re.search(r"^RESULT done cycles \d+\s*$", text, flags=re.M):
        fail(label, "simulation did not finish (%s)" % log)

    pattern = re.compile(r"^RESULT chain (\d+) length (\d+) zeros (\d+)/(\d+) ones (\d+)/(\d+) "
                         r"alternating (\d+)/(\d+) flush (\d+)/(\d+) unknown (\d+) first_bad (-?\d+)\s*$", re.M)
    chains = {}
    for match in pattern.finditer(text):
        values = [int(value) for value in match.groups()]
        chains[values[0]] = values[1:]
    if sorted(chains) != list(range(CHAINS)):
        fail(label, "result lines for chains %s only" % sorted(chains))

    bad = []
    lengths = []
    for index in range(CHAINS):
        length, *counts, unknown, first_bad = chains[index]
        lengths.append(length)
        for block, (wrong, compared) in enumerate(zip(counts[0::2], counts[1::2])):
            if compared == 0:
                fail(label, "chain %d: no %s bit compared" % (index, BLOCKS[block]))
            if wrong:
                bad.append("chain %d %s %d of %d bits wrong (first at cycle %d)"
                           % (index, BLOCKS[block], wrong, compared, first_bad))
        if unknown:
            bad.append("chain %d: %d unknown bits" % (index, unknown))

    summary = "8 chains of %s flops (%d in all), netlist %s" % ("/".join(str(value) for value in lengths),
                                                               sum(lengths), netlist)
    if int(violations):
        summary += ", %s timing-check violations (%s on standard cells, the rest on SRAMs)" % (violations, on_cells)
    if bad:
        print("FAIL scan_shift %s: %d faults, %s" % (label, len(bad), summary))
        for line in bad[:16]:
            print("  " + line)
        sys.exit(1)
    print("PASS scan_shift %s: zeros, ones and alternating intact after exactly each chain's length, %s"
          % (label, summary))


if __name__ == "__main__":
    main(sys.argv)
