======================================
R3 Clock trees and the SRAM clock lead
======================================

The first tree balanced the twelve SRAM clock pins with the registers that
feed them: the SRAM pins arrived at 2.106 ns and their registers at 2.108 to
2.126 ns. That leaves the SRAMs' input hold (about 1.1 ns at the slow corner)
to delay cells alone, which the specification's budget does not allow
(DR-11).

The clock-tree stage now gives the SRAM clock pins a latency of -0.25 ns before
the tree is built and removes it afterwards, so the tree builder makes a real
lead. Table 1 compares the two runs at the slow corner in ``mode_a``.

.. table:: Table 1. Clock tree, slow corner

   ============================== ============ =============
   Figure                         Balanced     With lead
   ============================== ============ =============
   SRAM lead over feeding regs    -0.020 ns    0.195-0.298 ns
   Setup WNS after the tree       n/a          +0.396 ns
   Hold WNS, slow / fast          n/a          +0.217 / +0.100 ns
   ============================== ============ =============

The project's clock-tree check (``tests/clock_tree/measure.tcl``) on the
routed layout gives the insertion delay from the clock pins through the switch,
test mux and root gate to every register and SRAM clock pin:

.. table:: Table 2. Core insertion delay and skew

   ========== ================== ==========
   Mode       Insertion (ns)     Skew (ns)
   ========== ================== ==========
   A, slow    2.219              0.345
   A, fast    0.946              0.155
   B, slow    2.139              0.345
   B, fast    0.912              0.155
   ========== ================== ==========

The limits are 2.7 ns and 0.6 ns. Most of the slow-corner skew is the SRAM
lead itself. The check was shown failing on a layout with a delay cell ahead
of the ``u_re0`` clock pin (2.917 ns, 0.737 ns) and on one with a leaf clock
buffer removed.
