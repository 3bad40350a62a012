==================================
E1 Clip flag ECO on the 1.0 layout
==================================

The release 1.1 clip flag and count (Interface Specification, section 3.6) were
put into the routed 1.0 database by ``make eco-clip`` (``doc/eco_clip.rst``),
and the ECO layout was signed off with ``signoff/flamingo_dpd_clip.toml``. The
start database is the 1.0 build of commit 791bac5, whose RTL, constraints and
layout scripts are those of every later commit. The final ECO script and
patches are those of commit 3c5701c.

The patched RTL synthesizes to 41,277 cells against 40,998 for 1.0. The patch
tool proved 17 register inputs changed, as Table 1 of the ECO plan expects
(``read_data`` bits 0 to 15 and ``irq_level``), found 19 new registers, and
copied 243 logic cells and 8 inverters, reusing 129 routed nets after 190
proofs. The rounding stage's saturation logic was reused whole, so the new clip
bit cost one gate. The ECO then removed 148 cells left without a load.

Clock leaves
============

The first tries put the new flops on the clock tree and failed as follows.

- All 18 new register-file flops on the reference register's leaf: the leaf
  buffer drove 26 sinks against the Liberty fanout limit of 8.
- Each flop on the nearest leaf of the same root with room: the counter's bits
  landed on leaves near the root, and hold failed by 0.167 ns at the slow corner
  (``clip_count[15]`` launched at 1.390 ns, ``clip_count[0]`` captured at
  2.627 ns). Hold repair then took the ECO to 421 added cells.
- Leaves within 40 ps of the reference's arrival: only 15 free places on such
  leaves, for 18 flops, most of them far from the register file.

The script now fills leaves with room within 100 um and 40 ps, and adds one
copy of the reference's leaf buffer on its parent net for each eight flops left
over. Two were added, and the parent net drives 8 sinks with them.

First sign-off and fixes
========================

The first whole sign-off of the ECO layout failed five checks::

   FAIL  structure    fail drivers: 1 nets with drivers that can fight ...: _408_
   FAIL  equiv        19 of 3505 registers' next states differ from the synthesised netlist:
                      u_act.u_input.clk_en_q, u_act.u_input.swap_q, u_regs.u_core.clip_count[0] ...
   FAIL  parasitics   40 of 48354 loaded nets have no or partial parasitics (unrouted or open?):
                      clknet_leaf_29__416_, clknet_leaf_30__416_, eco_clip_clknet_1 ...
   FAIL  bench        11 of 19 items passed ... STATUS 00000120, expected 20 in bits 7:1
   FAIL  gatesim      6 of 24 items passed ... COEF_ACTIVE[0] reads 00000400, expected 080007ff

Synthesis had named the output net of the new ``clip_q`` ``_408_``, the name of
the routed ``swap_cmd`` net, so the new flop drove ``swap_cmd``. New register
outputs are now named after their register, and the script stops on a net that
exists already. The new instances and nets had kept their brackets as bus
indices, where the database escapes them, so sign-off's parasitics missed
every net that touched them; the patch now writes database names. The bench
failures were the 1.0 bench's expectations, before the testbench patch. A
later repair round cut the wires of cells it had not changed, which left them
unrouted; only cells changed in a round are routed again now.

With those fixed, sign-off read +0.055 ns of setup slack on the new counter's
increment path, which the flow's own extraction had put at +0.279 ns. Setup is
now repaired to 0.3 ns in the flow's timer, on new cells only, and sign-off
reads +0.442 ns.

Result
======

The final sign-off gave SIGNOFF PASS with 32 checks::

   PASS  frozen       6 of 6 items passed, 523 s
           note: placement: frozen.except allows 148 changes
           note: clock_tree: frozen.except allows 21 changes
   PASS  goals        7 of 7 items passed, 0 s
   PASS  bench        19 of 19 items passed, 150 s
   PASS  coverage     3 of 3 items passed, 400 s
   PASS  mutants      2 of 2 items passed, 836 s
   PASS  equiv        6 of 6 items passed, 249 s
   PASS  rtl          7 of 7 items passed, 1040 s
   PASS  slack        63 of 63 items passed, 232 s
   PASS  drc          3 of 3 items passed, 1046 s
   PASS  faults       6 of 6 items passed, 160 s
   SIGNOFF PASS flamingo_dpd_clip: 32 passed; not applicable: levels, record
   figures: cells_added=290 cells_removed=148 cells_resized=0 cells_moved=0 nets_rerouted=915

Table 1 compares the ECO layout with the 1.0 layout. Slack is sign-off's, with
extracted parasitics and 5% OCV. Insertion delay and skew come from the clock
tree check, and the power split from the power check, standard cells only at
the typical corner.

.. table:: Table 1. Release 1.0 and the ECO layout

   ======================================= ================ ================
   Figure                                  1.0 (S8)         ECO (E1)
   ======================================= ================ ================
   Setup, ``mode_a``, slow / fast          +0.612 / +2.982  +0.442 / +2.967
   Setup, ``mode_b``, slow / fast          +5.198 / +6.806  +5.154 / +6.792
   Setup, ``shift``, slow / fast           +0.968 / +2.658  +0.951 / +2.652
   Hold, ``mode_a``, slow / fast           +0.245 / +0.093  +0.245 / +0.093
   Hold, ``mode_b``, slow / fast           +0.245 / +0.093  +0.245 / +0.093
   Hold, ``shift``, slow / fast            +0.326 / +0.104  +0.326 / +0.104
   Insertion delay, A slow / B slow (ns)   2.680 / 2.664    2.684 / 2.665
   Skew, slow / fast (ns)                  0.361 / 0.177    0.364 / 0.178
   Idle / full-load standard-cell power    3.18 / 46.21 mW  3.357 / 46.405 mW
   Idle share of full load                 6.9%             7.2%
   Full-load power with SRAMs              59.858 mW        60.092 mW
   Synthesized cells                       40,998           41,277
   Placed cells                            47,826           47,968
   ======================================= ================ ================

The worst setup path of ``mode_a`` is now the count register's 16-bit
increment, from ``clip_count[1]`` to ``clip_count[12]``, which synthesis built
as a ripple chain. Hold is unchanged at every corner.

The project's checks ran on the ECO layout (``make eco-clip-checks``): the
clock tree check passes in both modes at both corners with 2,985 sinks, the
scan shift passes through the eight unchanged chains (3,448 flops) at slow and
fast, and the power check passes at 7.2%. The rate-switch check fails on the
1 ps that stands in ``signoff/pending`` for 1.0, 4.068 ns at the switch output,
since the ECO leaves the switch untouched. The four-state run and the
extra-rule DRC of the ECO layout are given in the run record of the clean
checkout, S10.
