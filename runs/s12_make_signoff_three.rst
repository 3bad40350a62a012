==================================================
S12 make signoff of releases 1.0, 1.1 and 2.0
==================================================

``make signoff`` ran in a fresh clone of the release commit 4e5b45b next to
the locked limits, with an empty build folder, the layout at eight threads.
It built the 1.0 layout, the 1.1 clip ECO on it and the 2.0 derivative, with
the views of each, and then ran three phases, so that no two whole sign-off
runs overlapped: the 1.0 sign-off beside its extra-rule DRC and the project's
checks of 1.0 and 1.1; the 1.1 sign-off beside its extra-rule DRC and the
derivative's checks; the derivative's sign-off beside its extra-rule DRC. The
CI test of the same commit ran beside its first hour. The run took 162
minutes (9,719 s).

Each release was thus rebuilt and signed off at the head commit, which holds
the 1.0 and 1.1 sources as released (DR-D3).

::

   SIGNOFF PASS flamingo_dpd: 32 passed; not applicable: frozen, levels
   PASS  drc          3 of 3 items passed, 2014 s      (1.0, extra rules)
   8 passed, 0 failed                                  (make check-mutants, 1.0)
   SIGNOFF PASS flamingo_dpd_clip: 33 passed; not applicable: levels
   PASS  drc          3 of 3 items passed, 2155 s      (1.1, extra rules)
   SIGNOFF FAIL flamingo_dpd_t6 (not signed off): 31 passed; failed: record;
                not applicable: frozen, levels
   ERROR record  runs/signoff.csv has no row for flamingo_dpd_t6
   PASS  drc          3 of 3 items passed, 2742 s      (2.0, extra rules)
   check-clock-tree: PASS                              (1.0, 1.1, 2.0)
   PASS scan_shift slow / fast                         (1.0, 1.1, 2.0)
   PASS power: idle/full 6.9% (1.0), 7.2% (1.1), 7.9% (2.0)
   PASS  x_check                                       (1.0, 1.1, 2.0)
   FAIL rate_switch: 4.068 ns, slow and fast           (1.0 and 1.1)
   FAIL rate_switch: 2 timing-check violations, slow;  (2.0)
                     4.068 ns, fast

Rebuilds
========

The 1.0 synthesis, floorplan and placement files have the SHA-256 prefixes
``fd592ea9``, ``67e32881`` and ``a94cd8b6`` of runs R10 and S10, and the
sign-off's rebuilt check found the views of 1.0, 1.1 and 2.0 equal to the
committed ones. The derivative's final DEF and GDS are byte for byte those of
the build that run S11 signed off (SHA-256 ``ad1535f5`` and ``366d131f``).

Failures
========

``make signoff`` exits with an error, because the rate-switch check fails on
each layout: on 1.0 and 1.1 on the 1 ps miss of run R5 at both corners, and on
2.0 on the 1 ps miss at the fast corner and on two synchronizer setup checks
at the slow corner (run R12). The pulse miss stands in ``signoff/pending``.

The derivative's sign-off failed one more check, ``record``: the figures that
run S11 wrote with ``--record`` were committed in a38bc88, after the release
commit 4e5b45b, so the clean checkout held no row to compare. Every other
check of the derivative passed, with the figures of run S11: setup +0.629 ns
(``mode_a``, slow), hold +0.057 ns (``shift``, fast), 783,536 um2 of cells,
65.59 mW, 29,108 reduction cycles. Its rtl check notes that 739 of 13,941
compare points rest on 20,000 random cycles rather than a full proof, and its
mutant check left the five survivors of 1.0 (numbers 22, 28, 96, 98 and 107).

S13, the derivative's sign-off at commit 41ff437
================================================

The release is therefore the commit 41ff437, which holds the record rows. It
changes only documents, records and ``signoff/pending`` after 4e5b45b, so
every build input of the three layouts is the same. In the clone of run S12,
moved to 41ff437 and with S12's build left in place, ``signoff run
signoff/flamingo_dpd_t6.toml`` ran again on the same layout (run S13)::

   SIGNOFF PASS flamingo_dpd_t6: 32 passed; not applicable: frozen, levels
   PASS  record       20 of 20 items passed, 0 s

It took 23 minutes, and its figures equal run S11's, so the record check
compared them with the committed rows and passed. The sign-off command thus
gives SIGNOFF PASS for release 2.0 at 41ff437, but the release is not signed
off, since the rate-switch pulse target stays open in ``signoff/pending``.

