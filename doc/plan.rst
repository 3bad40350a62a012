==========================
Flamingo-DPD Specification
==========================

1 Design
========

Flamingo-DPD is the Volterra predistortion actuator and observation capture
block of a small-cell transmitter. The chip has two transmit chains with one
instance of the block in each. The block is implemented from Verilog RTL to GDS
in IHP SG13G2 as one flat level, ``flamingo_dpd``, of about 34,000 cells and
eight SRAMs, and it is closed in three modes on one layout.

The actuator predistorts the complex sample stream from the crest-factor block
and passes it to the DAC interface at up to one sample every two core cycles.
The capture unit records 1,024 actuator output samples together with 1,024
samples of the observation receiver's feedback. The accumulation engine reduces
the two records to a cross-correlation over 128 lags, a basis covariance matrix
and a cross vector. Host software reads these results over the register port
and computes the next coefficient set.

The block is not partitioned. A single level of this size places and routes in
minutes, and a partition would only add boundary budgets and abstract views, so
sign-off timing of the one level is the flat timing. Ports, registers and their
behaviour are given in the Flamingo-DPD Interface Specification.

1.1 Units
---------

The block contains four units. Table 1 lists them with the sizes planned before
the first synthesis.

.. table:: Table 1. Units

   =================== ============================== ============================ ======= ====================================
   Unit                Module                         Instance                     Cells   Contents
   =================== ============================== ============================ ======= ====================================
   Actuator            ``dpd_actuator``               ``u_act``                    16,000  stream input, basis generator,
                                                                                           coefficient bank, coefficient array,
                                                                                           adder tree, output FIFO
   Accumulation engine ``dpd_accum``                  ``u_acc``                    13,000  sequencer, record reader,
                                                                                           fractional-delay filter, basis
                                                                                           generator, two MAC lanes, four banks
   Capture             ``dpd_capture``                ``u_cap``                    2,500   observation input stage, asynchronous
                                                                                           FIFO, record control, four records
   Control and port    ``dpd_regs``, ``dpd_clocking`` ``u_regs``, ``u_clocking``   2,500   register port, register file, clock
                                                                                           switch, test muxes, root clock gates,
                                                                                           reset synchronizers
   =================== ============================== ============================ ======= ====================================

Every SRAM, clock gate, clock mux and synchronizer is instantiated through one
of the wrappers of Table 2. The wrappers contain kit cells only, and the
constraint, floorplan and scan scripts find them by these names.

.. table:: Table 2. Wrappers

   ===================== ================================================ ==========================================
   Wrapper               Contents                                         Use
   ===================== ================================================ ==========================================
   ``dpd_sram_sp512x32`` ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (``u_sram``) record SRAM, registered read data
   ``dpd_sram_tp256x32`` ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (``u_sram``) bank SRAM, port A reads, port B writes
   ``dpd_clock_gate``    ``sg13g2_slgcp_1`` driving one ``sg13g2_buf_8``  root gate, ``scan_en`` on its test enable
   ``dpd_clock_mux``     one ``sg13g2_mux2_2``                            test mux of a clock root
   ``dpd_clock_switch``  four ``sg13g2_dfrbpq_1`` on inverted clocks,     glitch-free switch of ``clk_a`` and
                         ``sg13g2_and2_1``, ``sg13g2_or2_1``              ``clk_b``
   ``dpd_sync``          two or three ``sg13g2_dfrbpq_1``                 synchronizer of a level
   ``dpd_reset_sync``    two ``sg13g2_dfrbpq_1`` and a test mux           reset synchronizer
   ===================== ================================================ ==========================================

1.2 Volterra terms
------------------

The number of built terms is the parameter ``NUM_TERMS`` of ``flamingo_dpd``,
range 4 to 8, default 6. It is set once after the first synthesis to bring the
block nearest 34,000 cells. The register ``TERMS`` selects how many of the built
terms are active. Term t with the pair (k, d) is x(n-d)·\|x(n)\|^2k, and the
terms are built in the order of Table 3.

.. table:: Table 3. Term order

   === === === =====================
   t   k   d   Term
   === === === =====================
   0   0   0   x(n)
   1   1   0   x(n)·\|x(n)\|^2
   2   2   0   x(n)·\|x(n)\|^4
   3   0   1   x(n-1)
   4   1   1   x(n-1)·\|x(n)\|^2
   5   1   2   x(n-2)·\|x(n)\|^2
   6   2   1   x(n-1)·\|x(n)\|^4
   7   0   2   x(n-2)
   === === === =====================

The reduction target of section 9.4 is stated for six active terms. The
workload reduces with six active terms where six or more are built, and
otherwise with all built terms.

2 Data flow
===========

2.1 Actuator
------------

The actuator accepts at most one sample every two core cycles and runs the
pipeline of Table 4, one stage a core cycle. Every multiplier operand register
loads only in a sample slot, so the arrays do not toggle in the idle slot.

.. table:: Table 4. Actuator pipeline

   ===== ========================================================================
   Stage Work
   ===== ========================================================================
   0     input register and handshake, I and Q rounded to 12 bits for the basis
   1     \|x\|^2 from two 12x12 squarers
   2     \|x\|^4, delay line x(n-1), x(n-2)
   3     term products, complex by real, rounded to 12 bits
   4     coefficient products, four real 12x12 multipliers a term
   5, 6  adder tree over the terms
   7     rounding and saturation to 16 bits
   8     output FIFO write and ``m_axis`` register
   ===== ========================================================================

Stage 0 runs on the ungated core clock. The stages after it run on ``clk_act``,
which stops when no sample is in flight, the output FIFO and the ``m_axis``
register are empty and no swap is pending.

Coefficients are written to a shadow set in the register file. A SWAP command
copies the shadow set, and the value of ``TERMS``, to the active set in one
cycle between two samples, so no output mixes two sets. The output FIFO holds
eight samples. The input closes while the samples in flight would not fit the
FIFO, and also while the FIFO holds two or more samples, so backpressure on
``m_axis_tready`` loses nothing and leaves no backlog.

2.2 Capture
-----------

The observation side registers both lanes on ``obs_clk`` and writes each lane
pair as one 48-bit word into an asynchronous FIFO of eight words. Its Gray
pointers cross through three-stage synchronizers.

A capture is started by the CAPTURE command. The core side raises a capture
enable, which crosses to the observation side through a synchronizer on the
ungated branch ``obs_clk_free`` and then opens the observation root gate. When
the capture ends, the gate enable stays high one cycle longer than the
synchronized enable, so the gated logic can clear its own state before its
clock stops.

When the gated branch runs again, the observation side first flushes its input
register, then sets an armed flag and writes lane pairs into the FIFO only while
it is armed. The core side pops and discards FIFO words one at a time, so that
the Gray read pointer moves one step at a time, until it sees the synchronized
armed flag. It then starts both records in the same core cycle (record start).
Every recorded word was therefore presented at the observation pins after the
flush, which follows the command, and no word of an earlier capture can be
recorded.

The actuator record takes 1,024 consecutive ``m_axis`` handshakes, even samples
into ``act0`` and odd samples into ``act1``. The feedback record takes 512 FIFO
words, lane 0 into ``fb0`` and lane 1 into ``fb1``. The conditions that end a
capture with an error are given in the Interface Specification, section 5.1.

2.3 Accumulation engine
-----------------------

The REDUCE command starts a reduction of the records. The engine reads the
records through the capture unit's SRAM ports, which it owns while a reduction
runs. One fractional-delay filter runs on the interleaved feedback stream and
gives one output a cycle. Its delay is ``DELAY0`` for even outputs and
``DELAY1`` for odd ones, and the 4-tap Lagrange coefficients come from a
generated table.

The correlation pass covers the 256-sample window n = 3..258 as 128 sample
pairs. For each pair the filter sweeps 129 lag steps after 3 fill cycles, and
lane 0 and lane 1 use the same filter output, lane 1 one lag behind. Each lane
accumulates into its own pair of banks. The engine then adds the two lanes'
results, takes the lag L of largest metric and aligns the feedback by L for the
covariance pass over the fixed window n = 3..894. There the basis generator
forms the terms of each sample, and each lane updates the upper triangle of the
covariance matrix and the cross vector, one entry a cycle. Both windows keep
every filter tap and delayed sample inside the record for every lag from 0 to
127, so no read wraps or reads before the first sample.

Each bank update is a read-modify-write. Port A reads the old value, the wrapper
registers the read data, the product is added and port B writes the sum. There
is no time for a clearing pass, so the first update of each entry in a
reduction writes the product instead of adding it. A lane revisits a bank
address no sooner than 8 cycles later, which is longer than the
read-modify-write loop.

2.4 Register port
-----------------

The register port runs on ``cfg_clk``. A request crosses to the core as a
toggle through a three-stage synchronizer, with address, data and direction held
stable by the host, and the acknowledge returns the same way. The register file,
the status flags and the shadow coefficients sit on the core side on the
ungated core clock, with clock gates inferred from their write enables. The
``RATE`` register sits on the cfg side, so a rate switch never depends on the
clock being switched. The interrupt is the OR of the enabled status flags,
passed to ``cfg_clk`` through a two-flop synchronizer.

3 Arithmetic
============

This section is bit-exact. The reference model implements exactly these
formulas, and the testbench checks the RTL against it.

3.1 Notation
------------

All values are two's complement unless stated. ``>>>`` is an arithmetic shift
right and ``>>`` a shift right of an unsigned value.

::

   rnd(v, s) = (v + 2^(s-1)) >>> s                  round half up
   sat_N(v)  = min(max(v, -2^(N-1)), 2^(N-1) - 1)

3.2 Actuator
------------

Each accepted input sample x(n) = I + jQ has 16-bit signed I and Q. The basis
works on the 12-bit sample x12 = xr + j·xi (Q1.11):

::

   xr = sat_12(rnd(I, 4))
   xi = sat_12(rnd(Q, 4))
   p2 = xr*xr + xi*xi                               unsigned, up to 2^23
   m2 = min(p2 >> 11, 2047)                         |x|^2, Q1.11, 0..2047
   m4 = (m2*m2) >> 11                               |x|^4, Q1.11, 0..2046

The delay line holds x12(n-1) and x12(n-2) of the previously accepted samples.
It is zero after a core reset and at no other time. Term t with the pair (k, d)
of Table 3 is formed separately on the real and imaginary parts, with m2 and m4
of the current sample n:

::

   k = 0:   T_t = x12(n-d)
   k = 1:   T_t = sat_12(rnd(x12(n-d) * m2, 11))
   k = 2:   T_t = sat_12(rnd(x12(n-d) * m4, 11))

The coefficients c_t = cr_t + j·ci_t are 12-bit signed in Q2.10 (1.0 = 1024).
Only the active terms t < TERMS_ACT are summed, where TERMS_ACT is the value of
``TERMS`` copied at the last swap. Inactive terms contribute 0.

::

   acc_re = sum over t < TERMS_ACT of (cr_t*Tr_t - ci_t*Ti_t)
   acc_im = sum over t < TERMS_ACT of (cr_t*Ti_t + ci_t*Tr_t)
   I_out  = sat_16(rnd(acc_re, 6))
   Q_out  = sat_16(rnd(acc_im, 6))

After reset both coefficient sets hold c_0 = 1024 + j0 and zero for every other
term, and TERMS_ACT is min(6, NUM_TERMS). With these identity coefficients the
output is x12 << 4.

3.3 Records
-----------

The records hold the sequences act(n) and fb(n), n = 0..1023:

::

   act(2i) = act0[i]     act(2i+1) = act1[i]     i = 0..511
   fb(2i)  = fb0[i]      fb(2i+1)  = fb1[i]

An actuator word is the output sample as seen on ``m_axis_tdata`` (I in bits
15:0, Q in bits 31:16). A feedback word holds one lane word in bits 23:0 (I in
bits 11:0, Q in bits 23:12) with bits 31:24 zero, and fb0[i] and fb1[i] are the
two lanes of FIFO word i. The engine reads bits 23:0 of a feedback word only,
and uses

::

   z(n) = sat_12(rnd(act_I(n), 4)) + j·sat_12(rnd(act_Q(n), 4))
   f(m) = fb_I(m) + j·fb_Q(m)                       12-bit signed each

3.4 Fractional-delay filter
---------------------------

The filter output is formed separately for the real and imaginary parts:

::

   g(m) = sat_12(rnd(h_0(mu)*f(m-1) + h_1(mu)*f(m) + h_2(mu)*f(m+1) + h_3(mu)*f(m+2), 10))

where mu = ``DELAY0`` for even m and mu = ``DELAY1`` for odd m, in units of
1/16 sample. The coefficients are h_k(mu) = round(1024·L_k(mu/16)), rounded half
away from zero, with the 4-tap Lagrange basis at the nodes -1, 0, 1 and 2:

::

   L_0(u) = -u(u-1)(u-2)/6
   L_1(u) = (u+1)(u-1)(u-2)/2
   L_2(u) = -(u+1)u(u-2)/2
   L_3(u) = (u+1)u(u-1)/6

Table 5 lists the result, and the RTL table is generated from the same
formula. Every row sums to 1024, and with mu = 0 the filter passes its input,
g(m) = f(m).

.. table:: Table 5. Filter coefficients

   ==== ====== ====== ====== ======
   mu   h_0    h_1    h_2    h_3
   ==== ====== ====== ====== ======
   0    0      1024   0      0
   1    -19    988    66     -11
   2    -35    945    135    -21
   3    -47    895    207    -31
   4    -56    840    280    -40
   5    -62    780    354    -48
   6    -65    715    429    -55
   7    -66    647    503    -60
   8    -64    576    576    -64
   9    -60    503    647    -66
   10   -55    429    715    -65
   11   -48    354    780    -62
   12   -40    280    840    -56
   13   -31    207    895    -47
   14   -21    135    945    -35
   15   -11    66     988    -19
   ==== ====== ====== ====== ======

3.5 Products and accumulation
-----------------------------

Every complex product of two 12-bit complex operands a and b is formed at full
precision and then scaled:

::

   q(a·b) = rnd(ar*br - ai*bi, 2) + j·rnd(ar*bi + ai*br, 2)

conj(b) negates bi before the product. Bank entries accumulate in 32-bit two's
complement and wrap, although the scaling keeps any record from overflowing.

3.6 Correlation pass
--------------------

The window n = 3..258 is split into 128 pairs. Pair p = 0..127 has n = 3+2p on
lane 0 and n = 4+2p on lane 1. For each lag l = 0..127 the lanes sum

::

   C0(l) = sum over p of q(g(3+2p+l) · conj(z(3+2p)))      lane 0
   C1(l) = sum over p of q(g(4+2p+l) · conj(z(4+2p)))      lane 1

and the banks receive re0[l] = Re C0(l), im0[l] = Im C0(l), re1[l] = Re C1(l)
and im1[l] = Im C1(l) at addresses 0 to 127.

3.7 Peak search
---------------

The lane sum S(l) = C0(l) + C1(l) is formed in 33 bits from the two 32-bit
bank values, so it does not wrap. The metric is \|Re S(l)\| + \|Im S(l)\|, and
the peak lag L is the lag of the largest metric, the lowest such lag on a tie.
L is reported in the ``LAG`` register.

3.8 Covariance pass
-------------------

The aligned feedback is u(n) = g(n + L). The terms T_t(n) are formed from u
exactly as in section 3.2 with x12 replaced by u, so x12(n-1) becomes g(n-1+L),
x12(n-2) becomes g(n-2+L), and m2 and m4 are those of u(n). The number of terms
T is the value of ``TERMS`` sampled when the reduction starts, and it gives
E = T(T+1)/2 + T entries. The upper triangle of the covariance matrix comes
first, in row order, followed by the cross vector:

::

   R_ij = sum over n of q(T_i(n) · conj(T_j(n)))    i = 0..T-1, j = i..T-1
   P_i  = sum over n of q(conj(T_i(n)) · z(n))      i = 0..T-1

   e(R_ij) = i*T - i*(i-1)/2 + (j - i)
   e(P_i)  = T*(T+1)/2 + i

The window is n = 3..894, 892 samples in 446 pairs. Lane 0 sums n = 3+2p and
lane 1 sums n = 4+2p, p = 0..445. Entry e of lane 0 is written to address
128 + e of ``re0`` and ``im0``, and entry e of lane 1 to the same address of
``re1`` and ``im1``. The host adds the two lanes. Addresses from 128 + E to 255
keep what they held. Table 6 gives E and the last address written for each
number of active terms.

.. table:: Table 6. Covariance entries

   ============ ===== ===== ===== ===== ===== ===== ===== =====
   T            1     2     3     4     5     6     7     8
   ============ ===== ===== ===== ===== ===== ===== ===== =====
   E            2     5     9     14    20    27    35    44
   Last address 129   132   136   141   147   154   162   171
   ============ ===== ===== ===== ===== ===== ===== ===== =====

4 Memories
==========

The block contains the eight SRAMs of Table 7. All are clocked by the core
clock, which gives twelve SRAM clock pins. Every signal pin is on the bottom
edge in Metal2. The wrappers tie the BIST inputs inactive, ``A_DLY`` and
``B_DLY`` high and the bit masks to all ones. Reset does not clear the SRAMs.

.. table:: Table 7. SRAMs

   =========================================== =================================== =============== =================
   Instances                                   Macro                               Size (um)       Use
   =========================================== =================================== =============== =================
   ``u_cap``: ``u_fb0``, ``u_fb1``,            ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 416.64 x 191.34 records
   ``u_act0``, ``u_act1``
   ``u_acc``: ``u_re0``, ``u_im0``,            ``RM_IHPSG13_2P_256x32_c2_bm_bist`` 702.83 x 136.97 accumulation
   ``u_re1``, ``u_im1``                                                                            banks
   =========================================== =================================== =============== =================

At the slow corner the record SRAMs give read data 6.45 ns after the clock and
the banks 5.3 ns, so read data is registered at the macro pins with no logic in
between. Each wrapper's read data register loads on the edge after the read edge
and holds otherwise. A read request sampled at edge t therefore has its data
valid after edge t+1. Both ports of a bank SRAM use the same clock.

5 Clocks and modes
==================

5.1 Clocks
----------

Table 8 gives the clocks. The constraints use the port names as clock names,
and a combinational generated clock ``core_clk`` may be declared on the switch
output where the timer needs it. ``clk_a`` and ``clk_b`` come from one source
with rising edges aligned and are timed as related clocks. ``obs_clk`` and
``cfg_clk`` are asynchronous to the core and to each other.

.. table:: Table 8. Clocks

   ============ ================= ================= ================= ===========================================
   Clock        Mode A            Mode B            Scan shift        Drives
   ============ ================= ================= ================= ===========================================
   ``clk_a``    122.88 MHz, core  not selected      not selected      clock switch
   ``clk_b``    not selected      61.44 MHz, core   not selected      clock switch
   ``obs_clk``  30.72 MHz         15.36 MHz         not used          observation input stage, FIFO write side
   ``cfg_clk``  20 MHz            20 MHz            not used          register port cfg side
   ``scan_clk`` not used          not used          25 MHz            every domain root
   ============ ================= ================= ================= ===========================================

Both ``clk_a`` and ``clk_b`` run in every mode.

5.2 Clock roots
---------------

The core root is built from kit cells in this order: the glitch-free switch of
``clk_a`` and ``clk_b``, a test mux that selects ``scan_clk`` while
``test_mode`` is high, and then the ungated branch and one root gate for each
gated region. ``obs_clk`` and ``cfg_clk`` each pass a test mux of their own.
After its test mux ``obs_clk`` splits into an ungated branch, which carries the
observation reset synchronizer and the synchronizer of the capture enable, and
the branch behind the observation root gate. Every root gate takes ``scan_en``
on its test enable. Table 9 lists the branches.

.. table:: Table 9. Clock branches

   ================= ========================= =========================================================
   Branch            Source                    Loads
   ================= ========================= =========================================================
   ``clk_core_free`` core test mux, ungated    actuator input stage, register file, ungated control of
                                               capture and engine
   ``clk_act``       ``u_gate_act``            actuator after its input stage
   ``clk_rec``       ``u_gate_rec``            capture core side, FIFO read side, record SRAMs
   ``clk_eng``       ``u_gate_eng``            engine, bank SRAMs
   ``obs_clk_free``  observation test mux      observation reset synchronizer, capture enable
                                               synchronizer, gate enable register
   ``obs_clk_gated`` ``u_gate_obs``            observation input registers, FIFO write side
   ``cfg_clk_root``  cfg test mux              register port cfg side, ``RATE`` register
   ================= ========================= =========================================================

Each gate enable is a register in its own domain. A unit whose logic runs on a
gated branch keeps its gate open until every pulse that it sends to ungated
logic has ended, because a gated flop holds its value when the gate closes.

The switch has two synchronizing flops on each side, clocked on the falling
edge of that side's clock. Each side's first flop samples its own select ANDed
with the inverted second flop of the other side, and the second flop passes its
side's clock through an AND gate into a common OR gate. The select of the
``clk_b`` side is ``RATE_SEL`` and that of the ``clk_a`` side its inverse. The
switch flops are cleared directly by ``rst_core_n``, so no core clock runs while
it is asserted.

5.3 Rate switch
---------------

A write to ``RATE_SEL`` changes the core clock. The register port accepts it
only while the stream is closed and the actuator is idle, as the Interface
Specification states in section 3.3. The old side's enable falls after two
falling edges of the old clock, and only then does the new side's enable rise,
after two falling edges of the new clock. The switch therefore completes within
4 cycles of the slower clock, and the core sees no clock edge during it. In
netlist simulation no switch in either direction may give a pulse on the switch
output shorter than half a ``clk_a`` period (4.069 ns).

5.4 Modes
---------

The block is closed in the three modes of Table 10 on one layout. In mode A and
mode B, case analysis on the switch enables holds the switch on one input.

.. table:: Table 10. Modes

   ========== ============= =========== ============ ==================================
   Mode       ``test_mode`` ``scan_en`` ``RATE_SEL`` Core clock
   ========== ============= =========== ============ ==================================
   ``mode_a`` 0             0           0            ``clk_a``, 8.138 ns
   ``mode_b`` 0             0           1            ``clk_b``, 16.276 ns
   ``shift``  1             1           either       ``scan_clk`` at every root, 40 ns
   ========== ============= =========== ============ ==================================

6 Resets
========

6.1 Structure
-------------

Each domain has its own reset input (``rst_core_n``, ``rst_obs_n`` and
``rst_cfg_n``). Each is asserted asynchronously and released through a
two-flop reset synchronizer on its own domain root, which gives
``rst_core_sync_n`` on ``clk_core_free``, ``rst_obs_sync_n`` on
``obs_clk_free`` and ``rst_cfg_sync_n`` on ``cfg_clk_root``. ``RATE_SEL`` is
cleared asynchronously by ``rst_core_n`` and released on ``cfg_clk`` through a
synchronizer of its own (``u_rst_rate``), so a reset of the register port alone
never changes the core rate.

The logic that spans two domains is the register-port handshake and the FIFO
with its pointer synchronizers. In its own domain each side is cleared
asynchronously by its own synchronized reset. The other domain's reset reaches
it only as a synchronous clear. The raw reset of the other domain passes a
two-flop synchronizer on this side's clock (``u_xrst_*``), so both its
assertion and its release are synchronized, and it clears the side's handshake
or pointer flops synchronously. Table 11 lists these clears.

.. table:: Table 11. Cross-domain clears

   ===================== ============ ============== ====================================================
   Clear                 Domain       From           Clears
   ===================== ============ ============== ====================================================
   ``obs_reset_in_core`` core         ``rst_obs_n``  FIFO read side and its pointer synchronizer, and
                                                     ends a running capture
   ``core_reset_in_obs`` observation  ``rst_core_n`` FIFO write side and its pointer synchronizer
   ``cfg_reset_in_core`` core         ``rst_cfg_n``  core side of the register-port handshake
   ``core_reset_in_cfg`` cfg          ``rst_core_n`` cfg side of the register-port handshake
   ===================== ============ ============== ====================================================

The toggle and Gray pointer synchronizers have three stages. A value that the
other side changed by its asynchronous clear is still inside the synchronizer
when the synchronous clear arrives, so it never reaches the logic behind it. The
core-side edge detector of the request toggle is cleared synchronously and
never asynchronously, so a cfg reset alone cannot produce a request. The cfg
side holds ``cfg_ack`` low and issues no request while either side is in reset.

With ``test_mode`` high every synchronized reset equals its pin through a test
mux, and the cross-domain clears are held inactive.

6.2 Each reset alone
--------------------

Table 12 gives what each reset clears and what it leaves. The outcomes seen at
the ports are given in the Interface Specification, section 6.

.. table:: Table 12. Reset scope

   ============== ============================================================ ==================================
   Reset          Clears                                                       Leaves
   ============== ============================================================ ==================================
   ``rst_core_n`` every core register (actuator, output FIFO, capture, engine, observation input registers,
                  register file, both coefficient sets, ``STREAM_EN``), both   cfg-side registers other than
                  sides of the FIFO, the register-port handshake on both       ``RATE_SEL``, SRAM contents
                  sides, ``RATE_SEL`` and the clock switch
   ``rst_obs_n``  observation input stage and both sides of the FIFO, and      core registers, register port,
                  ends a running capture with an error                         SRAM contents
   ``rst_cfg_n``  cfg side of the register port and the handshake on both      core, ``RATE_SEL``, stream
                  sides
   ============== ============================================================ ==================================

Every reset must be asserted for at least 300 ns. That is more than 4 cycles of
the slowest clock any reset touches (``obs_clk`` in mode B, 65.104 ns), so every
synchronizer of a cross-domain clear samples the asserted reset at least twice.
After ``rst_core_n`` is released the switch enables its ``clk_a`` side after two
falling edges of ``clk_a``, and the core reset synchronizer releases two core
cycles later.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a 1.3:1 rectangle, wider east to west, at 52% utilization.
Utilization is the standard-cell area of the scan-inserted netlist over the
placeable core, which is the core less the SRAMs and their 20 um halos. Table 13
derives the outline from the estimated area. The outline is fixed at RTL freeze
from the measured area, and the measured column is completed then.

.. table:: Table 13. Outline

   ======================= =========================== =========================== ==================================
   Item                    Estimate                    Measured                    Basis
   ======================= =========================== =========================== ==================================
   Scan flops              5,000 at 63.5 to 68.9 um2   to be fixed at RTL freeze   ``sg13g2_sdfrbpq_1``,
                                                                                   ``sg13g2_sdfrbp_1``
   Other cells             29,000 at 10 to 12 um2      to be fixed at RTL freeze
   Standard-cell area      650,000 um2                 to be fixed at RTL freeze   range 610,000 to 695,000 um2
   Placeable core          1,250,000 um2               to be fixed at RTL freeze   area / 0.52
   SRAMs                   703,946 um2                 703,946 um2                 Table 7
   Halos                   172,000 um2                 to be fixed at RTL freeze   20 um
   Core                    2.13 mm2                    to be fixed at RTL freeze   sum
   Outline                 1,664 x 1,280 um            to be fixed at RTL freeze   1.3:1
   ======================= =========================== =========================== ==================================

7.2 Regions
-----------

The SRAMs stand in facing pairs with their pin edges toward a shared logic
channel. The upper SRAM of a pair is placed R0, so its pins face down, and the
lower one MX. The record pairs (``fb0`` over ``fb1``, ``act0`` over ``act1``)
form a column about 965 um tall flush with the west edge, and the bank pairs
(``re0`` over ``im0``, ``re1`` over ``im1``) a column about 920 um tall flush
with the east edge. Each MAC lane sits in its bank pair's channel, and the
channels keep room for the hold buffers of section 9.6. Table 14 gives the
regions.

.. table:: Table 14. Regions

   =============== ====================================== ========== ==========================================
   Region          Place                                  Area (um2) Contents
   =============== ====================================== ========== ==========================================
   North band      full width above both columns,         524,000    actuator with its stream input at the
                   1,664 x 315 um                                    west end and output at the east end,
                                                                     coefficient bank, register port
   Middle          between the columns, 504 x 930 um      469,000    FIFO, record reader, filter, basis
                                                                     generator, sequencer, clock root
   Record channels inside each record pair, about 70 um   58,000     record registers, write muxes, hold
                                                                     buffers
   Bank channels   inside each bank pair, about 157 um    221,000    MAC lanes, read registers, hold buffers
   =============== ====================================== ========== ==========================================

The clock switch and the root gates are placed at the centroid of the sinks
they drive rather than at the north pins.

7.3 Pins
--------

Table 15 fixes the pin edges by interface.

.. table:: Table 15. Pin edges

   ===== ================= ==================================================================================
   Edge  Interface         Ports
   ===== ================= ==================================================================================
   West  stream input      ``s_axis_tdata[31:0]``, ``s_axis_tvalid``, ``s_axis_tready``
   East  stream output     ``m_axis_tdata[31:0]``, ``m_axis_tvalid``, ``m_axis_tready``
   South observation       ``obs_clk``, ``rst_obs_n``, ``obs_valid``, ``obs_lane0[23:0]``, ``obs_lane1[23:0]``
   North clocks and resets ``clk_a``, ``clk_b``, ``cfg_clk``, ``scan_clk``, ``rst_core_n``, ``rst_cfg_n``
   North register port     ``cfg_req``, ``cfg_write``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``, ``cfg_ack``,
                           ``cfg_rdata[31:0]``, ``cfg_irq``
   North test              ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
   ===== ================= ==================================================================================

7.4 Power grid
--------------

Signals route on Metal1 to Metal5. The grid has Metal1 rails along the rows,
horizontal Metal5 straps and vertical TopMetal1 straps every 75 um. The block's
supply pins are the TopMetal1 straps, which the chip feeds from TopMetal2, so
TopMetal2 is left to chip power. Each SRAM's Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) are strapped by Metal5 where they lie in the macro
periphery.

8 Test
======

Eight scan chains run in shift at 25 MHz. Six are in the core domain and one
each in the observation and cfg domains, so no chain crosses domains. Flops are
swapped to scan flops after the floorplan and stitched by location after global
placement. The RTL ties ``scan_out`` low, and the stitched chains drive it.

The clock switch flops, both stages of every reset synchronizer and the first
stage of every other synchronizer stay out of the chains, so no chain ends on a
synchronizer's first stage. The reset synchronizers are kept out because a
shifted 0 in one of them would clear its whole domain. With ``test_mode`` high
each domain's reset comes from its pin, and every root gate is held open by
``scan_en`` during shift. A scan shift simulation passes all-zero, all-one and
alternating patterns through every chain.

9 Budgets
=========

9.1 Port timing
---------------

Setup is met at the slow corner (1.08 V, 125 C) and hold at both the slow and
the fast corner, with 5% OCV. Setup uncertainty is 3% of each period and hold
uncertainty 50 ps. Table 16 gives the port budgets in each mode. Input drivers
are ``sg13g2_buf_4`` and output loads 20 fF.

.. table:: Table 16. Port budgets

   ======================================================================= ========== ========== ==========
   Item                                                                    Mode A     Mode B     Shift
   ======================================================================= ========== ========== ==========
   Core period                                                             8.138 ns   16.276 ns  40 ns
   Stream input delay, 40% of the core period, from the mean clock arrival 3.255 ns   6.510 ns
   Stream output delay, 50% of the core period, from the mean arrival      4.069 ns   8.138 ns
   Observation input delay, 43% of ``obs_clk``, from the clock pin         14.00 ns   27.99 ns
   Register port input and output delay, from the clock pin                22 ns      22 ns
   Scan input delay, 40% of ``scan_clk``, from the clock pin                                     16 ns
   Scan output delay, 50% of ``scan_clk``, from the clock pin                                    20 ns
   ======================================================================= ========== ========== ==========

The scan ports take the stream's fractions because the test pad timing is not
given. In mode B the stream ports are timed against ``clk_b``, which the
neighbouring blocks receive as well.

9.2 Core insertion delay
------------------------

The core insertion delay must be at most 2.7 ns at the slow corner, from the
block pin through the switch, the test mux and a root gate to every register
and SRAM clock pin, with a skew of at most 0.6 ns. The kit's fanout limit of 8
binds the tree, which reaches 4,096 sinks in four levels below the root gate's
buffer. Table 17 gives the budget.

.. table:: Table 17. Core insertion delay

   ================================================== ===========
   Segment                                            Budget (ns)
   ================================================== ===========
   Pin to switch, with input buffer                   0.20
   Glitch-free switch                                 0.30
   Test mux                                           0.30
   Root gate driving one buffer                       0.35
   Tree to registers and the twelve SRAM clock pins   1.30
   Total                                              2.45
   ================================================== ===========

The 0.25 ns left below the cap holds only if each root gate drives a single
buffer. At 100 fF an ``sg13g2_slgcp_1`` alone takes 0.62 ns.

9.3 Actuator latency
--------------------

Latency must be at most 14 core cycles from input handshake to output
handshake. The pipeline of Table 4 takes 9, which leaves 5 stages for splitting
long paths. The bound holds for every accepted sample that meets no output stall
after it is accepted.

9.4 Reduction cycles
--------------------

A record must be reduced in at most 32,000 core cycles with six active terms.
Table 18 gives the phases.

.. table:: Table 18. Reduction with six terms

   ========================================================== ==========
   Phase                                                      Cycles
   ========================================================== ==========
   Correlation, 128 pairs of 129 lag steps and 3 fill cycles  16,896
   Lane sum and peak search over 128 lags, at most            160
   Covariance and cross vector, 446 pairs of 27 entries       12,042
   Pipeline drain and phase changes, at most                  100
   Total                                                      29,198
   ========================================================== ==========

The covariance pass takes max(E, 8) cycles for each pair. The minimum of 8 keeps
a lane's visits to one bank address at least 8 cycles apart, longer than the
read-modify-write loop, for any number of terms. The bound for T active terms is
therefore 17,156 + 446·max(E, 8) cycles, given in Table 19. The 32,000-cycle
target applies to six terms only.

.. table:: Table 19. Reduction bound by active terms

   ====== ====== ====== ====== ====== ====== ====== ====== ======
   T      1      2      3      4      5      6      7      8
   ====== ====== ====== ====== ====== ====== ====== ====== ======
   Cycles 20,724 20,724 21,170 23,400 26,076 29,198 32,766 36,780
   ====== ====== ====== ====== ====== ====== ====== ====== ======

9.5 Idle power
--------------

The idle target counts standard-cell power in mode A with the stream stopped
and no capture or reduction running. It must be at most 15% of full load, which
is the sustained stream with a capture and a reduction. In idle the actuator
after its input stage, the engine, the capture core side and the observation
branch are stopped at their root gates, and the register file uses inferred
gates. Only the ungated core and observation branches and the cfg domain then
toggle, and the estimate is about 5% of full load.

9.6 Hold into the SRAMs
-----------------------

SRAM hold is about 1.1 ns at the slow corner and 0.38 ns at the fast corner. It
grows 2.7 times from fast to slow while a delay cell grows 2.15 times, so delay
sized at the fast corner alone leaves ``B_DIN`` about 0.14 ns short at the slow
corner. Hold is therefore budgeted and repaired at both corners with 5% OCV,
taking SRAM hold as 1.1 ns at the slow corner. The twelve SRAM clock pins arrive
no later than the registers that feed them, and the channels in front of the
pin edges keep room for hold buffers.

9.7 IR drop
-----------

Static IR drop must be at most 3% of each rail. The limit applies from the
block's TopMetal1 supply pins, and the chip's own drop above them is counted in
the chip's share. The estimate with TopMetal1 straps every 75 um is under 1 mV.
