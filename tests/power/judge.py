#!/usr/bin/env python3
# ------------------------------------------------------------------
# judge.py    Idle to full-load standard-cell power ratio
# ------------------------------------------------------------------
"""Usage: judge.py DIR LIMIT_PCT NETLIST DELAYS

Each window must run its workload without error and without any
timing-check violation, on standard cells or SRAMs, before its power
counts. Standard-cell power is the total less the Macro group, which
holds the SRAMs."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import timing_checks  # noqa: E402

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def fail(message):
    print("FAIL power: %s" % message)
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail("%s not readable (%s)" % (path, error))


def window(directory, name):
    log = read("%s/sim_%s.log" % (directory, name))
    errors = re.search(r"^RESULT errors (\d+)\s*$", log, flags=re.M)
    if not errors:
        fail("%s workload did not finish" % name)
    timing, examples = timing_checks.verdict("%s/timing_%s.txt" % (directory, name))
    if timing:
        print("FAIL power: %s in the %s run" % (timing, name))
        for line in examples:
            print("  " + line)
        sys.exit(1)
    for line in re.findall(r"^ERROR .*$", log, flags=re.M):
        print(line)
    if int(errors.group(1)):
        fail("%s workload reported %s errors" % (name, errors.group(1)))
    span = re.search(r"^RESULT %s_window_ns (\d+) (\d+)" % name, log, flags=re.M)
    if not span:
        fail("%s window not reported" % name)

    report = read("%s/power_%s.txt" % (directory, name))
    unannotated = re.search(r"^POWER unannotated connected pins (\d+)\s*$", report, flags=re.M)
    if not unannotated:
        fail("no activity annotation summary for %s" % name)
    if int(unannotated.group(1)):
        fail("%s pins without simulated activity in the %s window" % (unannotated.group(1), name))
    parasitics = re.search(r"^POWER parasitics (.*)$", report, flags=re.M)
    values = {}
    for group in GROUPS:
        row = re.search(r"^%s\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)" % group, report, flags=re.M)
        if not row:
            fail("no %s row in the %s power report" % (group, name))
        values[group] = float(row.group(4))
    cells = values["Total"] - values["Macro"]
    if cells <= 0.0:
        fail("no standard-cell power in the %s window" % name)
    return cells, values, (int(span.group(1)), int(span.group(2))), parasitics.group(1) if parasitics else "?"


def main(argv):
    if len(argv) != 5:
        sys.exit("usage: judge.py DIR LIMIT_PCT NETLIST DELAYS")
    directory, limit, netlist, delays = argv[1], float(argv[2]), argv[3], argv[4]
    simulated = "SDF delays" if delays == "sdf" else "unit delays"
    idle, idle_groups, idle_span, source = window(directory, "idle")
    full, full_groups, full_span, _ = window(directory, "full")
    ratio = 100.0 * idle / full
    verdict = "PASS" if ratio <= limit else "FAIL"
    print("%s power: idle/full standard-cell power %.1f%% (limit %.0f%%), idle %.3f mW, full load %.3f mW, "
          "typical corner, SRAM macros excluded, netlist %s simulated with %s and no timing-check violation, "
          "parasitics %s"
          % (verdict, ratio, limit, idle * 1e3, full * 1e3, netlist, simulated, source))
    for name, groups, span in (("idle", idle_groups, idle_span), ("full", full_groups, full_span)):
        print("  %-4s %6.1f to %6.1f us: sequential %.3f, combinational %.3f, clock %.3f, macro %.3f mW"
              % (name, span[0] / 1e3, span[1] / 1e3, groups["Sequential"] * 1e3, groups["Combinational"] * 1e3,
                 groups["Clock"] * 1e3, groups["Macro"] * 1e3))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main(sys.argv)
