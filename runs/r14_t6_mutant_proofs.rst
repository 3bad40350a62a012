==================================================
R14 Mutant proofs on the six-term derivative's RTL
==================================================

The sign-off's mutant check of run S13 left five survivors on
``flamingo_dpd_t6``, numbers 22, 28, 96, 98 and 107, the same drawn changes as
on release 1.0. ``make check-mutants`` had proved four of them on the 1.0 RTL
only (runs R8 and R9). This run makes the same cases run on the derivative's
sources under ``build/t6/src``, with six built terms and the clip flag and
count, and records the result. The design did not change.

1. What carries over
====================

The four files that the case patches change (``dpd_sram_sp512x32.v``,
``dpd_basis.v``, ``dpd_acc_seq.v`` and ``dpd_acc_front.v``) are the same in
both blocks. The clip and derivative patches change only the register file,
the actuator, its rounding stage and the top. Every patch therefore applies to
the derivative's copy at the same lines. The proof script now applies a patch
without fuzz, so that a case stops if the lines around its change differ in
the copy.

Three things do differ:

- The block's top is ``flamingo_dpd_t6``. A case at the block's ports is
  proved at the block that ``--block`` names.
- The engine has six built terms. The engine cases take the term count of the
  block's top module (``NUM_TERMS = "block"``).
- With six terms the basis generator keeps x(n-2) (``u_basis.g_prev2``) for
  terms 4 and 5, and the induction of survivor 98 (step 2,
  ``seq_prime_extra_produce``) has three registers that its lemmas do not
  name. A case that gives a term count as a number now stops when the block
  builds another count, so the four-term case stops on the derivative with
  ``seq_prime_extra_produce is written for NUM_TERMS = 4, and flamingo_dpd_t6
  builds 6``. Its six-term form, ``seq_prime_extra_produce_t6``, extends it
  and takes its place in the derivative's run.

The sequencer's lemmas that name sizes were checked against the RTL at six
terms. The sequencer takes no term parameter: 446 covariance pairs
(``COV_LAST_PAIR``), prime steps 0 to 4 and a correlation drain from 8 are
constants, and the pair period comes from the term count of the ``terms``
input, which the proof leaves free (0 to 15) on both blocks. The period is at
least 8 steps for every count. These lemmas hold unchanged.

2. The six-term induction
=========================

The extra filter output of the mutated sequencer enters x(n) two steps ahead
of u(1). At four terms u(1) and u(2) push it out of x(n-1) by covariance step
7. At six terms it reaches x(n-2) when u(2) enters and stays there until u(3),
the lane 0 sample of covariance pair 0, enters one step later. Term 5 holds a
product of it for one more step. That step is step 8 of pair 0, or step 0 of
pair 1 where a pair has eight steps (fewer than three active terms), written
as the condition ``cov8``. No lane loads terms in that step, because the first
sample tag reaches the dispatch unit one step later.

The six-term form adds 20 lemmas and three observed registers to the 46 lemmas
and 93 equal registers of the four-term case:

- u(3) passes the filter and the basis generator at known steps, from the
  sequencer's produce flag at covariance step 1 to the basis generator's
  stage 2 at step 8;
- no sample tag is in the filter, dispatch or basis tags one step later than
  the four-term lemmas state;
- x(n-2) differs only in covariance steps 4 to 7, term 4 in steps 5 to 7 (as
  term 3) and term 5 in steps 5 to 8.

On one clock, with the front, the peak search and the bank wrappers cut at
their registers as before, 111 registers in each design take the rising edge
of ``clk_eng`` (108 at four terms).

3. Results
==========

``make check-mutants-t6`` and ``make t6-checks T6_CHECKS=check-mutants`` (the
path that ``make signoff`` takes) ran side by side on a clean export of commit
87099f4, each with its own ``BUILD`` in the work folder, so ``t6-src`` built
its own copy of the derivative's sources. Both printed ``8 passed, 0 failed``,
in 1,148 and 1,152 s. Table 1 gives the first run's figures and, for
comparison, those of ``make check-mutants`` on the 1.0 RTL at the working tree
of the same changes, which ran beside two other proof runs. The 1.0 miters and
verdicts are those of run S12.

.. table:: Table 1. Proof cases on release 2.0, with release 1.0 beside them

   ==================================== ======== ============== ========== ================= ======== ========
   Case                                 Mutant   Registers      Verdict    ABC, 2.0 (s)      2.0 (s)  1.0 (s)
                                                 (1.0 / 2.0)
   ==================================== ======== ============== ========== ================= ======== ========
   ``sram_read_flag_on_write``          22       98 / 98        equal      0.37              28       27
   ``basis_stage3_valid_no_reset``      96       5,808 / 6,480  equal      247.52            344      262
   ``seq_prime_step7_inverted``         98       412 / 412      equal      0.75              6        5
   ``seq_prime_extra_produce(_t6)``     98       2,294 / 2,630  equal      1.06 + 13.46      69       66
   ``front_host_state_no_reset``        107      1,218 / 1,482  equal      578.29            610      309
   ``bad_sram_read_flag_on_write_only`` bad      98 / 98        different  0.17              25       21
   ``bad_front_cycles_from_two``        bad      5,808 / 6,480  different  0.01              25       25
   ``bad_seq_z_load_late``              bad      1,219 / 1,483  different  7.14              41       38
   all cases                                                                                 1,148    753
   ==================================== ======== ============== ========== ================= ======== ========

Registers are those of the miter before ABC's reductions. The block proof of
survivor 107 includes the register file with the clip flag and count, and cuts
the actuator with its clip rounding. It is the longest case, with ABC's
``dprove`` at 578 s against the 1,500 s limit of ``make signoff`` and 600 s
of CI.

Survivor 28, ``clk_a`` inverted at ``u_clocking.u_core_switch.u_a_inv``, only
reshapes pulses around a rate switch, as on 1.0. The rate-switch selftest's
``rising`` fault, which turns that inverter into a buffer, was built into the
derivative's final netlist at the same commit, and the rate-switch check failed
on it as it must:

::

   FAIL rate_switch slow: shortest pulse 1.855 ns at the switch output, under the limit of 4.069 ns
   FAIL rate_switch fast: shortest pulse 0.761 ns at the switch output, under the limit of 4.069 ns

The bad netlist has no SPEF, so its delays are wire-load estimates, as in the
1.0 selftest.

4. Failures on bad inputs
=========================

Each new part was run once on a bad input, from the working tree before the
changes were committed, with the same script and make include. The case copies
were scratch files and were not kept.

.. table:: Table 2. Bad inputs and what the check did

   ================================================ ======================================================== ===========
   Bad input                                        Result                                                   Time (s)
   ================================================ ======================================================== ===========
   four-term ``seq_prime_extra_produce`` on 2.0     stops: written for ``NUM_TERMS`` = 4, block builds 6     1
   its lemmas alone at ``NUM_TERMS`` = 6            base passes, induction step undecided (1.64 + 2.43 s)    50
   six-term form, term 5 window one step short      base passes, induction step undecided (1.21 + 5.68 s)    53
   basis patch with one context line changed        does not apply (``patch`` alone applies it, fuzz 2)      1
   ``--rtl`` naming no folder                       stops: no folder                                         1
   ``t6-checks`` with ``PROVE_SECONDS=5``           ``5 passed, 3 failed``, ``t6: check-mutants failed``     554
   the three ``bad_*`` cases on 2.0                 different, as Table 1                                    91
   ================================================ ======================================================== ===========

The short time limit left the two ``dprove`` cases and the induction
undecided, and each undecided case failed the target (exit 2 from ``make
t6-checks``), as ``make signoff`` will see it. The six-term form also shows
that ``extends`` merges the lists and tables of the case it names.

5. What was not run
===================

A whole ``make signoff`` was not run, and the derivative's sign-off was not
repeated. The proofs hold ``scan_en`` low and start from zeros, with the cuts
that R8 and R9 describe. The rate-switch selftest, which answers survivor 28 on
both blocks, is not part of ``make signoff`` or CI. The cases were not run on
the 1.1 RTL of the clip ECO, whose clip logic the derivative's block proof
includes.
