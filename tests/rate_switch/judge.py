#!/usr/bin/env python3
# ------------------------------------------------------------------
# judge.py    Verdict on the rate-switch simulation log
# ------------------------------------------------------------------
"""Usage: judge.py LOG CORNER NETLIST SDF_LOG TIMING_SUMMARY

Every high and low pulse on the switch output, raw as simulated, must last
at least half a clk_a period (4.069 ns). Widths are read in whole
picoseconds, the simulator's resolution, and nothing is added or taken
off. The test-mux output, which the core root sees, is measured the same
way and reported beside it, but not judged. The duty-cycle distortion of
the running clk_a on each net before the first switch, (shortest high -
shortest low) / 2, is printed as information only.

rst_core_n is also asserted in the high time of the running core clock, on
clk_a and on clk_b, at least six phases each and one of them within 0.2 ns
of the rising edge, and held for at least 300 ns. The pulses from that
rising edge until the core clock runs again are reported apart and held to
the same limit.

Timing checks run with the delays, and any violation fails the run, as
does a summary of them that cannot be read."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import timing_checks  # noqa: E402

HALF_PERIOD_A_PS = 4069
PERIOD_B         = 16.276
PERIOD_A         = 8.138
MIN_SWITCHES     = 7
MIN_PHASES       = 4
MIN_RESET_PHASES = 6
EARLY_RESET_NS   = 0.2
CORE_RESET_NS    = 300.0

NETS = (("switch_out", "switch output", True),
        ("mux_out", "test-mux output", False))


def picoseconds(value):
    return int(round(value * 1000.0))


def main(argv):
    if len(argv) != 6:
        sys.exit("usage: judge.py LOG CORNER NETLIST SDF_LOG TIMING_SUMMARY")
    log, corner, netlist, sdf_log, summary_path = argv[1:]

    def stop(message):
        print("FAIL rate_switch %s: %s" % (corner, message))
        sys.exit(1)

    try:
        written = re.search(r"^SDF .* from (.*)$", open(sdf_log).read(), flags=re.M)
    except OSError:
        written = None
    if not written:
        stop("no SDF record in %s" % sdf_log)
    source = written.group(1)
    try:
        text = open(log).read()
    except OSError as error:
        stop("no simulation log (%s)" % error)

    # Result lines of the bench
    nets = {}
    for match in re.finditer(r"^RESULT (\w+) high_min_ns ([\d.]+) low_min_ns ([\d.]+) steady_high_ns ([\d.]+) "
                             r"steady_low_ns ([\d.]+) high_at_ns ([\d.]+) low_at_ns ([\d.]+) "
                             r"edges (\d+) unknown (\d+)\s*$", text, flags=re.M):
        nets[match.group(1)] = [float(value) for value in match.groups()[1:7]] + \
                               [int(match.group(8)), int(match.group(9))]
    switches = re.search(r"^RESULT switches a_to_b (\d+) b_to_a (\d+) b_period_ns ([\d.]+) a_period_ns ([\d.]+)\s*$",
                         text, flags=re.M)
    resets = re.search(r"^RESULT resets a (\d+) b (\d+) high_min_ns ([\d.]+) low_min_ns ([\d.]+) "
                       r"high_at_ns ([\d.]+) low_at_ns ([\d.]+) edges (\d+) unknown (\d+)\s*$", text, flags=re.M)
    errors = re.search(r"^RESULT errors (\d+)\s*$", text, flags=re.M)
    if set(nets) != {name for name, _, _ in NETS} or not switches or not resets or not errors:
        stop("result lines missing from %s" % log)

    failures = []
    for line in re.findall(r"^ERROR .*$", text, flags=re.M):
        print(line)
    if int(errors.group(1)) != 0:
        failures.append("%s errors in the register-port sequence" % errors.group(1))

    to_b, to_a = int(switches.group(1)), int(switches.group(2))
    period_b, period_a = float(switches.group(3)), float(switches.group(4))
    if to_b < MIN_SWITCHES or to_a < MIN_SWITCHES:
        failures.append("only %d switches to clk_b and %d to clk_a" % (to_b, to_a))
    if abs(period_b - PERIOD_B) > 0.01 * PERIOD_B or abs(period_a - PERIOD_A) > 0.01 * PERIOD_A:
        failures.append("core period %.3f ns after a switch to clk_b, %.3f ns after one to clk_a"
                        % (period_b, period_a))

    # Select phases against clk_a, and distance to the first synchronizer clocks
    phases = {"a_to_b": set(), "b_to_a": set()}
    for direction, value in re.findall(r"^PHASE (a_to_b|b_to_a) ([\d.]+) ns", text, flags=re.M):
        phases[direction].add(round(float(value) * 2.0) / 2.0)
    for direction, seen in phases.items():
        if len(seen) < MIN_PHASES:
            failures.append("select changes %s at only %d distinct phases" % (direction, len(seen)))
    after = [float(value) for value in re.findall(r"^PHASE \w+ [\d.]+ ns .*, ([\d.]+) ns after u_\w+ clock",
                                                  text, flags=re.M)]
    before = [float(value) for value in re.findall(r"^MARGIN \w+ ([\d.]+) ns before", text, flags=re.M)]

    # Core resets
    reset_phases = {"a": set(), "b": set()}
    held = []
    for mode, value, hold in re.findall(r"^RESET (a|b) ([\d.]+) ns after clk_[ab] rise, held ([\d.]+) ns",
                                        text, flags=re.M):
        reset_phases[mode].add(round(float(value), 2))
        held.append(float(hold))
    resets_a, resets_b = int(resets.group(1)), int(resets.group(2))
    if len(held) != resets_a + resets_b:
        failures.append("%d reset lines for %d core resets" % (len(held), resets_a + resets_b))
    for mode, seen in sorted(reset_phases.items()):
        if len(seen) < MIN_RESET_PHASES:
            failures.append("rst_core_n asserted at only %d distinct phases of clk_%s" % (len(seen), mode))
        elif min(seen) > EARLY_RESET_NS:
            failures.append("rst_core_n never asserted within %.1f ns of a clk_%s rising edge" % (EARLY_RESET_NS, mode))
    if held and min(held) < CORE_RESET_NS:
        failures.append("rst_core_n held for only %.3f ns" % min(held))
    reset_high, reset_low, reset_high_at, reset_low_at = [float(value) for value in resets.groups()[2:6]]
    reset_edges, reset_unknown = int(resets.group(7)), int(resets.group(8))
    reset_shortest = min(reset_high, reset_low)
    reset_at = reset_high_at if reset_high <= reset_low else reset_low_at
    if reset_unknown:
        failures.append("switch output went unknown %d times around the core resets" % reset_unknown)
    if reset_edges < 4 * (resets_a + resets_b) or reset_shortest > 1.0e8:
        failures.append("switch output has too few edges (%d) around the core resets to judge" % reset_edges)
    elif picoseconds(reset_shortest) < HALF_PERIOD_A_PS:
        failures.insert(0, "shortest pulse %.3f ns at the switch output after a rst_core_n assertion, under the "
                           "limit of %.3f ns" % (reset_shortest, HALF_PERIOD_A_PS / 1000.0))

    # Pulse widths
    details = []
    judged = None
    for name, label, judge in NETS:
        high, low, steady_high, steady_low, high_at, low_at, edges, unknown = nets[name]
        if unknown:
            failures.append("%s went unknown %d times" % (label, unknown))
        if edges < 1000 or steady_high > 1.0e8 or steady_low > 1.0e8:
            failures.append("%s has too few edges (%d) to judge" % (label, edges))
            continue
        shortest = min(high, low)
        at = high_at if high <= low else low_at
        distortion = (steady_high - steady_low) / 2.0
        role = "judged" if judge else "reported, not judged"
        details.append("  %-15s high %.3f ns, low %.3f ns, shortest %.3f ns at %.1f ns (%s); running clk_a "
                       "before any switch, for information: high %.3f ns, low %.3f ns, duty-cycle distortion %+.3f ns"
                       % (label, high, low, shortest, at, role, steady_high, steady_low, distortion))
        if judge:
            judged = shortest
            if picoseconds(shortest) < HALF_PERIOD_A_PS:
                failures.insert(0, "shortest pulse %.3f ns at the switch output, under the limit of %.3f ns"
                                % (shortest, HALF_PERIOD_A_PS / 1000.0))

    timing_problem, timing_details = timing_checks.verdict(summary_path)
    if timing_problem:
        failures.append(timing_problem)

    summary = "%d switches each way, %d and %d select phases, %d and %d core reset phases, netlist %s, delays %s" \
        % (min(to_a, to_b), len(phases["a_to_b"]), len(phases["b_to_a"]), len(reset_phases["a"]),
           len(reset_phases["b"]), netlist, source)
    for message in failures:
        print("FAIL rate_switch %s: %s" % (corner, message))
    if not failures:
        print("PASS rate_switch %s: shortest pulse %.3f ns at the switch output (limit %.3f ns), %.3f ns around "
              "the core resets, no timing-check violation, %s"
              % (corner, judged, HALF_PERIOD_A_PS / 1000.0, reset_shortest, summary))
    else:
        print("  %s" % summary)
    print("\n".join(details))
    print("  %-15s high %.3f ns, low %.3f ns, shortest %.3f ns at %.1f ns (judged), %d resets on clk_a and %d on "
          "clk_b, held %.3f ns or more" % ("core resets", reset_high, reset_low, reset_shortest, reset_at,
                                           resets_a, resets_b, min(held) if held else 0.0))
    if after and before:
        print("  select at the first synchronizer stages: at least %.3f ns after and %.3f ns before "
              "their clock edges" % (min(after), min(before)))
    print("  timing checks: %s" % (timing_problem or "no violation"))
    for line in timing_details:
        print("    " + line)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main(sys.argv)
