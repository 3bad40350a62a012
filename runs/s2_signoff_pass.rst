==============================
S2 Whole sign-off run: PASS
==============================

After the scan port buffers were renamed (S1) and the RTL was frozen, the whole
sign-off ran on the layout of commit 39275d0 and passed every check that
applies, with ``--record`` writing ``runs/signoff.csv``.

::

   SIGNOFF PASS flamingo_dpd: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

Table 1 gives its main figures.

.. table:: Table 1. Sign-off figures

   ============================== =====================================
   Figure                         Value
   ============================== =====================================
   Setup slack, worst mode/corner +0.626 ns (mode_a, slow)
   Hold slack, worst              +0.105 ns (fast)
   Synthesized cells              40,972
   Cell area, placed              629,432 um2
   Die / core area                2.086 / 1.998 mm2
   Wire length                    2.36 m
   Power, workload window         57.95 mW (typical corner, SRAMs included)
   Latency, sample cycles         9 cycles, 2.000 cycles a sample
   Reduction, four terms          23,310 cycles
   Coverage                       100% lines, 99.8% branches
   Mutants                        27 of 30, 15 of 20 (90%, 75%)
   ============================== =====================================

The project's own scripts ran on the same layout (``make check-clock-tree
check-rate-switch check-scan-shift check-power sim-x``); their figures are in
the README. What this run did not check: the kit's extra DRC rules (left out
at this size, as at a release), metal density, and the SRAMs' insides (black
boxes).
