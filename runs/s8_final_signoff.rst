=======================================
S8 make signoff after the mutant proofs
=======================================

``make signoff`` ran in a fresh clone of commit 791bac5 next to the locked
limits, with an empty build folder and an empty HOME. Since run S5 (commit
3b318fc) the RTL, constraints and layout scripts have not changed; the bench
gained the ``reset_obs`` captures (S7) and ``make check-mutants`` joined the
project's checks (R8, R9). The run took 95 minutes with the layout at eight
threads.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 5 s
   PASS  bench        19 of 19 items passed, 112 s
   PASS  slack        63 of 63 items passed, 175 s
   PASS  mutants      2 of 2 items passed, 658 s
   PASS  drc          3 of 3 items passed, 884 s
   PASS  faults       4 of 4 items passed, 107 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS flamingo_dpd: 32 passed; not applicable: frozen, levels
   PASS  drc          3 of 3 items passed, 1712 s      (extra rules, make drc-extra)
   check-clock-tree: PASS
   FAIL rate_switch slow: shortest pulse 4.068 ns at the switch output, under the limit of 4.069 ns
   FAIL rate_switch fast: shortest pulse 4.068 ns at the switch output, under the limit of 4.069 ns
   PASS scan_shift slow / fast: ... no timing-check violation, 8 chains (3448 flops)
   PASS power: idle/full standard-cell power 6.9% (limit 15%) ...
   PASS  x_check
   8 passed, 0 failed                                  (make check-mutants)

Every figure the sign-off prints equals run S5's: setup slack +0.612 ns
(mode_a, slow), hold slack +0.093 ns (fast), 40,998 synthesized cells,
6.341e5 um2 of cell area as printed (634,104 in S5), 59.858 mW, reduction in
23,310 cycles. The clock
tree check gives 2.680 ns of insertion delay and 0.361 ns of skew (mode_a,
slow). The sign-off's mutant check leaves the same five survivors as S7
(22, 27, 96, 98, 106); ``make check-mutants`` proves 22, 96, 98 and 106 equal
to the RTL, and 27 is caught by the netlist selftest.

``make signoff`` exits with an error, because the rate-switch check fails on
the miss that stands in ``signoff/pending`` (run R5); every other check
passed. The GDS was not compared byte for byte with another build.

``.ci/run`` from a fresh clone of the same commit with an empty HOME printed
``7 passed, 0 failed`` in 1,250 s, the mutant proofs taking 834 s.
