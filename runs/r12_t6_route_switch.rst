==================================================
R12 Derivative: route, ECO and the switch trim
==================================================

``make t6`` built the derivative from its sources to the GDS and views at
commit c284db6, every layout step at eight threads, on the placement of R10 and
the clock tree adopted in R11 (core root gates at the core root). Its layout is
the one committed in ``views/t6/`` and ``doc/layout_t6.png`` (commit 4e5b45b),
and the one that the sign-off run S11 judged.

Route
=====

Global routing began with an overflow of 9,854 tracks on 7,940 gcell edges and
ended, after its rip-up passes, with no gcell edge short of tracks. Detailed
routing closed with no violation, no antenna violation and no wiring fault,
2,920,371 um of wire. The flow's own timing, with the platform's extraction,
read at each step:

.. table:: Table 1. Flow timing of the derivative, ns

   ============================ ====== ====== ====== ====== ====== ======
   Step                         A slow B slow S slow A fast B fast S fast
   ============================ ====== ====== ====== ====== ====== ======
   Setup, global route          +0.468 +5.539 +1.574 +2.925 +6.749 +2.867
   Hold, global route           +0.113 +0.113 +0.113 +0.004 +0.002 +0.021
   Setup, routed                +0.431 +5.412 +1.506 +2.909 +6.734 +2.842
   Hold, routed                 +0.159 +0.159 +0.159 +0.032 +0.033 +0.040
   ============================ ====== ====== ====== ====== ====== ======

A is ``mode_a``, B ``mode_b`` and S ``shift``. The routed layout met setup and
hold in every mode at both corners, so the ECO stage had nothing to repair.

Switch trim
===========

DR-D4 asked for the trim of 1.0 (run R5) to be extended by changes whose steps
between the slow and the fast corner differ from the gates'. The derivative's
ECO stage therefore offers, beside the NAND2 sizes and input order of the
switch and of the test-mux gate that loads it, the next smaller and larger
size of each buffer between the ``clk_a`` pin and the switch (``input48``, the
port buffer, and ``clkbuf_0_clk_a``). Each option is measured alone on the
routed layout, every combination is predicted, and in each round the eight best
predictions are measured together; the best is routed, extracted and measured
again, for up to eight rounds, and the best routed configuration is kept. 1.0's
trim sized the gates only and left the buffers alone, since routing their
long nets again moved the result by up to 5 ps.

The first build of this run stopped in the ECO: ``input48`` at
``sg13g2_buf_16`` grew over the core root gate beside it, which the placer may
not move, and legalization failed. A buffer size is now offered only where its
grown footprint covers no fixed or firm cell (commit c284db6), which removed
``input48``'s larger size; 1.0's gates keep every size.

.. table:: Table 2. Rise minus fall delay from the clk_a pin, ps

   =========================== ============ ============ ============ ============
   Configuration               Switch slow  Switch fast  Mux slow     Mux fast
   =========================== ============ ============ ============ ============
   Before the trim             +10          -1           +13          -2
   Round 1                     +3           -1           +11          -3
   Round 2 (kept)              +0           -1           +1           -2
   Round 5                     -1           +0           +1           -1
   Best of the eight rounds    +0           -1           +1           -2
   =========================== ============ ============ ============ ============

No routed configuration reached 0 ps at both corners. Round 2 (0 and -1 ps)
and round 5 (-1 and 0 ps) are each 1 ps off at one corner, and the first of
them was kept. Round 5 resized ``clkbuf_0_clk_a`` together with two gates; the
buffer sizes moved the slow and fast figures by different steps, as intended,
but by no step small enough to cancel the last picosecond at both corners. The
trim's log is ``build/t6/final/eco.log`` and its summary
``build/t6/final/summary.txt``.

The rate-switch check on this layout (``make t6-checks``) gave the figures of
Table 3.

.. table:: Table 3. Rate-switch check of the derivative

   ================================= ============ ============
   Figure                            Slow         Fast
   ================================= ============ ============
   Switch output, high / low (ns)    4.069/4.069  4.070/4.068
   Shortest switch pulse (ns)        4.069        **4.068**
   After core resets, shortest (ns)  4.069        **4.068**
   Test-mux output, shortest (ns)    4.068        4.067
   Timing-check violations           **2**        0
   ================================= ============ ============

The fast corner misses the 4.069 ns limit by 1 ps, as the trim's -1 ps
foresaw, and the slow corner meets it. The two violations at the slow corner
are setup checks of ``u_clocking.u_core_switch.u_a_sync1`` (0.104 ns short)
and ``u_clocking.u_rst_core.u_stage2`` (0.044 ns short), flops that sample the
asynchronous select and core reset. The check's select and reset phases were
chosen from a sweep on the 1.0 layout (``tests/rate_switch/rate_switch_tb.v``),
and on the derivative's delays a select change and a reset assertion fall
inside those windows. The phases were not swept again for the derivative, so
the check fails on them as its bench says it will; the miss of the pulse
stands in ``signoff/pending``.

DR-D4 was the third attempt at the pulse (after the NAND2 stages and 1.0's
trim over every routed gate configuration, run R5), and it differs from 1.0's
in the buffer sizes and in routing each of the eight best predictions of each
round. It too stopped 1 ps short at one corner.
