======================================
R2 First placement at four terms
======================================

The scan-inserted netlist holds 571,913 um2 of standard cells. At 52%
utilization of the core less the SRAMs and their 20 um halos this gives a
1.3:1 core of 1,611.84 by 1,239.84 um. The placer reported 52.4% before
and 55.3% after its timing-driven repair (+5.5% of cell area).

Before setup repair the worst ``mode_a`` path was the record SRAM read into
its read-data register in ``u_cap``.

::

   u_cap.u_act1.u_sram/A_DOUT[1]          6.772 ns   (SRAM access at the slow corner)
   u_cap.u_act1.rdata[1] setup            0.332 ns
   slack before repair                   -0.137 ns
   slack after repair                    +0.376 ns

Table 1 gives the placed slacks with ideal clocks.

.. table:: Table 1. Placed slack (ns), slow corner

   ======== ================ =============== ==========
   Mode     Setup unrepaired Setup repaired  Hold
   ======== ================ =============== ==========
   mode_a   -0.137           +0.376          -0.391
   mode_b   +5.129           +5.129          -0.391
   shift    +2.944           +2.944          -0.391
   ======== ================ =============== ==========

The hold misses are the SRAMs' input hold with ideal clocks; they are left to
the repair after the clock tree. The eight chains hold 490 to 491 flops each in
the core domain, 465 in the observation domain and 42 in the register port.
Sign-off's size, equivalence, RTL, structure and crossing checks passed on
this placed layout. The record SRAM read path stays the tightest in the block
and is watched through the clock tree.
