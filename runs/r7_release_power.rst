===========================================
R7 Power and rate switch on the release layout
===========================================

``make check-power`` and ``make check-rate-switch`` ran on the final netlist of
run S5 (commit 3b318fc), with SDF from the extracted parasitics and every timing
check of the simulation judged.

1 Power
=======

The power bench runs the workload on the routed netlist at the typical corner
(1.2 V, 25 C) with ``obs_clk`` at ``clk_a``/4 and ``cfg_clk`` at ``clk_a``/6
(20.48 MHz, near the specification's 20 MHz and locked to ``clk_a`` so that no
crossing lands in a synchronizer window). Activity is counted over the idle
window, 10 to 30 us with the stream stopped and no capture or reduction, and
over the full-load window, 40 to 250.5 us with the sustained stream, a capture
and a reduction. OpenSTA reads that activity with the typical SPEF.

::

   PASS power: idle/full standard-cell power 6.9% (limit 15%), idle 3.181 mW,
     full load 46.207 mW, typical corner, SRAM macros excluded, ...
     simulated with SDF delays and no timing-check violation
   idle   10.0 to   30.0 us: sequential 1.674, combinational 0.066, clock 1.441, macro 0.001 mW
   full   40.0 to  250.5 us: sequential 19.947, combinational 17.071, clock 9.189, macro 24.773 mW

Table 1 gives the figures beside those of run S4.

.. table:: Table 1. Power, typical corner (mW)

   ============================== ========= =========
   Figure                         S4        R7
   ============================== ========= =========
   Idle, standard cells           3.273     3.181
   Full load, standard cells      44.830    46.207
   Idle share of full load        7.3%      6.9%
   Full load, SRAMs               not kept  24.773
   ============================== ========= =========

The full-load standard-cell figure rose by 3%, mostly in the clock group,
which the new clock tree and the hold repair of this layout changed. The
sign-off's own power check, from a run without cell delays over the
workload's window, gave 59.86 mW with 23.08 mW in the SRAMs.

2 Rate switch
=============

The rate-switch bench switches the core clock seven times each way, at seven
select phases in each direction, and asserts ``rst_core_n`` at seven phases of
the running clock in each mode. Table 2 gives the shortest raw pulses.

.. table:: Table 2. Shortest pulse (ns)

   ====================== ============ ============ ============================
   Probe                  Slow         Fast         Judged
   ====================== ============ ============ ============================
   Switch output          4.068        4.068        yes, against 4.069 ns
   During core resets     4.068        4.068        yes, against 4.069 ns
   Test-mux output        4.058        4.069        no, reported
   ====================== ============ ============ ============================

::

   FAIL rate_switch slow: shortest pulse 4.068 ns at the switch output, under the limit of 4.069 ns
   FAIL rate_switch fast: shortest pulse 4.068 ns at the switch output, under the limit of 4.069 ns
     timing checks: no violation

The running ``clk_a`` shows the same 4.068 ns before any switch, so the
missing picosecond is the static rise-fall difference of the path from the
pin (run R5), and the switching itself adds no shorter pulse.

3 Not simulated
===============

The power simulation runs with the SDF's delays, so its activity includes
glitches, and the SRAMs' power is the kit's Liberty figure. Neither check ran at the
typical corner for the rate switch, or at slow and fast for power.
``cfg_clk`` runs at 20.48 MHz in the power bench and at 17.55 MHz in the
rate-switch bench, not at 20 MHz.
