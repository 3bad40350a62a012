===========================================
Flamingo-DPD 2.1 Clear-on-Read ECO Plan
===========================================

1 Change
========

Release 2.1 of ``flamingo_dpd_t6`` makes a read of ``CLIP_COUNT`` clear the
count and reads ``ID`` version 3 (0x44504436), as the Interface Specification,
section 3.6 and Table 2, defines. It is made in the metal layers alone on the
routed 2.0 database, with the spare clusters that 2.0 placed (Integration
Notes, section 9). The 2.0 sources, scripts and configuration stay as
released, so ``make t6`` still rebuilds the start database. The RTL and
testbench changes are the patches in ``eco/clear_on_read/``, which make applies
to copies of the derivative's built sources under
``build/t6_clear_on_read/src``.

The RTL change is in ``dpd_regs_core`` alone. A read executed at exactly
0x00A joins the count's clear, which was the ``STATUS`` write with bit 8 alone,
and the ``ID`` constant's version field becomes 3. The whole change is:

.. code-block:: verilog

   localparam [31:0] ID_WORD     = {24'h445044, 4'h3, TERMS_MAX};

   wire        read_count  = execute & ~access_write & (access_addr == 12'h00a);
   wire        clear_count = clear_clip | read_count;

   // in the count's always block
   else if (clear_count)
       clip_count <= {15'd0, act_clip};

The clear still loads the sample counted in its own cycle, so a clipped sample
in the cycle of a clearing read is counted as 1 after it. ``CLIPPED`` keeps its
own clear. Table 1 lists the register inputs whose function changes. No
register is added or removed.

.. table:: Table 1. Register inputs of the change

   ================================= =========== =========================================================
   Register                          Bits        Change
   ================================= =========== =========================================================
   ``u_regs.u_core.clip_count``      all 16      cleared by ``clear_count`` instead of ``clear_clip``
   ``u_regs.u_core.read_data``       1 (bit 4)   a read at 0x000 loads 1 (``ID`` version 3, 2 to 3 flips
                                                 bit 4 alone)
   ================================= =========== =========================================================

2 Method
========

The ECO runs no placement and adds no cell. Its steps are:

1. ``make t6`` rebuilds the routed 2.0 database, and its DEF and GDS are held
   to the SHA-256 sums of release 2.0 (``eco/clear_on_read/start.sha256``), so
   that the 2.1 metal layers are drawn on release 2.0's base layers. The
   patched RTL is synthesized with the derivative's synthesis script.
2. ``flow/eco_spare_patch.py`` compares the synthesized netlist with the
   netlist of the routed 2.0 database. Every register input of ``u_regs`` is
   compared by random simulation and, where that finds no difference, by an
   equivalence proof (z3) over register, port and macro outputs. The spare flops
   have no twin in the synthesized netlist and are left out of the register
   comparison. Any other register present in one netlist alone stops the script.
3. Counterexamples of each changed input (six each from z3) and 47 random
   neighbours of each are added to 1,024 random patterns. Changed inputs that
   differ in a shared pattern form one group.
4. For each group, every net in the fan-in of its inputs is tried as the point
   of change. Only the load pins of that net whose fan-out reaches the group's
   inputs alone may move, so no other register sees the change. The patterns
   give the value the moved pins need (1, 0 or free), and a network of NAND2,
   NOR2 and inverters, the spare clusters' gates, is searched over routed nets
   within 400 um that have fewer than eight loads and read only registers,
   ports and macros that the new netlist's inputs of the group read. A net of
   the cfg-domain pins can therefore not enter the count's logic, even where the
   logic blocks it while an access is executed. The old value of the point
   itself is offered first, so the change is built around it. The cheapest
   network (fewest gates, then fewest pins moved) that z3 proves correct for
   every input of the group is taken.
5. The gates go to the nearest clusters with the cell free.
   ``flow/eco_clear_on_read.tcl`` lifts ``dont_touch`` from those cells, cuts
   their inputs from the tie cells, connects them, moves the pins, destroys the
   wires of every changed net (Table 3), routes these nets again incrementally on
   Metal1 to Metal5 and extracts the result. It stops if any cell is added, removed,
   resized or moved. No repair runs.
6. The ECO database, DEF, netlist, GDS and views are written under
   ``build/t6_clear_on_read``.

3 Logic difference and spare cells
==================================

The figures of this section are those of run E3.

The counter's inputs form group 0. In the 2.0 netlist the net
``u_regs._0820_`` carries the inverted clear (``~clear_clip``) to three
loads. Two of them (``u_regs._2066_/A`` and ``u_regs._2067_/B``) feed only the
sixteen count registers, and the third (``u_regs._2479_``) feeds ``CLIPPED``.
The two count pins move to a new net that carries
``~(clear_clip | read_count)``, and ``CLIPPED`` stays on the old net. The
network reuses the 2.0 decodes ``u_regs._0115_`` (``execute`` in the register
window, bits 11:8 zero), ``u_regs._0148_`` (``~(access_write & u_regs._0115_)``,
part of the ``STATUS`` write decode) and ``u_regs._0255_`` (register index
0x0A). Three NAND2 gates build it:

.. code-block:: text

   eco_clear_0_3 = NAND(u_regs._0255_, u_regs._0148_)
   eco_clear_0_2 = NAND(u_regs._0820_, eco_clear_0_3)
   eco_clear_0_1 = NAND(u_regs._0115_, eco_clear_0_2)

Where ``u_regs._0115_`` is 0 no access is executed in the register window, so
``clear_clip`` is 0 and the output is 1. Otherwise the output is
``~clear_clip & ~(index 0x0A & ~access_write)``.

The ``ID`` bit forms group 1. The ``D`` pin of ``read_data[4]`` moves from
``u_regs._1148_``, the inverter of ``u_regs._1147_``, to
``NAND(u_regs._1147_, ~u_regs._0411_)``, which is the old input or
``u_regs._0411_``. That net is 1 when a read or write of index 0x00 in the
register window is executed, when ``read_data`` loads the ``ID`` word. A NAND2
and an inverter build it.

Table 2 gives the spare cells that the change takes. The clusters lie 73 to
154 um from the drivers of the changed nets, and the count registers sit near
(870, 752) um.

.. table:: Table 2. Spare cells used

   ======================== ================ =================== ======================
   Cell                     Master           Place (um)          Output net
   ======================== ================ =================== ======================
   ``spare_05_04_nand0``    sg13g2_nand2_2   (851.52, 748.44)    ``eco_clear_0_1``
   ``spare_05_04_nand1``    sg13g2_nand2_2   (854.40, 748.44)    ``eco_clear_0_2``
   ``spare_05_05_nand0``    sg13g2_nand2_2   (851.52, 899.64)    ``eco_clear_0_3``
   ``spare_04_05_nand0``    sg13g2_nand2_2   (701.28, 899.64)    ``eco_clear_1_1``
   ``spare_04_05_inv0``     sg13g2_inv_2     (718.56, 899.64)    ``eco_clear_1_2``
   ======================== ================ =================== ======================

Table 3 lists the nets that the patch changes, whose wires are destroyed and
routed again.

.. table:: Table 3. Nets changed

   ============================== ======================================================
   Net                            Change
   ============================== ======================================================
   ``eco_clear_0_1`` to ``_0_3``  new, three nets of group 0
   ``eco_clear_1_1``, ``_1_2``    new, two nets of group 1
   ``u_regs._0820_``              loses two pins, gains one spare input
   ``u_regs._1148_``              loses its only load
   ``u_regs._0115_``              gains one spare input (seven loads)
   ``u_regs._0148_``              gains one spare input
   ``u_regs._0255_``              gains one spare input
   ``u_regs._1147_``              gains one spare input
   ``u_regs._0411_``              gains one spare input (six loads)
   ``spare_05_04_tie0_lo``        loses four inputs, keeps ``spare_05_04_nor0``
   ``spare_05_05_tie0_lo``        loses two inputs
   ``spare_04_05_tie0_lo``        loses two inputs
   ``spare_04_05_tie1_lo``        loses one input
   ============================== ======================================================

These are 16 nets. The configuration's goal allows at most twice as many
rerouted nets, 32.

The inverter ``u_regs._2393_`` is left without a load. It stays in place with
its input on ``u_regs._1147_``, and its output net ``u_regs._1148_`` keeps a
driver and no wire. Its stuck-at faults are no longer observable, one cell of
the 2.0 scan coverage. Every tie cell keeps at least one load, and the unused
spare gates keep their inputs on their ties.

4 Timing
========

The counter's increment path was the worst mode A path of release 1.1. On
2.0 it has +2.58 ns at the slow corner in mode A (run S13, the worst setup
path into ``clip_count``), so the detour of the clear through two clusters
is not the first risk it would have been on 1.1. The change touches only
the clear and the read path. Setup in mode A and hold on the new nets at
the fast corner were watched first.

Table 4 gives the slack of the worst paths through the spare cells on the
extracted ECO layout (run E3). The figures come from the flow's own extraction
with the slow and fast Liberty views and nominal RC, which sign-off repeats with
its own extraction. The worst path in every mode runs from ``state[1]`` through
``u_regs._0411_`` and the new inverter and NAND2 into ``read_data[4]``. Shift
runs on the 40 ns ``scan_clk`` with the same path, and its hold figures equal
mode A's because hold does not depend on the period.

.. table:: Table 4. Paths through the spare cells, run E3

   ======== ========== ========== =========== ==========
   Mode     Setup slow Hold slow  Setup fast  Hold fast
   ======== ========== ========== =========== ==========
   mode_a   +1.849     +0.855     +5.364      +0.322
   mode_b   +9.743     +0.855     +13.258     +0.322
   shift    +32.755    +0.855     +36.270     +0.322
   ======== ========== ========== =========== ==========

All figures are in ns. The block's worst slacks are those of 2.0 in every mode
and corner: setup +0.431 ns in mode A, +5.412 ns in mode B and +1.516 ns in
shift at the slow corner, and hold +0.032 ns at the fast corner. They are taken
over every path of the block, so they include the paths to the old loads of
the rerouted nets in Table 3, whose wires changed. Sign-off times every path of
the ECO layout in the three modes at both corners with its own extraction.

5 Scan
======

No flop changes, so the eight chains, their order and their lengths
(Integration Notes, Table 16) are those of 2.0. The new gates lie in the
functional cones of the count registers and ``read_data``, which are scan
flops, so the gates are both controlled and observed by scan. In shift the
count registers load from their scan inputs and the change has no effect.

6 Frozen layout and goals
=========================

The 2.1 configuration, ``signoff/flamingo_dpd_t6_clear_on_read.toml``,
includes the locked derivative limits, runs every check on the patched RTL,
bench and ECO layout, and compares the layout with the routed 2.0 DEF. Table 5
gives what stays frozen and the ECO's goals.

.. table:: Table 5. Frozen items and goals

   ================================== ==============================================================
   Item                               Rule
   ================================== ==============================================================
   Ports, pins, pin order, outline    unchanged
   Base layers                        unchanged: the same cells in the same places, fill included
   Clock tree                         unchanged
   TopMetal1 and TopVia1              unchanged, which holds the grid's straps and their vias
   Cells added, removed, resized,     none
   moved
   Nets rerouted                      at most 32, twice the 16 nets of Table 3
   Equivalence                        ECO netlist against the synthesized patched RTL
   ================================== ==============================================================
