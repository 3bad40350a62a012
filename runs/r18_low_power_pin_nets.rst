====================================================
R18 Release 2.2 pin nets held as 2.1's: the abstract
====================================================

Run R17 left release 2.2's abstract equal to 2.1's in size, pins, pin order
and obstructions, but with the antenna figures of 206 of its 227 pins
changed, because those figures follow the cells and wires on each pin's net
and the new placement and routing had changed them. Three attempts had missed
(R17, section 3). This run is the fourth, with a different mechanism: the pin
nets are held as special nets while the routers work, and released as signal
nets afterwards.

1 Method
========

``flow/port_nets.tcl`` serves the tree, route and ECO steps of a build that
names a reference DEF (``CLOCK_PLACES``, only 2.2 does):

- At the tree step, after the tree is built, each of the 223 nets that joins a
  pin takes 2.1's cells with their masters and places; a repair cell of this
  run on the same pin stands in for 2.1's, and 2.1's own repair buffers and
  antenna diodes are made where missing (10 cells made, 227 held). This is the
  rebuild of the first R17 attempt.
- At the route step, before global routing, each pin net becomes a special
  net whose special wiring is 2.1's routed wiring of that net, segment by
  segment with its width and end extensions, each via at its point
  (3,415 shapes). Global and detailed routing then route around them and
  leave them alone. After detailed routing they are released: the special
  wiring is removed and the same wiring is drawn as the net's routed wiring.
- The ECO stage holds them the same way around each of its routing rounds, and
  the switch trim leaves the cells on pin nets alone (the buffer
  ``clkbuf_0_clk_a`` on the ``clk_a`` pin net is the only one it used to
  size).
- The placement legality check counts a held net's Metal1 wire over another
  cell as a fault whether or not their shapes meet (206 cells), so it runs
  with the nets released. The router does not judge the held shapes against
  the cells either, so ``tests/views/port_wires.py`` measures every Metal1
  shape of 2.1's pin-net wiring against the Metal1 pin and obstruction shapes
  of every cell of the new layout, except the pin of the net itself, at the
  layer's spacing of 0.18 um.

2 Results
=========

The trial ran on a copy of the build (``build/t6_lp4``) at six threads from
the tree step of the first R17 attempt, then ``make low-power-views-commit``
ran the same steps at eight threads at commit 14e4ca7 and wrote the same
final DEF byte for byte (SHA-256 prefix 36a83456).

.. table:: Table 1. Flow stages of 2.2 with held pin nets, against R17

   ============= ========================= =========================
   Stage         R17 setup / hold (ns)     R18 setup / hold (ns)
   ============= ========================= =========================
   clock tree    +0.117 / +0.100           +0.119 / +0.100
   global route  +0.479 / -0.027           +0.296 / -0.046
   routed        +0.362 / +0.042           +0.259 / +0.054
   ECO, final    +0.362 / +0.042           +0.259 / +0.054
   ============= ========================= =========================

Detailed routing ended with 0 violations, 0 antenna violations and 0 wiring
faults. ``make low-power-check-lef`` passes: the rebuilt
``views/t6_low_power/flamingo_dpd_t6.lef`` equals
``views/t6_clear_on_read/flamingo_dpd_t6.lef`` byte for byte. ``make
low-power-check-port-wires`` passes: 337 Metal1 shapes, 0 conflicts. The same
check on the R17 layout, whose pin nets were routed anew, reports 390
conflicts on 107 nets, and its selftest (``make check-port-wires-selftest``)
passes on a hand-written reference and fails with a short where another cell
stands under a held wire.

The sign-off's slack and electrical checks alone (``signoff run ... --only
slack,electrical``) gave setup +0.457 ns and hold +0.058 ns, against S16's
+0.578 and +0.045 ns. ``check-clock-tree``: insertion delay 2.494 ns in mode A
and 2.478 ns in mode B at the slow corner (limit 2.7 ns, budget 2.65 ns),
skew 0.339 ns slow and 0.153 ns fast.

3 The switch pulse
==================

With ``clkbuf_0_clk_a`` held, the trim has the three NAND2 gates of the switch
and test mux and no buffer. Its eight routed configurations left the rise-fall
difference at the switch output at +1 ps at the slow corner and 0 ps at the
fast one. ``check-rate-switch`` then gave a shortest pulse of 4.068 ns at the
slow corner and 4.069 ns at the fast one, against 2.1's 4.069 and 4.068 ns:
1 ps short at the slow corner. The reset-assertion timing checks fail 4 times
at each corner (slow: ``access_wdata[4]``, ``hold_count[1]``,
``access_wdata[30]`` twice; fast: ``orphan`` twice and the register-group
gate latch ``u_regs.u_core.u_gate_write.u_icg`` twice).

Two further trims ran on the copy of the build:

- 24 routed configurations in place of 8: the trim's measure, the sum of the
  absolute differences at both corners, again chose a configuration 1 ps off
  at the slow corner (-1 ps slow, 0 ps fast after routing it again). Round 6
  had measured 0 ps slow and -1 ps fast, which the measure ranks equal.
- A measure that counts the slow corner twice, since 2.1's pulse there is
  4.069 ns against 4.068 ns at the fast corner: with the same eight rounds it
  chose round 6's configuration, which routed again came to -1 ps at both
  corners, and ``check-rate-switch`` gave 4.068 ns at both corners.

Neither trim is in the flow, which keeps its eight rounds and its measure.
Routing the same configuration again moves the difference by up to 2 ps, so
the trim's choice of configuration does not carry over to the routed result.
With the pin nets as 2.1 has them, the shortest pulse stays 1 ps under 2.1's
at the slow corner after three trims; R17's layout, whose pin nets were routed
anew and whose trim could size ``clkbuf_0_clk_a``, met it at both corners but
not the abstract. The release keeps the equal abstract, which integration
needs to take 2.2 in place of 2.1, and the 1 ps miss joins the one of 1.0 to
2.1 in the ``rate_switch`` row of ``signoff/pending``.

4 Not run
=========

The 24-round trim was not checked with ``check-rate-switch``; its sign of
difference at the slow corner (-1 ps) is the one that gave 4.068 ns in the
third trim. The trial build's own sign-off was not run: the whole sign-off of
this layout is run S17, from a clean checkout.
