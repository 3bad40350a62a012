=====================================
Flamingo-DPD 1.1 Clip Flag ECO Plan
=====================================

1 Change
========

Release 1.1 adds the output clip flag and count of the Interface
Specification, section 3.6, to the routed 1.0 layout as a functional ECO. The
1.0 RTL, constraints, flow scripts and sign-off configuration stay as they are,
and ``make`` still rebuilds the 1.0 database and runs its sign-off as before. The RTL and
testbench changes are the patches in ``eco/clip/``, which make applies to
copies under ``build/eco_clip/src``.

Table 1 lists the registers that the change adds or alters.

.. table:: Table 1. Registers of the change

   ======================================= ======= ============================================================
   Register                                Bits    Change
   ======================================= ======= ============================================================
   ``u_act.u_round.clip_q``                1       new, gated actuator clock, set with each saturated sample
   ``u_regs.u_core.clipped_flag``          1       new, ``STATUS`` bit 8, W1C
   ``u_regs.u_core.irq_en_clipped``        1       new, ``IRQ_EN`` bit 8
   ``u_regs.u_core.clip_count``            16      new, saturating count, cleared with the flag
   ``u_regs.u_core.read_data``             0-15    read multiplexer gains ``CLIP_COUNT``, the two bit-8 fields and
                                                   the ``ID`` version 2
   ``u_regs.u_core.irq_level``             1       OR gains the clip term
   ======================================= ======= ============================================================

The rounding stage already forms the saturation conditions ``over_re`` and
``over_im`` for its output multiplexer, so the new clip bit reuses that logic
and costs one gate. Every new register sits on the ungated core clock except
``clip_q``, which sits beside the rounded sample on the actuator's gated clock.

2 Method
========

The ECO starts from the routed, filled and signed-off 1.0 database and runs no
synthesis of its own. Its steps are:

1. The patched RTL is synthesized with the 1.0 synthesis script.
2. ``flow/eco_patch.py`` compares the synthesized netlist with the netlist of
   the routed database. Registers that the database lacks are new. For the
   register groups named in ``eco/clip/scope.txt`` every input of every
   register is compared by an equivalence proof (z3) over the register, port
   and macro outputs, and an input whose function differs is changed.
3. The fan-in cone of each new or changed input is copied from the synthesized
   netlist, down to register, port and macro outputs. Where a net of the cone
   is proved equal to a net of the routed database, or to its complement, that
   net is reused (through an inverter for a complement) and the copy stops
   there. Random simulation over 1,024 patterns picks the candidates, the
   nearest net with fewer than eight loads first, and only a proof admits one.
4. ``flow/eco_clip.tcl`` applies the patch to the database by instance and net
   name. A new register takes the reset net of an existing register of the
   same clock and reset, named in the patch, and its clock as section 4 gives.
   Cones that the reconnection leaves without a load are removed, with their
   antenna diodes.
5. New cells start at the centroid of the placed cells they connect to. Fillers
   are removed within 12 um and two rows of each new cell, and the new cells are
   legalized with every other cell locked, so no start cell moves.
6. The nets of the new cells are routed incrementally and the gaps filled again.
   While the extracted design shows a setup, hold, slew, capacitance or fanout
   violation, repair runs with every start cell held at its size, and the
   changed nets are placed and routed again, up to two rounds.
7. The ECO database, DEF, netlist, GDS and views are written under
   ``build/eco_clip``.

3 Scan
======

The new registers stay off the scan chains, as plain flops. The eight chains,
their order and their lengths (Integration Notes, Table 11) are unchanged, and
the scan-shift check runs on the ECO layout through all of them. In shift, with
the core reset held inactive from its pin, the new flops take their functional
inputs at each ``scan_clk`` edge, which disturbs no chain.

The cost is coverage. The 19 new flops can be neither loaded nor observed by
scan, so stuck-at faults on them and on the counter logic that only they
observe are not testable by scan. In a capture cycle they are unknown sources
for a pattern generator, which reach ``read_data`` and ``irq_level`` unless
``rst_core_n`` clears them first. The read multiplexer and interrupt changes
themselves are observed through ``read_data`` and ``irq_level``, which stay scan
flops.

4 Clock tree and hold
=====================

The 1.0 tree was built to the Liberty fanout limit of eight sinks a leaf, so
few leaves have room. Each new register joins a leaf of its reference
register's clock root that lies within 100 um, drives fewer than eight sinks and
whose clock arrives within 40 ps of the reference's leaf at the slow corner.
Leaves near the root arrive over 1 ns early, and a first try that spread the
counter over them missed hold by 0.17 ns. Registers left over get a new leaf
buffer, a copy of the reference's leaf buffer on the same parent net, for each
eight of them. No existing clock cell is changed or moved.

Insertion delay and skew are measured again on the ECO layout, since the 1.0
tree meets the 2.7 ns limit with 20 ps to spare at the slow corner. Hold is
repaired at both corners with the 1.0 margin of 0.05 ns, and sign-off times
every path of the ECO layout, changed or not.

5 Frozen layout and goals
=========================

The ECO sign-off configuration, ``signoff/flamingo_dpd_clip.toml``, includes
the same locked limits, runs every check on the patched RTL, bench and ECO
layout, and compares the ECO layout with the routed 1.0 DEF. Table 2 gives what
stays frozen and the ECO's own goals. The exceptions stand in the configuration's
``[frozen]`` table with their reason.

.. table:: Table 2. Frozen items and goals

   ============================ ======================================================================
   Item                         Rule
   ============================ ======================================================================
   Pins, pin order, outline     unchanged
   Placement                    no start cell moved; the removed dead cells are listed by name
   Clock tree                   unchanged but for the new flops and their two new leaf buffers, listed by
                                name
   Cells added                  at most 300, repair buffers and delay cells included
   Cells moved                  none
   Table 1 of the README        every target met again on the ECO layout
   ============================ ======================================================================
