=============================================
R13 Rate-switch check at every phase
=============================================

``make check-rate-switch`` simulates the final netlist with SDF from the
extracted parasitics at the slow and the fast corner, with timing checks on,
and judges the shortest pulse at the core clock switch output. Its bench used
to drive the select, the core reset and ``cfg_clk`` at a few phases chosen
from a sweep on the 1.0 layout, so as to keep out of the synchronizers'
windows. On the 2.0 layout two of those phases fell inside them, and the check
failed on setup checks of ``u_clocking.u_core_switch.u_a_sync1`` (0.104 ns
short) and ``u_clocking.u_rst_core.u_stage2`` (0.044 ns short) at the slow
corner (run R12). A verdict that rests on phases picked round one layout's
delays does not check the switch on another, so the bench now sweeps every
asynchronous input, and the timing checks of the flops that sample such an
input by design are counted apart. The check ran on 1.0, 1.1 and 2.0 at
commit d35cebf.

1 Phase sweep
=============

Every asynchronous input is stepped evenly over one ``clk_b`` period (16.276
ns) in 65 steps of 250 ps. The count is odd, so the steps in the two ``clk_a``
periods of a ``clk_b`` period interleave, 125 ps apart against ``clk_a``.
``cfg_clk`` is locked to ``clk_b`` at the phase under test, so the select
changes at that phase. ``obs_clk`` runs 252 ps slower than four ``clk_a``
periods (30.48 MHz), so that its rising edges walk through every phase, one
step a cycle. The bench prints the phase of each event and the judge requires
at least 32 phases of each kind, with no gap wider than 1.5/32 of the
``clk_b`` period (0.763 ns). Table 1 lists the kinds.

.. table:: Table 1. Asynchronous inputs of the bench

   ================================ ======= ========= ===========================================
   Input                            Phases  Step (ps) Events
   ================================ ======= ========= ===========================================
   Select, ``clk_a`` to ``clk_b``   65      250       one switch at each ``cfg_clk`` phase
   Select, ``clk_b`` to ``clk_a``   65      250       one switch at each ``cfg_clk`` phase
   ``rst_core_n`` asserted on clk_a 65      250       held 300 ns or more
   ``rst_core_n`` asserted on clk_b 65      250       each after a switch to ``clk_b``
   ``rst_core_n`` released          130     125       half a step apart on the two sets
   ``cfg_clk`` rising edge          65      250       every register access at the swept phase
   ``obs_clk`` rising edge          260     63        free-running, 252 ps slip, 63 ps grid
   ================================ ======= ========= ===========================================

After an assertion the bench now allows the switch output to run until the
second falling edge of the selected clock, because an assertion that falls
inside the enable flop's window is taken one falling edge later, and it allows
one more falling edge of ``clk_a`` for the restart after a release inside the
recovery window of ``u_a_sync1``. The simulated run is 285 us, against
about 17 us before. The two corners ran side by side at two threads each, and
one corner took 46 to 49 s on 1.0 and 1.1 and 60 to 61 s on 2.0. Of that the
SDF takes 25 to 34 s, the two netlist queries (probes and flop list) 15 to
22 s, and the simulation 6 to 7 s. The old check took 23 to 24 s a corner on
1.0.

2 Synchronizer flops
====================

A flop samples an asynchronous signal by design when it is the first stage of
a synchronizer, or when its D falls with the asynchronous clear of the stage
before it. ``tests/rate_switch/async_flops.py`` finds these flops by query.
The synchronizer wrappers are the RTL modules of the layout's own sources
that instantiate kit flops (``dpd_clock_switch``, ``dpd_reset_sync`` and
``dpd_sync``). In each wrapper, a flop whose D depends on an input of the
wrapper, or whose D is constant while an input clears it, is a first stage.
A flop whose D is the Q of a wrapper flop that an input clears is a later
stage. Every instance of a wrapper is then found in the flat netlist by its
cell names, and a later stage is listed only where its D is still driven by
the stage before it. The crossing list of the sign-off configuration is held
to the result: each ``gated_by`` flop must be listed, each flop that a reset
pin of the ``reset`` crossing reaches through buffers and inverters must be
listed, and the Q of each register of a ``synchroniser`` crossing must reach
the D of a listed first stage. The same 63 flops are listed on all three
layouts, and on the 2.1 netlist as well, which was queried but not simulated.

.. table:: Table 2. Listed flops

   ==================== ========== ============ ============ =====================================
   Wrapper              Instances  First stages Later stages Examples
   ==================== ========== ============ ============ =====================================
   ``dpd_clock_switch`` 1          2            2            ``u_a_sync1``, ``u_a_sync2``
   ``dpd_reset_sync``   4          4            4            ``u_rst_core.u_stage1``, ``u_stage2``
   ``dpd_sync``         20         20           31           ``u_req_sync``, FIFO pointer bits
   ==================== ========== ============ ============ =====================================

The simulator only reports timing checks and never makes a flop unknown, so
every check still runs. The judge reads the full violation report, counts the
violations of each listed flop and prints them, and fails on a violation at
any other flop, standard cell or SRAM.

3 Results
=========

The shortest pulse at the switch output over every phase equals the figure of
the old bench on each layout and corner. None fell below it. The 1 ps miss of
``signoff/pending`` stands as it was. The check fails on all three layouts
on timing checks outside the synchronizers (section 4). 2.0 at the slow corner
gave::

   FAIL rate_switch slow: 11 timing-check violations at flops outside the synchronizers
     130 and 65 switches to clk_b and clk_a, 65 and 65 core resets, netlist build/t6/final/flamingo_dpd_t6.v
     switch output   high 4.069 ns, low 4.069 ns, shortest 4.069 ns at 262158.0 ns (judged)
     core resets     high 4.069 ns, low 4.069 ns, shortest 4.069 ns at 263175.3 ns (judged)
     timing checks at the 63 synchronizer flops, not judged: 210 violations
       u_clocking.u_core_switch.u_a_sync1                           setup 1
       u_clocking.u_rst_core.u_stage2                               setup 2
       u_regs.u_core.u_req_sync.u_stage1                            setup 199

Table 3 sets the figures of the old bench (runs R5, E1, R12 and S12) against
those of this run.

.. table:: Table 3. Rate-switch check before and after

   ====== ====== ============= ============== ============= ============= ========= =========
   Layout Corner Pulse before  Pulse after    Mux after     Violations    Outside   Listed
                 (ns)          (ns)           (ns)          before        after     after
   ====== ====== ============= ============== ============= ============= ========= =========
   1.0    slow   4.068         4.068          4.058         0             7         16
   1.0    fast   4.068         4.068          4.069         0             3         6
   1.1    slow   4.068         4.068          4.058         0             3         13
   1.1    fast   4.068         4.068          4.069         0             3         6
   2.0    slow   4.069         4.069          4.068         2             11        210
   2.0    fast   4.068         4.068          4.067         0             1         6
   ====== ====== ============= ============== ============= ============= ========= =========

"Pulse" is the shortest raw pulse at the switch output, which is judged, and
"Mux" the test-mux output, which is reported only and also unchanged. Both
violations of R12 fall on listed flops and are no longer judged. On 2.0 at
the slow corner ``u_req_sync.u_stage1`` fired 199 times, at the ``cfg_clk``
phases whose request toggles fall in its window. At the slow corner
``u_a_sync2`` and ``u_b_sync2`` fired 0.6 to 0.8 ns after a core reset
assertion (both on 1.0 and 1.1, ``u_a_sync2`` on 2.0), as the review finding
foresaw.

4 Violations outside the synchronizers
======================================

Every violation outside the list is a setup check 0.9 to 4.7 ns after an
assertion of ``rst_core_n`` that fell 0.25 to 3.0 ns before a rising edge of
the selected clock. That edge still passes the switch, because the enable flop
takes the cleared first stage only at the next falling edge, and it reaches
the core sinks while the asserted core reset is still spreading through the
reset tree. Flops whose D follows flops that the reset has already cleared
then see D change inside their window. Table 4 lists them.

.. table:: Table 4. Flops outside the list with violations

   ========================================= ============================ ==================================
   Flop                                      Layouts and corners          D follows the clear of
   ========================================= ============================ ==================================
   ``u_regs.u_core.orphan``                  1.0, 1.1 and 2.0 slow, 1.1   ``u_xrst_cfg_in_core``, through
                                             fast                         ``cfg_reset_in_core``
   ``u_regs.u_core.ack_toggle``              1.0 fast                     ``u_xrst_cfg_in_core``, through
                                                                          ``cfg_reset_in_core``
   ``u_cap.u_record.rec_clk_en``             1.0, 1.1 and 2.0 slow, 1.0   ``u_xrst_obs_in_core``, through
                                             and 1.1 fast                 ``obs_reset_in_core``
   ``u_regs.u_core.access_addr[1]``,         1.0 slow and fast, 2.0 slow  the handshake state, through
   ``[5]`` and ``[10]``                                                   ``start``
   ``u_regs.u_core.read_data[3]``            1.0 and 1.1 slow             the handshake state (no reset)
   ``u_acc.u_front.cycles[10]``, ``[25]``    2.0 slow and fast            the engine front's state
   ``u_clocking.u_gate_act.u_icg`` (latch)   2.0 slow                     ``u_act.u_input``, through
                                                                          ``act_clk_en``
   ========================================= ============================ ==================================

The cross-domain clears are synchronized only on their release. Their
assertion by the core's own reset reaches the logic behind them at once, so
three of these flops follow a synchronizer output that falls with an
asynchronous clear, as the listed later stages do, but outside the wrappers.

The registers are cleared by the same reset, and ``read_data`` is not read
after a core reset, and the register-port sequence after every reset ran
without error. The clock gate is different: its enable
changes inside the latch's window at a rising edge of the core clock, which in
silicon can leave a short pulse on ``clk_act`` while the actuator is being
reset. These flops are not on the list, since neither the wrappers nor the
crossing list name them, so the check fails on them. An exception for them, or
a change that stops the core clock before the core reset asserts inside the
core, needs its own decision and review.

5 Bad inputs
============

``tests/rate_switch/make_bad_synchronizer.py`` wrote a copy of the 1.0 final
netlist in which ``u_regs.u_core.u_req_sync.u_stage2`` takes the D of its
first stage, the request toggle of the ``cfg_clk`` domain. The query then
left that flop off the list (``u_regs.u_core.u_req_sync.u_stage2 not listed:
its D is not driven by u_stage1.Q``), and the check failed at the slow corner
on it, with wire-load delays as for any netlist other than the final one::

   FAIL rate_switch slow: 15 timing-check violations at flops outside the synchronizers
     setup u_regs.u_core.u_req_sync.u_stage2 (sg13g2_sdfrbpq_1) at 4400123 ps, limit 346 ps, short by 82 ps

The four violations of the bypassed stage come first, within 6 us, at the
register accesses. A copy of the crossing list whose ``gated_by`` named a
missing stage made the query fail (``FAIL u_clocking.u_xrst_obs_in_core.u_stage9,
gated_by of a crossing, is not a listed synchronizer flop``), as did a source
list without the wrappers. The bad switch netlists of ``make check-selftest``
(``bypass`` at the slow corner, ``rising`` and ``reset`` at both) still fail
on the pulse as the selftest expects. Their runs were made by hand in a work
folder, and ``make check-selftest`` was not run as a whole. Its aimed-select
step no longer applies, because ``u_a_sync1`` is now a listed flop and the
``+aim_at_sync`` option is gone.

6 Not checked
=============

A window narrower than a step (250 ps against ``clk_b``, 125 ps against
``clk_a``) can fall between two phases, and the simulation models no
metastability. ``rst_obs_n`` and ``rst_cfg_n`` are asserted only at start-up,
and no capture runs, so the FIFO pointers do not move across ``obs_clk``.
The 2.1 layout was queried for its flop list only. The violations of the listed
flops are counted and not judged, so a fault that leaves a synchronizer's
stages connected in a row, such as a stage clocked from the wrong domain, is
not seen by this check.
