#!/usr/bin/env python3
# ------------------------------------------------------------------
# judge.py    Verdict on the scan-shift simulation log
# ------------------------------------------------------------------
"""Usage: judge.py LOG LABEL NETLIST TIMING_SUMMARY

A run passes when every chain returns its zeros, ones and alternating
bits after exactly its length, with no unknown bit, and when no timing
check fired anywhere in the netlist, on standard cells or SRAMs."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import timing_checks  # noqa: E402

CHAINS = 8
BLOCKS = ("zeros", "ones", "alternating", "flush")


def fail(label, message):
    print("FAIL scan_shift %s: %s" % (label, message))
    sys.exit(1)


def main(argv):
    if len(argv) != 5:
        sys.exit("usage: judge.py LOG LABEL NETLIST TIMING_SUMMARY")
    log, label, netlist, summary_path = argv[1:]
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
    timing, examples = timing_checks.verdict(summary_path)
    problems = []
    if bad:
        problems.append("%d faults" % len(bad))
    if timing:
        problems.append(timing)
    if problems:
        print("FAIL scan_shift %s: %s, %s" % (label, " and ".join(problems), summary))
        for line in bad[:16] + examples:
            print("  " + line)
        sys.exit(1)
    print("PASS scan_shift %s: zeros, ones and alternating intact after exactly each chain's length, "
          "no timing-check violation, %s" % (label, summary))


if __name__ == "__main__":
    main(sys.argv)
