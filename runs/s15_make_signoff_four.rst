=====================================================
S15 make signoff of releases 1.0, 1.1, 2.0 and 2.1
=====================================================

``make signoff`` ran in a fresh clone of commit 7c0c632 next to the locked
limits, with an empty build folder, the layout at eight threads. It built the
1.0 layout, the 1.1 clip ECO on it, the 2.0 derivative and the 2.1 metal-only
ECO on the derivative, with the views of each, and then ran four phases, so
that no two whole sign-off runs overlapped: the 1.0 sign-off beside its
extra-rule DRC and the project's checks of 1.0 and 1.1; the 1.1 sign-off beside
its extra-rule DRC and the derivative's checks with its mutant proofs; the 2.0
sign-off beside its extra-rule DRC and the checks and extra-rule DRC of 2.1;
the 2.1 sign-off. The run took 190 minutes (11,393 s): 40 minutes to build the
four layouts and their views, then 32, 46, 45 and 26 minutes for the phases.

::

   SIGNOFF PASS flamingo_dpd: 32 passed; not applicable: frozen, levels
   PASS  drc          3 of 3 items passed, 2014 s      (1.0, extra rules)
   8 passed, 0 failed                                  (make check-mutants, 1.0)
   SIGNOFF PASS flamingo_dpd_clip: 33 passed; not applicable: levels
   PASS  drc          3 of 3 items passed, 1769 s      (1.1, extra rules)
   8 passed, 0 failed                                  (make check-mutants, 2.0 RTL)
   SIGNOFF PASS flamingo_dpd_t6: 32 passed; not applicable: frozen, levels
   PASS  drc          3 of 3 items passed, 2694 s      (2.0, extra rules)
   SIGNOFF PASS flamingo_dpd_t6_clear_on_read: 33 passed; not applicable: levels
   PASS  drc          3 of 3 items passed, 2655 s      (2.1, extra rules)
   check-clock-tree: PASS                              (1.0, 1.1, 2.0, 2.1)
   PASS scan_shift slow / fast                         (1.0, 1.1, 2.0, 2.1)
   PASS power: idle/full 6.9% (1.0), 7.2% (1.1), 7.9% (2.0), 7.9% (2.1)
   PASS  x_check                                       (1.0, 1.1, 2.0, 2.1)
   FAIL rate_switch                                    (1.0, 1.1, 2.0, 2.1)
   make signoff exit 2 in 11393 s

Rebuilds
========

Every layout was rebuilt byte for byte. The DEF and GDS of 1.0 (SHA-256
prefixes df22133e and 54a028a8), the 1.1 ECO DEF (59ec9c4e), the 2.0 DEF and
GDS (ad1535f5 and 366d131f, release 2.0's, which the 2.1 patch step checks) and
the 2.1 DEF and GDS (b8dd0455 and da554240, run E3's) equal those of the
working build. The 2.1 patch equals E3's, and the committed views of all four
releases were rebuilt equal, as each configuration's ``rebuilt`` check shows.

Results
=======

Table 1 gives the sign-off figures of each layout. Those of 2.1 equal run
S14's, and those of 1.0, 1.1 and 2.0 equal runs S12's and S13's.

.. table:: Table 1. Sign-off figures of S15

   ============================ =============== =============== =============== ===============
   Figure                       1.0             1.1             2.0             2.1
   ============================ =============== =============== =============== ===============
   Setup, mode_a / mode_b /     +0.612 / +5.198 +0.442 / +5.154 +0.629 / +5.293 +0.629 / +5.295
   shift, slow (ns)             / +0.968        / +0.951        / +1.406        / +1.406
   Hold, worst (ns)             +0.093          +0.093          +0.057          +0.057
   IR drop                      0.10%           0.10%           0.12%           0.12%
   Power, workload (mW)         59.86           60.09           65.59           65.50
   Mutants, all / control       93% / 85%       93% / 85%       93% / 85%       93% / 85%
   Cells added                  n/a             290             n/a             0
   Nets rerouted                n/a             915             n/a             19
   ============================ =============== =============== =============== ===============

The project's rate-switch check failed on all four layouts, as listed in
``signoff/pending``: the shortest pulse is 4.068 ns at both corners on 1.0 and
1.1 and at the fast corner on 2.0 and 2.1 (4.069 ns at their slow corner), and
3 to 11 timing checks outside the synchronizer flops fail behind the core
reset's assertion (run R13). Every other check passed, which is why the run
exits 2.

Not run
=======

The rate-switch selftest (``make check-selftest``) is not part of ``make
signoff``; it was run on its own (commit d50e77b) and passed. The CI test was
run on commit a70123f, not on 7c0c632, whose later commits change documents,
records and the run table only, besides ``check-selftest``.
