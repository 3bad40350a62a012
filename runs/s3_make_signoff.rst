=======================================
S3 make signoff from a clean checkout
=======================================

``make signoff`` ran in a fresh clone of commit 285fe1e with an empty build
folder. It synthesized, placed, built the clock trees, routed, ran the ECO
stage, wrote the GDS and views, ran the whole sign-off and then the project's
own scripts. The layout came out identical to S2's, and every figure equalled
the recorded ones.

::

   SIGNOFF PASS flamingo_dpd: 30 passed; not applicable: frozen, rebuilt,
   levels, faults
   PASS  record       20 of 20 items passed

The worst setup path in ``mode_a`` at the slow corner is the record SRAM read:

::

   Startpoint: u_cap.u_fb1.u_sram
   Endpoint: u_cap.u_fb1.rdata[12]$_DFFE_PP_
        u_cap.u_fb1.u_sram/A_DOUT[12]           6.7722    8.7597
                                                          9.1339   data arrival time
                                      -0.3190             9.7600   library setup time
                                                          0.6260   slack (MET)

The worst hold is +0.105 ns at the fast corner. Table 1 lists the project's
own scripts on this layout.

.. table:: Table 1. Own scripts

   ====================== ===============================================================
   Script                 Result
   ====================== ===============================================================
   check-clock-tree       PASS: 2.219 / 2.139 ns insertion (A / B, slow), skew 0.345 ns;
                          SRAM clock lead 0.195 to 0.298 ns over their feeding registers
   check-rate-switch      PASS at slow and fast: shortest pulse 4.069 ns after the
                          steady duty-cycle distortion; raw 4.056 ns at the switch
                          output and 4.036 ns at the test-mux output (slow)
   check-scan-shift       PASS at slow and fast: eight chains, three patterns each
   check-power            PASS: idle 3.273 mW against 44.830 mW full load, 7.3%
   sim-x                  PASS: no control output unknown after reset
   ====================== ===============================================================

Coverage was 100% of lines and branches and 28 of 30 and 17 of 20 mutants were
caught. The run took about 24 minutes: 3 for the build, 12 for the sign-off
and 9 for the scripts.

A run with ``--release`` on the same layout, which allows nothing open, also
ended ``SIGNOFF PASS flamingo_dpd: 30 passed``.
