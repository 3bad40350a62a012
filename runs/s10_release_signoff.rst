==========================================
S10 make signoff of releases 1.0 and 1.1
==========================================

``make signoff`` ran in a fresh clone of commit 1cca60b next to the locked
limits, with an empty build folder and an empty HOME. It built the 1.0 layout
and the 1.1 clip ECO on it, with their views, then ran the 1.0 sign-off beside
its extra-rule DRC and the project's checks of both layouts, and after them the
ECO's sign-off beside its extra-rule DRC. Since run S9 only the way the parts
are started has changed (their makes no longer look at the steps' input
hashes), and the 1.0 and ECO layouts are again those of run E1.
The run took 83 minutes with the layout at eight threads.

::

   SIGNOFF PASS flamingo_dpd: 32 passed; not applicable: frozen, levels
   PASS  drc          3 of 3 items passed, 1868 s      (1.0, extra rules)
   PASS  frozen       6 of 6 items passed, 460 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       6 of 6 items passed, 136 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS flamingo_dpd_clip: 33 passed; not applicable: levels
   PASS  drc          3 of 3 items passed, 1731 s      (ECO, extra rules)
   check-clock-tree: PASS                              (1.0 and ECO)
   FAIL rate_switch slow / fast: shortest pulse 4.068 ns at the switch output,
        under the limit of 4.069 ns                    (1.0 and ECO)
   PASS scan_shift slow / fast: ... 8 chains (3448 flops)   (1.0 and ECO)
   PASS power: idle/full standard-cell power 6.9%      (1.0)
   PASS power: idle/full standard-cell power 7.2%      (ECO)
   PASS  x_check                                       (1.0 RTL and bench; 1.1 patched)
   8 passed, 0 failed                                  (make check-mutants)

Every figure equals run E1's for the ECO layout and run S8's for 1.0: setup
+0.612 and +0.442 ns (``mode_a``, slow), hold +0.093 ns (fast) on both, core
insertion delay 2.680 and 2.684 ns with 0.361 and 0.364 ns of skew (``mode_a``,
slow), full-load power 59.858 and 60.092 mW. The ECO added 290 cells, removed
148 and moved none. README Table 1 gives the figures of both releases from this
run.

``make signoff`` exits with an error, because the rate-switch check fails on
both layouts on the 1 ps miss that stands in ``signoff/pending`` (run R5);
every other part passed. The GDS files were not compared byte for byte with
another build.
