===============================================
R5 Matched rise and fall delay in the core root
===============================================

1 Cause
=======

The specification asks for no pulse at the core switch output shorter than half
a ``clk_a`` period (4.069 ns) in netlist simulation. A 50% clock through a static
path keeps the high and low phases at 8.138 ns together, so the shortest phase
is 4.069 ns only when the path from the ``clk_a`` pin to the probed output has
equal delay for a rising and a falling pin edge. On the last layout the raw
shortest pulse was 4.056 ns at the switch output and 4.036 ns at the test-mux
output at the slow corner.

The old root took the clock through an ``sg13g2_buf_4`` port buffer, an
``sg13g2_and2_1`` and ``sg13g2_or2_1`` switch and an ``sg13g2_mux2_2`` test mux.
Each is non-inverting, so a pin edge left every cell with the same output
direction and the differences added up. The port buffer drove the root buffer of
the flop-side tree (an ``sg13g2_buf_16``) and rose 30 ps slower than it fell at
the slow corner. The test mux fell 46 ps slower than it rose.

2 Structure
===========

The switch gates each clock with an ``sg13g2_nand2_2`` (enable on A, clock on
B) and joins the two sides in an ``sg13g2_nand2_1`` (``u_out``). The test mux is
built the same way: an ``sg13g2_nand2_1`` for each input, the select inverted by
an ``sg13g2_inv_1`` on the static ``test_mode``, and an ``sg13g2_nand2_2`` output
(``u_out``). Every edge therefore leaves one gate of each pair rising and the
other falling, and their differences cancel in part. The enables still change
only while their clock is low, on the same falling-edge flops, and reset and
``test_mode`` behave as before. All three test muxes use the same wrapper.

The port buffers of ``clk_a`` and ``clk_b`` are ``sg13g2_buf_8`` instead of
``sg13g2_buf_4``, which removes 35 ps of the slow-corner difference. Dropping
them was worse by 3.4 ps at the slow corner, because the tree root at the pin
then drives the flop-side tree as well. The clock tree step places the clk_a
path gates of the switch and the core test mux in one row, in path order, at
the centre of the core sinks.

Sizes and input pins were chosen from all combinations of ``sg13g2_nand2_1``
and ``sg13g2_nand2_2`` on either input, with no port buffer or an
``sg13g2_buf_2``, ``_4``, ``_8`` or ``_16`` port buffer, by static timing at the
slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners. Each trial netlist carries
the loads of the last layout: the ``sg13g2_buf_4`` pin driver of the
constraints, 17.8 fF on the pin net, the ``sg13g2_buf_8`` tree root with 74.4 fF
of wire, the ``sg13g2_buf_16`` flop-side tree root on the port buffer output,
and 12.0 fF plus an ``sg13g2_buf_8`` tree root on the test-mux output. Delays
are those of an SDF written with four digits, with the maximum value taken at
the slow corner and the minimum at the fast one, as the rate-switch check
applies them.

3 Trial figures
===============

Table 1 gives the rise and fall delay of each stage. The first value is the
output delay after a rising pin edge reaches that stage, the second after a
falling one.

.. table:: Table 1. Stage delays, rising / falling pin edge (ps)

   ============================ =============== =============== ================= =================
   Stage                        Old, slow       Old, fast       New, slow         New, fast
   ============================ =============== =============== ================= =================
   Pin driver and pin net       33.6 / 29.2     14.1 / 12.1     33.6 / 29.2       14.1 / 12.1
   Tree root at the pin         158.0 / 156.1   64.2 / 64.1     161.0 / 158.9     65.4 / 65.3
   Port buffer                  178.0 / 148.2   71.3 / 59.7     138.8 / 138.5     54.4 / 55.7
   Switch gate                  136.5 / 111.9   54.7 / 44.5     70.0 / 50.3       28.6 / 20.5
   Switch output                112.9 / 162.0   45.7 / 65.7     60.5 / 81.5       24.1 / 31.9
   Test-mux input gate          n/a             n/a             95.9 / 73.4       35.5 / 27.0
   Test-mux output              205.3 / 251.6   82.5 / 102.9    101.0 / 128.7     36.7 / 51.6
   ============================ =============== =============== ================= =================

Table 2 gives the difference between the two pin edges at each probe. A positive
value shortens the high phase by as much, a negative one the low phase.

.. table:: Table 2. Rising minus falling pin-edge delay (ps)

   ============================ ======== ======== ======== ========
   Probe                        Old slow Old fast New slow New fast
   ============================ ======== ======== ======== ========
   Switch output                +11.6    +3.9     +5.5     +1.1
   Test-mux output              -34.7    -16.5    +0.3     -5.3
   Pin to test-mux output, rise 824.3    332.5    660.8    258.8
   ============================ ======== ======== ======== ========

The SDF of the last layout gives +12.6 and -33.8 ps for the old structure, so
the trial netlists track the layout to about 1 ps. The new root is
164 ps faster from pin to test-mux output at the slow corner, which leaves the
core insertion delay further inside its 2.7 ns cap.

The test-mux output depends strongly on its load. With four ``sg13g2_slgcp_1``
clock pins and 15 fF in place of the tree root, it reads -14.3 ps (slow) and
-13.6 ps (fast).

4 Trim on the layout
====================

No choice of cells gives zero at both corners, because the pin driver and the
tree root at the pin add +6.5 ps at the slow corner and +2.1 ps at the fast one
whatever follows. Table 3 gives how one change moves each probe, from the new
structure of Table 2. Changes with a different ratio of slow to fast step can be
combined to reach zero at both corners once the routed loads are known.

.. table:: Table 3. Step of each trim, slow / fast (ps)

   ================================================ ================ ================
   Change                                           Switch output    Test-mux output
   ================================================ ================ ================
   Tree root at the pin ``sg13g2_buf_16``           -2.4 / -0.5      -2.5 / -0.5
   Flop-side tree root ``sg13g2_buf_8``             -1.0 / -0.2      -1.0 / -0.2
   Flop-side tree root ``sg13g2_buf_4``             -1.3 / -0.2      -1.3 / -0.2
   Switch gate clock on A                           -0.4 / -1.0      0.0 / -1.0
   Switch gate ``sg13g2_nand2_1``                   +2.9 / +1.5      +3.5 / +1.5
   Switch output gate clock on A                    +3.0 / +0.3      +0.1 / +0.9
   Switch output ``sg13g2_nand2_2``                 +7.5 / +2.9      +10.9 / +3.3
   Test-mux input gate ``sg13g2_nand2_2``           -7.3 / -2.2      -21.2 / -4.7
   Test-mux input gate clock on B                   +1.7 / -0.3      +0.9 / +0.5
   Test-mux output clock on B                       0.0 / 0.0        -7.0 / +1.0
   Test-mux output ``sg13g2_nand2_1``               0.0 / 0.0        -30.2 / -10.9
   Tree root after the test mux ``sg13g2_buf_16``   0.0 / 0.0        -9.2 / -4.1
   Tree root after the test mux ``sg13g2_buf_4``    0.0 / 0.0        +5.6 / +2.7
   10 fF more wire after the test mux               0.0 / 0.0        -12.1 / -5.2
   Port buffer ``sg13g2_buf_16``                    -0.2 / +0.1      -0.2 / +0.1
   ================================================ ================ ================

Note that load on the switch output (the test-mux input gate and the wire to
it) moves the switch output by about 3.3 ps at the slow corner for each 1 ps at
the fast one, close to the 5 to 1 ratio of the residue.

5 Layout figures
================

Three attempts were made on the routed layout of commit df6e0d6. Each figure
below is the rise-minus-fall delay from the ``clk_a`` pin to the switch output,
summed from the SDF that the rate-switch check writes, in whole picoseconds, at
the slow and the fast corner. A value of +1 ps shortens the high phase to
4.068 ns, and -1 ps the low phase.

**Attempt 1, the structure alone.** The routed layout before any trim gave
+8 ps at the slow corner and -1 ps at the fast one, so a shortest pulse of
4.061 ns (slow). The NAND2 stages removed most of the old +13 ps, but the
routed loads and the buffers at the pin left the rest.

**Attempt 2, resizing on the layout.** The ECO stage resized the gates of the
switch, the test-mux input gate, the port buffer and the clock tree roots on the
path, predicting each change with the layout tool's own timer and legalizing
the resized cells. Routing the changed nets again moved the result by up to
5 ps: three rounds went +1/-1, then -4/-2 and +4/-2 ps, and cells moved by the
legalization changed it by several picoseconds more.

**Attempt 3, gates in place, judged after routing.** The clock tree step now
fixes the four path gates in one row, two sites apart, so that the next size
fits in place. The buffers, whose long nets change most when routed again, are
left alone. The NAND2 gate sizes and their input pins (A or B) give 64
configurations. Each configuration was routed and then measured with the
stand-alone timer that the check uses, which differs from the layout tool's by
a picosecond or two. All 64 were routed in one run. The slow-corner figure
ranged from -11 to +23 ps and reached 0 ps in none of them. Six configurations
reached +1 or -1 ps at the slow corner.

.. table:: Table 4. Shortest raw pulse at the switch output

   ============================ ============ ============ ======================
   Layout                       Slow (ns)    Fast (ns)    Source
   ============================ ============ ============ ======================
   S4, AND-OR switch            4.056        4.064        check on run S4
   Attempt 1, NAND2 stages      4.061        4.068        SDF sum
   Attempt 3, kept in the flow  4.068        4.068        ``check-rate-switch``
   ============================ ============ ============ ======================

The flow keeps attempt 3, limited to eight configurations, which takes about
four minutes. On this layout the best of them gives +1 ps (slow) and -1 ps
(fast), and the rate-switch simulation measures 4.068 ns at both corners at the
switch output, 1 ps short of 4.069 ns. The test-mux output reads 4.058 ns
(slow) and 4.069 ns (fast), reported and not judged. Core insertion delay and
skew stay within their limits (``check-clock-tree``).

The target is therefore missed by 1 ps after three attempts. It stands in
``signoff/pending`` with this figure. The cause is that a 50% clock keeps both
phases at 4.069 ns only with exactly equal rise and fall delay, and at the
picosecond the routed wires of the switch decide it, by amounts that no choice
of the available gate sizes and pins cancels at both corners.

6 Not checked
=============

No configuration with other buffer sizes was routed in attempt 3, and the gate
row was not tried at other places. Synthesis warns that a change of
``test_mode`` reaches each root by two ways (the select and its inverse), so a
root may pulse while ``test_mode`` changes. ``test_mode`` is static in every
mode, as it was for the old test mux.
