=========================================================
S17 make signoff of releases 1.0, 1.1, 2.0, 2.1 and 2.2
=========================================================

``make signoff`` ran in a fresh clone of commit 14e4ca7 next to the locked
limits, with an empty build folder, the layout at eight threads. It built the
1.0 layout, the 1.1 clip ECO on it, the 2.0 derivative, the 2.1 metal-only ECO
on the derivative and the 2.2 low-power layout with the pins' nets kept as in
2.1 (run R18), with the views of each, and then ran five phases, so that no
two whole sign-off runs overlapped: the 1.0 sign-off beside its extra-rule DRC
and the project's checks of 1.0 and 1.1; the 1.1 sign-off beside its
extra-rule DRC and the derivative's checks with its mutant proofs; the 2.0
sign-off beside its extra-rule DRC and the checks and extra-rule DRC of 2.1;
the 2.1 sign-off beside the checks and extra-rule DRC of 2.2; the 2.2
sign-off. The run took 337 minutes (20,234 s): 65 minutes to build the five layouts and their
views, then 61, 52, 45, 51 and 63 minutes for the phases. The CI test of commit a87f1e3 ran beside
the build and the first phase (section 4), which slowed both.

An earlier start of this run, at 30e97cd, was stopped after 41 minutes, in its
build phase, when the held pin nets of run R18 changed the 2.2 layout.

::

   SIGNOFF PASS flamingo_dpd: 32 passed; not applicable: frozen, levels
   PASS  drc          3 of 3 items passed, 2702 s      (1.0, extra rules)
   8 passed, 0 failed, 3 skipped                       (make check-mutants, 1.0)
   SIGNOFF PASS flamingo_dpd_clip: 33 passed; not applicable: levels
   PASS  drc          3 of 3 items passed, 2527 s      (1.1, extra rules)
   8 passed, 0 failed, 3 skipped                       (make check-mutants, 2.0 RTL)
   SIGNOFF PASS flamingo_dpd_t6: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS flamingo_dpd_t6_clear_on_read: 33 passed; not applicable: levels
   SIGNOFF PASS flamingo_dpd_t6_low_power: 33 passed; not applicable: levels
   PASS  faults       3 of 3 items passed, 2617 s      (2.2)
   PASS  drc (extra rules) on 2.0, 2.1 and 2.2
   11 passed, 0 failed, 0 skipped                      (make check-mutants, 2.2 RTL)
   check-clock-tree: PASS                              (1.0, 1.1, 2.0, 2.1, 2.2)
   PASS scan_shift slow / fast                         (1.0, 1.1, 2.0, 2.1, 2.2)
   PASS power: idle/full 6.9% (1.0), 7.2% (1.1), 7.9% (2.0), 7.9% (2.1), 5.0% (2.2)
   PASS power against release: full load 41.968 mW against 52.003 mW, 80.7%
   PASS gate activity: 22 register-group gates pulse only in enabled cycles
   PASS cycle-compare: 12 runs, 11802668 comparisons, no difference
   PASS port_wires: 223 pin nets, 337 Metal1 shapes, 0 conflicts
   PASS lef: views/t6_low_power/flamingo_dpd_t6.lef equals views/t6_clear_on_read/flamingo_dpd_t6.lef
   PASS  x_check                                       (1.0, 1.1, 2.0, 2.1, 2.2)
   FAIL rate_switch                                    (1.0, 1.1, 2.0, 2.1, 2.2)
   make signoff exit 2 in 20234 s

1 Rebuilds
==========

Every layout was rebuilt byte for byte. The DEF and GDS of 1.0 (SHA-256
prefixes df22133e and 54a028a8), the 1.1 ECO DEF (59ec9c4e), the 2.0 DEF and
GDS (ad1535f5 and 366d131f) and the 2.1 DEF and GDS (b8dd0455 and da554240)
equal those of run S15 and of the working build, although the tree, route and
ECO scripts changed for 2.2: their new steps act only where a build names a
reference DEF. The 2.2 DEF and GDS (36a83456 and 33f9aae8) and its LEF
(d21b8b15) equal those that ``make low-power-views-commit`` wrote at 14e4ca7
in the working build (run R18), and the committed views of all five releases
were rebuilt equal, as each configuration's ``rebuilt`` check shows.

2 Results
=========

Table 1 gives the sign-off figures of each layout. Those of 1.0, 1.1, 2.0
and 2.1 equal run S15's. Those of 2.2 are new with the layout of run R18.

.. table:: Table 1. Sign-off figures of S17

   ============================ =============== =============== =============== =============== ===============
   Figure                       1.0             1.1             2.0             2.1             2.2
   ============================ =============== =============== =============== =============== ===============
   Setup, mode_a / mode_b /     +0.612 / +5.198 +0.442 / +5.154 +0.629 / +5.293 +0.629 / +5.295 +0.457 / +5.326
   shift, slow (ns)             / +0.968        / +0.951        / +1.406        / +1.406        / +0.794
   Hold, worst (ns)             +0.093          +0.093          +0.057          +0.057          +0.058
   Power, workload (mW)         59.86           60.09           65.59           65.50           55.27
   Mutants, all / control       93% / 85%       93% / 85%       93% / 85%       93% / 85%       87% / 85%
   ============================ =============== =============== =============== =============== ===============

The project's checks of 2.2 (``make low-power-checks``): insertion delay 2.494
and 2.478 ns in modes A and B at the slow corner, skew 0.339 ns slow and
0.153 ns fast; scan shift through 8 chains of 3,970 flops at both corners;
full-load standard-cell power 41.968 mW against 2.1's 52.003 mW in the same
run (80.7%, limit 85%), idle 2.093 mW (5.0% of full load) against 2.1's
4.097 mW, and every register-group gate pulsing only in its enabled cycles;
the four-state run with 26 clock-gate enables never unknown once known; 11
mutant proofs as expected; the cycle comparison against 2.1, 12 runs and
11,802,668 comparisons with no difference; the pin-net wires, 337 Metal1
shapes with no conflict; and the LEF, equal to 2.1's. DRC with the kit's extra
rules passed on all five layouts.

3 Failures
==========

The project's rate-switch check failed on all five layouts, as listed in
``signoff/pending``: the shortest pulse is 4.068 ns at both corners on 1.0 and
1.1, at the fast corner on 2.0 and 2.1 (4.069 ns at the slow corner), and at
the slow corner on 2.2 (4.069 ns at the fast corner, run R18); and timing
checks outside the synchronizer flops fail behind the core reset's assertion,
3 to 11 at each corner (on 2.2, 4 at each, among them the write gate's latch
``u_regs.u_core.u_gate_write.u_icg`` at the fast corner). Every other part
passed, which is why the run exits 2.

4 Not run
=========

The rate-switch selftest (``make check-selftest``) is not part of ``make
signoff`` and was not run for this commit. The CI test ran on a fresh clone of
commit a87f1e3, whose only change from 14e4ca7 is the R18 record and the
``rate_switch`` row of ``signoff/pending``, with an empty HOME: 20 passed, 0
failed in 1,967 s, slower than the 1,213 s of c2d9fa1 because this run's build
and first phase ran beside it.
