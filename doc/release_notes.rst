===========================
Flamingo-DPD Release Notes
===========================

1 Release 1.1
=============

1.1 Change
----------

Release 1.1 adds an output clip flag and count to release 1.0. The actuator's
rounding stage saturates each output word to 16 bits, and in 1.0 nothing at the
ports or registers showed it, so host software that adapts the coefficients
could find an overdriving set only by searching a capture for full-scale words.
Release 1.1 adds ``STATUS`` bit 8 ``CLIPPED`` (W1C), ``IRQ_EN`` bit 8, the
read-only ``CLIP_COUNT`` at 0x00A, a saturating 16-bit count of the clipped
output samples, and ``ID`` version 2 (Interface Specification, section 3.6).
Nothing else of the block's function, ports, pins, timing constraints or modes
changes.

1.2 How it was made
-------------------

Release 1.1 is a functional ECO on the routed 1.0 database, as a late change to
a hardened block is made. The 1.0 RTL, constraints, flow scripts and sign-off
configuration are unchanged, and ``make`` still rebuilds the 1.0 database and
runs its sign-off as before. The RTL and testbench changes are patches in ``eco/clip/`` that make
applies to copies. The patched RTL is synthesized with the 1.0 script, and
``flow/eco_clip.tcl`` copies the fan-in cones of the new and changed registers
into the routed 1.0 database, reusing routed nets that an equivalence proof
shows to carry the same function, removes the cells left dead, places the new
cells with every other cell locked, routes the changed nets, repairs them and
writes the ECO database, GDS and views (``doc/eco_clip.rst``, run E1). The 19
new flops stay off the scan chains, whose lengths are unchanged. The change has
its own sign-off configuration, ``signoff/flamingo_dpd_clip.toml``, with the
same locked limits, a frozen table on the 1.0 layout and goals of at most 300
cells added and none moved.

1.3 Figures
-----------

Table 1 compares the ECO layout with release 1.0. The figures of both come from
the sign-off and the project's checks of run S10, a ``make signoff`` from a
clean checkout that built both layouts.

.. table:: Table 1. Release 1.1 against 1.0

   ======================================= ================ ================
   Figure                                  1.0              1.1
   ======================================= ================ ================
   Setup, ``mode_a``, slow / fast          +0.612 / +2.982  +0.442 / +2.967
   Setup, ``mode_b``, slow / fast          +5.198 / +6.806  +5.154 / +6.792
   Setup, ``shift``, slow / fast           +0.968 / +2.658  +0.951 / +2.652
   Hold, every mode, slow / fast           +0.245 / +0.093  +0.245 / +0.093
   Insertion delay, A slow / B slow (ns)   2.680 / 2.664    2.684 / 2.665
   Skew, slow / fast (ns)                  0.361 / 0.177    0.364 / 0.178
   Idle share of full-load power           6.9%             7.2%
   Full-load power with SRAMs              59.86 mW         60.09 mW
   Synthesized / placed cells              40,998 / 47,826  41,277 / 47,968
   ECO cells added / removed / moved       n/a              290 / 148 / 0
   ======================================= ================ ================

Slack is in nanoseconds, sign-off's, with extracted parasitics and 5% OCV; the
hold figures of ``shift`` are +0.326 and +0.104 ns on both layouts.

1.4 Limits
----------

Release 1.1 is not signed off either. The rate-switch pulse is missed by 1 ps
on the ECO layout as on 1.0, since the ECO does not touch the clock switch, and
it stays in ``signoff/pending``. The 19 new flops are outside the scan chains,
so the clip logic is not covered by scan test, and in a capture cycle they are
unknown sources to a pattern generator. The setup slack of ``mode_a`` falls
from +0.612 ns to +0.442 ns, on the new count register's increment path, and
the core insertion delay rises by 4 ps to 2.684 ns, inside
its 2.7 ns limit. The other limits of release 1.0 (section 2.4) stand.

2 Release 1.0
=============

2.1 Release
-----------

Release 1.0 of ``flamingo_dpd`` is the Volterra predistortion actuator and
observation capture block in IHP SG13G2, built with four Volterra terms and
eight SRAMs on a die of 1,642.56 by 1,270.08 um. It is commit 111ea5a, and its
figures come from run S5, a ``make signoff`` from a clean checkout, and run S6,
a release run of the sign-off on the same layout.

Release 1.0 is not signed off. The sign-off command passes, but one target of
the specification is missed by 1 ps and stands in ``signoff/pending``: the
shortest raw pulse at the clock switch output during a rate switch is 4.068 ns
against half a ``clk_a`` period, 4.069 ns (section 2.4).

2.2 Contents
------------

The release holds the RTL and its testbench, the constraints of ``mode_a``,
``mode_b`` and ``shift``, the flow from synthesis to GDS with its ECO stage,
the sign-off configuration, the project's own checks and the documents. The
views that chip integration receives are built by ``make views`` from the
final layout. Table 2 lists them.

.. table:: Table 2. Hand-off views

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

2.3 Measured figures
--------------------

Table 3 gives the main figures of run S5. Table 1 of the README sets every
target against its result.

.. table:: Table 3. Figures of run S5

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

2.4 Known limits and open items
-------------------------------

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

2.5 Rebuilding
--------------

From a clean checkout with the installed tools and the kit::

   make signoff

builds every result from the RTL to the GDS and the views, the 1.1 ECO layout
and its views included, runs the sign-off, DRC with the kit's extra rules and
the project's own checks on both layouts, and fails if any of them fails. ``make ci`` runs the continuous-integration steps, and
``make reduce-six`` the six-term reduction.
