===================================================
R9 The last mutant proof, by induction on one clock
===================================================

Run R8 left one survivor of the sign-off's mutant check unanswered: mutant 98,
``u_acc.u_seq.step[7]`` inverted in the prime phase. Step 1 of its proof (the
mutated sequencer equals one that makes one more filter output in the prime
phase) was proved; step 2 (that output changes no output of the engine) stayed
undecided. This run proves step 2. The design did not change.

Why ``dprove`` did not decide it
================================

The extra output enters the filter at prime step 2 and leaves the basis
generator's registers eight steps into covariance pair 0. Whether it can
matter depends on where the sequencer is, and the sequencer reaches the prime
phase only after a correlation phase of 16,896 steps. No bounded search gets
there, so only an invariant that names the sequencer's state decides it. With
every clock free (``clocks = "many"``), a step need not be a clock edge, and
the model adds a sampled clock and data value to each register that lemmas
over the registers do not cover; R8's lemmas were not inductive at depths 4
and 12. On one clock (below), ``dprove`` (register correspondence,
interpolation, then PDR) was tried three times, each undecided at its limit
of 1,200 s:

- without lemmas: PDR at frame 249;
- with an early form of this run's lemmas but not the 93 equal registers: PDR
  at frame 484;
- with the whole invariant of this run: PDR at frame 451.

The whole invariant is inductive in one step, yet PDR, which ``dprove`` runs
on a miter it has first retimed and reduced, did not converge on it; the
cause was not studied. The proof therefore runs the induction itself.

What changed in the proof script
================================

``tests/mutants/prove.py`` takes three new case keys:

- ``engine = "induction"`` with ``depth`` and ``base``: ABC's ``bmc3`` shows
  that no output differs and every lemma holds in the first ``base`` steps
  from zeros, and ABC's ``ind`` that after any ``depth`` steps in which they
  hold, they hold in the next step. The verdict is equal only when both hold;
  a failing first step is different, and anything else undecided.
- ``equal``: signals that are the same in both designs, each one more lemma.
- ``conditions``: named expressions that a lemma writes as ``@name``.

A one-clock proof (``clocks = "one"``) now stops unless every register and
memory port left in the scope after the cuts takes one clock and its rising
edge. The check reads the design with constants propagated, as the miter
takes it, so that the kit SRAM model's clock mux, whose select the record
wrapper ties, counts as the clock it passes. In ``dpd_accum``, with the
front's, the peak search's and the bank wrappers' registers cut, all 108
registers in each design take the rising edge of ``clk_eng``, so each step is
one edge of that clock, with the reset free. The two record wrapper cases,
which ran on one clock before, pass the check (four registers and memory ports
on ``clk``).

The invariant
=============

``tests/cases/mutants/seq_prime_extra_produce.toml`` holds it. Counted on the
reference's sequencer:

- ranges: prime steps 0 to 4; a covariance pair of at least 8 steps and pairs
  0 to 445; the correlation drain counts down from 8;
- the correlation words leave the filter tags and the lanes' correlation
  requests stage by stage as the drain counts down, and none is left once the
  peak search starts, so no lane reads the filter output after that;
- the reference's u(1) and u(2) pass through the filter and the basis
  generator at known steps, and no sample tag is near, so no lane loads terms
  while the extra output is in the basis generator;
- the mutated design's 25 filter and basis registers that the extra output
  reaches differ only in named steps, from prime step 2 (the read tag) to
  covariance step 7 (the delayed term), and the 93 other registers of the
  engine are the same in both designs.

Before the case was written, a scratch form of the same invariant (the same
lemmas, written out without conditions) passed a one-step induction in
SymbiYosys with Yices on the same two designs.

Results
=======

On commit 1ed1335, on this machine; the bad inputs were scratch copies of the
case, run with the same script:

.. table:: Table 1. Proof of step 2, and the script's failures on bad inputs

   =============================================== ================= ================= ==========
   Case                                            Base, 12 steps    Induction step    Verdict
   =============================================== ================= ================= ==========
   ``seq_prime_extra_produce``                     1.6 s             13.8 s            equal
   the same, the last sample-tag lemma left out    1.7 s             0.7 s             undecided
   the same, one range lemma made false at zero    0.13 s, fails     not run           different
   the extra output moved to covariance step 2     1.6 s             5.0 s             undecided
   ``front_host_state_no_reset`` on one clock      not run           not run           stops
   =============================================== ================= ================= ==========

The miter has 2,303 inputs, 2,294 registers and 27,392 AND nodes. The last
row stops before the miter is built: the block's registers take five clock
nets (the outputs of the three test muxes and the clock switch's two inputs).
The four bad rows show that the base, the induction step and the one-clock
check each fail when they must; the scratch copies were not kept.

``make check-mutants`` with ``PROVE_SECONDS=600`` on the same commit, while a
layout run used eight threads beside it::

   PASS  bad_front_cycles_from_two               29 s  ... dprove: different in 0.02 s
   PASS  bad_seq_z_load_late                     48 s  ... dprove: different in 7.85 s
   PASS  bad_sram_read_flag_on_write_only        28 s  ... dprove: different in 0.18 s
   PASS  basis_stage3_valid_no_reset            350 s  ... dprove: equal in 247.47 s
   PASS  front_host_state_no_reset              396 s  ... dprove: equal in 357.63 s
   PASS  seq_prime_extra_produce                 89 s  ... induction: equal in 2.35 + 14.61 s
   PASS  seq_prime_step7_inverted                 8 s  ... dprove: equal in 1.10 s
   PASS  sram_read_flag_on_write                 39 s  ... dprove: equal in 0.43 s
   8 passed, 0 failed

With both steps proved, mutant 98 is equal to the RTL at the ports of
``dpd_accum``, and so of the block, in the functional modes.

What the proof leaves out
=========================

As in R8, the proof holds ``scan_en`` low, starts from zeros, cuts the front,
the peak search and the bank wrappers at their registers (their outputs any
value, the same in both designs; their inputs compared at each rising edge),
and takes the multipliers as functions. Bit 7 of the step count is the
sequencer proof's (step 1), which runs with every clock free; step 2 runs on
one clock.
