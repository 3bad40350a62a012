==============================
Flamingo-DPD 1.0 Release Notes
==============================

1 Release
=========

Release 1.0 of ``flamingo_dpd`` is the Volterra predistortion actuator and
observation capture block in IHP SG13G2, built with four Volterra terms and
eight SRAMs on a die of 1,642.56 by 1,270.08 um. It is tagged at the commit
named in the README, and its figures come from run S5, a ``make signoff`` from a
clean checkout, and run S6, a release run of the sign-off on the same layout.

Release 1.0 is not signed off. The sign-off command passes, but one target of
the specification is missed by 1 ps and stands in ``signoff/pending``: the
shortest raw pulse at the clock switch output during a rate switch is 4.068 ns
against half a ``clk_a`` period, 4.069 ns (section 4).

2 Contents
==========

The release holds the RTL and its testbench, the constraints of ``mode_a``,
``mode_b`` and ``shift``, the flow from synthesis to GDS with its ECO stage,
the sign-off configuration, the project's own checks and the documents. The
views that chip integration receives are built by ``make views`` from the
final layout. Table 1 lists them.

.. table:: Table 1. Hand-off views

   ============================================ ====================== ==============
   View                                         Where                  Committed
   ============================================ ====================== ==============
   GDS                                          ``build/final``        no
   abstract LEF                                 ``views/``             yes
   scan-inserted netlist, with and without      ``build/views``        no
   supply pins
   SDC of each mode, standing alone             ``views/``             yes
   Liberty models of the three modes at slow,   ``views/``             yes
   typical and fast
   SPEF of each corner                          ``build/views``        no
   ============================================ ====================== ==============

The committed views are compared with the ones just built by the sign-off's
rebuilt check.

3 Measured figures
==================

Table 2 gives the main figures of run S5. Table 1 of the README sets every
target against its result.

.. table:: Table 2. Figures of run S5

   ========================================== ==========================================
   Figure                                     Value
   ========================================== ==========================================
   Setup slack, slow corner, mode A / B /     +0.612 / +5.198 / +0.968 ns
   shift
   Hold slack, slow / typical / fast          +0.245 / +0.170 / +0.093 ns
   Core insertion delay and skew, slow        2.680 ns and 0.361 ns
   Actuator latency, sample rate              9 cycles, 2.000 cycles a sample
   Reduction, four terms / six terms          23,310 / 29,108 cycles (six terms in RTL
                                              simulation)
   Idle standard-cell power, mode A           6.9% of full load (3.18 mW against
                                              46.21 mW, typical corner)
   Full-load power with SRAMs                 59.86 mW (typical corner)
   Static IR drop                             0.10% (1.23 mV)
   Cells after synthesis                      40,998
   ========================================== ==========================================

4 Known limits and open items
=============================

- The shortest raw pulse at the switch output is 4.068 ns at the slow and fast
  corners, 1 ps under 4.069 ns. The switch and test muxes were rebuilt from
  NAND2 stages, and the ECO stage trims the gate sizes and pin order on the
  routed layout. The routed switch wires leave 1 ps of difference between the
  rise and fall delay that no available gate size or pin order cancels at both
  corners (run R5). The test-mux output reads 4.058 ns (slow) and 4.069 ns
  (fast).
- The core insertion delay is 2.680 ns at the slow corner, 20 ps inside its
  2.7 ns cap.
- The six-term reduction figure comes from an RTL simulation at six built
  terms, not from the built netlist, which has four.
- The SRAMs are checked as black boxes by DRC and LVS, and their timing rests
  on the kit's Liberty at each corner.
- Metal density is left to chip fill.
- The parasitics of every corner come from the kit's one nominal set of
  extraction rules.

5 Rebuilding
============

From a clean checkout with the installed tools and the kit::

   make signoff

builds every result from the RTL to the GDS and the views, runs the sign-off,
DRC with the kit's extra rules and the project's own checks, and fails if any
of them fails. ``make ci`` runs the continuous-integration steps, and
``make reduce-six`` the six-term reduction.
