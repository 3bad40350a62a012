#!/usr/bin/env python3
# ------------------------------------------------------------------
# judge.py    Verdict on the rate-switch simulation log
# ------------------------------------------------------------------
"""Usage: judge.py LOG CORNER NETLIST SDF_LOG

Every pulse on the switch output and on the core test mux output must last
at least half a clk_a period. A static path passes a 50% clock with its
high and low phases shifted by the difference of its rise and fall delays
(duty-cycle distortion d). That d is measured on each net from the clk_a
pulses before the first switch and added back to the shortened polarity,
so the figure judges what switching does to the clock and not the gates'
rise-fall skew. The raw shortest pulse and d are printed beside it."""

import re
import sys

HALF_PERIOD_A = 8.138 / 2.0
PERIOD_B      = 16.276
PERIOD_A      = 8.138
TOLERANCE     = 0.001
MIN_SWITCHES  = 7
MIN_PHASES    = 4


def fail(corner, message):
    print("FAIL rate_switch %s: %s" % (corner, message))
    sys.exit(1)


def main(argv):
    if len(argv) != 5:
        sys.exit("usage: judge.py LOG CORNER NETLIST SDF_LOG")
    log, corner, netlist, sdf_log = argv[1:]
    try:
        written = re.search(r"^SDF .* from (.*)$", open(sdf_log).read(), flags=re.M)
    except OSError:
        written = None
    if not written:
        fail(corner, "no SDF record in %s" % sdf_log)
    source = written.group(1)
    try:
        text = open(log).read()
    except OSError as error:
        fail(corner, "no simulation log (%s)" % error)

    nets = {}
    for match in re.finditer(r"^RESULT (\w+) high_min_ns ([\d.]+) low_min_ns ([\d.]+) steady_high_ns ([\d.]+) "
                             r"steady_low_ns ([\d.]+) high_at_ns ([\d.]+) low_at_ns ([\d.]+) "
                             r"edges (\d+) unknown (\d+)\s*$", text, flags=re.M):
        nets[match.group(1)] = [float(value) for value in match.groups()[1:7]] + \
                               [int(match.group(8)), int(match.group(9))]
    switches = re.search(r"^RESULT switches a_to_b (\d+) b_to_a (\d+) b_period_ns ([\d.]+) a_period_ns ([\d.]+)\s*$",
                         text, flags=re.M)
    errors = re.search(r"^RESULT errors (\d+)\s*$", text, flags=re.M)
    if set(nets) != {"switch_out", "mux_out"} or not switches or not errors:
        fail(corner, "result lines missing from %s" % log)

    for line in re.findall(r"^ERROR .*$", text, flags=re.M):
        print(line)
    if int(errors.group(1)) != 0:
        fail(corner, "%s errors in the register-port sequence" % errors.group(1))

    to_b, to_a = int(switches.group(1)), int(switches.group(2))
    period_b, period_a = float(switches.group(3)), float(switches.group(4))
    if to_b < MIN_SWITCHES or to_a < MIN_SWITCHES:
        fail(corner, "only %d switches to clk_b and %d to clk_a" % (to_b, to_a))
    if abs(period_b - PERIOD_B) > 0.01 * PERIOD_B or abs(period_a - PERIOD_A) > 0.01 * PERIOD_A:
        fail(corner, "core period %.3f ns after a switch to clk_b, %.3f ns after one to clk_a"
             % (period_b, period_a))

    phases = {"a_to_b": set(), "b_to_a": set()}
    for direction, value in re.findall(r"^PHASE (a_to_b|b_to_a) ([\d.]+) ns", text, flags=re.M):
        phases[direction].add(round(float(value) * 2.0) / 2.0)
    for direction, seen in phases.items():
        if len(seen) < MIN_PHASES:
            fail(corner, "select changes %s at only %d distinct phases" % (direction, len(seen)))

    worst = None
    lines = []
    for name in ("switch_out", "mux_out"):
        high, low, steady_high, steady_low, high_at, low_at, edges, unknown = nets[name]
        if unknown:
            fail(corner, "%s went unknown %d times" % (name, unknown))
        if edges < 1000 or steady_high > 1.0e8 or steady_low > 1.0e8:
            fail(corner, "%s has too few edges (%d) to judge" % (name, edges))
        distortion = (steady_high - steady_low) / 2.0
        corrected_high = high - distortion
        corrected_low = low + distortion
        shortest = min(corrected_high, corrected_low)
        at = high_at if corrected_high <= corrected_low else low_at
        lines.append("  %-10s raw high %.3f ns, raw low %.3f ns, duty-cycle distortion %+.3f ns, "
                     "shortest %.3f ns at %.1f ns" % (name, high, low, distortion, shortest, at))
        if worst is None or shortest < worst[0]:
            worst = (shortest, name)

    verdict = "PASS" if worst[0] >= HALF_PERIOD_A - TOLERANCE else "FAIL"
    print("%s rate_switch %s: shortest pulse %.3f ns on %s (limit %.3f ns), %d switches each way, "
          "netlist %s, delays %s"
          % (verdict, corner, worst[0], worst[1], HALF_PERIOD_A, min(to_a, to_b), netlist, source))
    print("\n".join(lines))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main(sys.argv)
