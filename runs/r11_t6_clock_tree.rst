=========================================
R11 Derivative: clock tree against budget
=========================================

The specification's budget (section 10.4, Table 25) takes the derivative's
core insertion delay to 2.65 ns at the slow corner, 50 ps under the cap. The
first clock tree on the derivative's placement ran with 1.0's settings, and
four trials then changed one thing each on the same placed database. Every
trial ran the clock-tree and routing steps at eight threads, and its routed
layout was extracted with the kit's rules, which the views and sign-off also
use, and measured with ``tests/clock_tree/measure.tcl`` in mode A at the slow
corner. The same measurement gave 2.671 ns on 1.0's routed layout, against
2.680 ns at sign-off.

.. table:: Table 1. Trials on the derivative's placement

   ==== ======================================== ============ ========== ================
   Run  Change                                   Insertion    Skew       Setup at route
   ==== ======================================== ============ ========== ================
   A    none, 1.0's settings                     2.242 ns     0.336 ns   +0.079 ns
   B    C and D together                         2.441 ns     0.318 ns   +0.101 ns
   C    non-default rule on every trunk level    2.245 ns     0.335 ns   -0.001 ns
   D    root-gate buffers ``sg13g2_buf_16``      2.445 ns     0.311 ns   +0.298 ns
   E    core root gates beside the test mux      2.154 ns     0.371 ns   +0.248 ns
   ==== ======================================== ============ ========== ================

Setup is the flow's own figure at global-route parasitics and the platform's
extraction, which reads lower than sign-off. Run A already came 0.43 ns under
1.0. Its tree drove the three root gates through one ``sg13g2_buf_8`` level,
where 1.0 had two ``sg13g2_buf_4`` levels (0.369 ns), and its trunks were six
and seven levels deep where 1.0's latest branch had eight. The tree builder
chose both on the new placement, so they are results, not changes that the
flow asks for.

The trunk rule of C changed nothing. The ``sg13g2_buf_16`` of D doubles the
load of the ``sg13g2_slgcp_1`` that drives it, and the engine branch lost
0.2 ns, which also rules out B. E places the three core root gates at the core
root, beside the test mux, rather than at the centroids of their sinks. The
engine gate then hangs on the test-mux net itself, the actuator gate behind
one tree buffer, and each branch starts from the root. It gained 88 ps over
A, more than the 60 ps that the plan asked of a named change, and was adopted
(``gates_at_core_root`` in ``flow/flow_lib.tcl``, used by ``flow/cts.tcl``).

Table 2 gives E's stages for a register of the actuator branch and the stages
of 1.0's latest sink.

.. table:: Table 2. Stages, mode A, slow corner

   ================================================= ========= ========= ==============
   Stage                                             1.0 (ns)  Budget    E, ``u_act``
   ================================================= ========= ========= ==============
   Pin, port tree buffer and wire to the port buffer 0.191     0.20      0.210
   Port buffer ``sg13g2_buf_8``                      0.144     0.15      0.190
   Switch, two NAND2                                 0.158     0.16      0.153
   Test mux, two NAND2                               0.184     0.19      0.192
   Root net                                          0.369     0.30      0.168
   Root gate ``sg13g2_slgcp_1``                      0.188     0.19      0.190
   Gate buffer                                       0.148     0.15      0.195
   Trunk                                             1.095     1.12      0.641
   Leaf buffer and register clock pin                0.203     0.19      0.159
   Total                                             2.680     2.65      2.098
   ================================================= ========= ========= ==============

The latest sink of E is a register of the ungated branch in ``u_regs`` at
2.154 ns, behind two root-net buffers and eight trunk levels. The earliest is
``u_im0``'s write clock at 1.783 ns, which keeps the SRAM clock pins ahead of
the registers that feed them (section 9.6). The final figures of the adopted
tree are those of the sign-off run S11.
