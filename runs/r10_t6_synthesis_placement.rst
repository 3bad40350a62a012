====================================================
R10 Derivative: first synthesis and placement at six
====================================================

The six-term derivative ``flamingo_dpd_t6`` was synthesized from the copies
of ``rtl/`` with the clip patches and the patches of ``eco/t6`` (``make
t6-synth``), and placed on an outline derived from its own scan-inserted
netlist (``make t6-place``). Both ran at commit fcbdb79, with eight threads.

.. table:: Table 1. Synthesis by unit, before scan insertion

   ============ ======== ========== ================
   Unit         Cells    Registers  Release 1.1
   ============ ======== ========== ================
   ``u_act``    25,552   1,243      17,120
   ``u_acc``    22,368   1,663      19,479
   ``u_cap``    3,298    757        3,315
   ``u_regs``   1,567    322        1,293
   clocking     49       20         49
   top          27       0          29
   Total        52,861   4,005      41,285
   ============ ======== ========== ================

Synthesis took 16 s. Its own estimate with ideal clocks missed by 0.885 ns on
the same path as 1.0's first synthesis (the filter's ``sum_low_im`` in
``u_acc``), and the adder tree's last stage came second among the actuator's
endpoints at -0.720 ns. Placement repair removes both in 1.0, so the RTL was
frozen without a further tree stage and the floorplan derived the outline:

::

    outline: standard-cell area, scan inserted       711731.1 um2
    outline: placeable area at 52%                1368713.6 um2
    outline: core 1715.04 x 1319.22 um (1.300:1)             2262515.1 um2
    outline: utilization as defined                    52.17 %
    spares: 40 clusters of 13 cells at a 150 um pitch, 7039.9 um2 of cells
    scan swap: 3969 flip-flops replaced, 36 kept plain

Table 2 gives the placement in mode A at the slow corner, against 1.0's.

.. table:: Table 2. Placement, mode A, slow corner

   ================================= ================ ================
   Figure                            1.0 (S10)        Derivative
   ================================= ================ ================
   Setup WNS before repair           -0.239 ns        -0.094 ns
   Setup WNS after repair            +0.337 ns        +0.372 ns
   Hold WNS, ideal clocks            -0.345 ns        -0.385 ns
   Scan chains, core / obs / cfg     490 / 465 / 42   577 / 465 / 42
   ================================= ================ ================

A first placement without spare cells gave +0.396 ns. The 19 flops of the
clip flag and count went to core chain 3. ``make t6-regions`` gave the region
table of the specification (Table 24). The same flow, rerun on 1.0 after the
block name became a setting, wrote byte-identical synthesis, floorplan and
placement files (SHA-256 ``fd592ea9``, ``67e32881``, ``a94cd8b6``, as in run
S10).

Not checked here: timing with a clock tree, which run R11 gives.
