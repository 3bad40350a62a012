=====================================
S5 make signoff after the closure work
=====================================

``make signoff`` ran in a fresh clone of commit 3b318fc with an empty build
folder. The layout holds the three changes made after the freeze: the SRAM
enables held off while ``scan_en`` is high, the clock switch and test muxes
built from NAND2 stages, and the switch enables released from the reset pin
through their first stage. The ECO stage repaired hold and then balanced the
switch (run R5). The GDS, LEF, timing models, SDCs, netlists and SPEF were
byte for byte those of the working build of the same commit.

::

   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  slack        63 of 63 items passed
   PASS  mutants      2 of 2 items passed, 320 s
   PASS  faults       4 of 4 items passed, 42 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS flamingo_dpd: 32 passed; not applicable: frozen, levels
   PASS  drc          3 of 3 items passed, 704 s       (extra rules, make drc-extra)
   check-clock-tree: PASS
   FAIL rate_switch slow: shortest pulse 4.068 ns at the switch output, under the limit of 4.069 ns

Table 1 compares the main figures with run S4.

.. table:: Table 1. Runs S4 and S5

   ======================================== ============== ==============
   Figure                                   S4             S5
   ======================================== ============== ==============
   Setup slack, mode_a slow (ns)            +0.626         +0.612
   Hold slack, fast (ns)                    +0.105         +0.093
   Core insertion delay, A slow (ns)        2.219          2.680
   Core skew, A slow (ns)                   0.345          0.361
   Idle power, share of full load           7.3%           6.9%
   Full-load power with SRAMs (mW)          57.95          59.86
   Static IR drop                           0.10%          0.10%
   Synthesized cells                        40,972         40,998
   Cell area (um2)                          629,432        634,104
   Mutants caught, all / control            28/30, 17/20   27/30, 17/20
   Shortest raw switch pulse, slow (ns)     4.056          4.068
   SRAM timing-check violations in shift    1,500 / 72,340 0 / 0
   ======================================== ============== ==============

The insertion delay rose by 0.46 ns, to 20 ps inside its cap. The clock tree
builder now balances the core tree against the delay of the new root, and the
worst sink is a register of the engine's lane 1. Setup and hold still close in
all three modes at the slow, typical and fast corners.

The project's scripts gave these verdicts on the S5 layout: the clock tree check
passed, the scan shift passed at both corners with no timing-check violation,
and the power comparison passed with no violation (run R7). The rate-switch
check failed at both corners on the 4.068 ns pulse, with no timing-check
violation, and stands in ``signoff/pending``. The fast corner of that check ran
separately after the slow one stopped ``make``, which now continues with
``-k``.

The mutant draw changed with the new RTL. The five survivors of S4 remain, and
one new survivor appeared in the record SRAM wrapper, whose read flag is then
set on writes too. The switch inverter's survivor is still caught only by the
netlist selftest of the rate-switch check.
