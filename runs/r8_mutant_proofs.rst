=============================================
R8 Tests and proofs for the surviving mutants
=============================================

Run S5 left five mutants of the sign-off's mutant check with no run that
catches them, and a sixth, the clock switch's ``clk_a`` inverter, caught only
by the rate-switch selftest on a netlist. This run answers each with a bench
check or a proof of the mutated RTL against the RTL. The design did not change.

Bench: the observation reset synchronizer
=========================================

The ``reset_obs`` run (commit 9753300) now issues 41 captures, each with
``rst_obs_n`` released 10 to 110 ns after the CAPTURE request, with random lane
words and ``obs_clk`` at an eighth of ``clk_a``. The first recorded pair must
have been presented no earlier than the seventh ``obs_clk`` edge after the
release (Interface Specification, section 6). On the RTL 29 of 41 captures
recorded, the earliest pair on edge 7. With ``u_rst_obs.stage2_q`` stuck at 1
(the sign-off's mutant 25, built by hand into a copy of the RTL) the run fails
on eight captures that recorded the pair of edge 6. In the sign-off's own
mutant check of run S7 this mutant is caught by ``test=reset_obs,seed=9``.

Proofs
======

``make check-mutants`` (``tests/mutants/prove.py``, cases in
``tests/cases/mutants/``) was run case by case on commit 40fd3ba and the
commits after it that added the step cases; the times are with four proofs
side by side on this machine.

.. table:: Table 1. Proof cases

   ==================================== ============== ============ ========== ============================
   Case                                 Scope          Registers    Verdict    Time (ABC / whole)
   ==================================== ============== ============ ========== ============================
   sram_read_flag_on_write              wrapper        98           equal      0.2 s / 16 s
   basis_stage3_valid_no_reset          engine         5,808        equal      109 s / 161 s
   front_host_state_no_reset            block          1,218        equal      167 s / 187 s
   seq_prime_step7_inverted (step 1)    sequencer      412          equal      0.5 s / 5 s
   seq_prime_extra_produce (step 2)     engine         4,476        undecided  1,500 s limit, twice
   bad_sram_read_flag_on_write_only     wrapper        98           different  0.1 s / 16 s
   bad_front_cycles_from_two            engine         5,808        different  0.01 s / 13 s
   bad_seq_z_load_late                  block          1,219        different  3.6 s / 21 s
   ==================================== ============== ============ ========== ============================

Registers are those of the miter (both designs and the comparison) before
ABC's reductions.

``make check-mutants`` with ``PROVE_SECONDS=600`` on commit 88cb6a5 gave
``7 passed, 1 failed``, the failure being ``seq_prime_extra_produce``
(undecided). ``.ci/run`` from a fresh clone with an empty HOME on the same
commit gave ``6 passed, 1 failed`` in about 24 minutes, the failed step being
these proofs; the six other steps passed.

Record wrapper
--------------

The mutant loads the read data register in the cycle after a write as well.
The kit's model leaves its output unchanged on a write with ``A_REN`` low, so
the register takes the value it already holds. The proof reads the kit's model
with its array cut (a word read may be any value): both designs share the
model, whose inputs the mutant does not change, so 512 words remain after
merging. From an arbitrary start the mutant would differ on a write before the
first read, which no unit reads; the proof starts from zeros.

Engine and block
----------------

``stage3_valid`` without reset keeps its value when a core reset stops the
engine clock, but the dispatch unit loads terms only under its own tags, which
the reset clears. ``host_state`` without reset runs on through its read
sequence during a core reset; its acknowledge meets a register port whose
request the same reset has cleared, and the engine clock enable is held low
while the reset lasts. These are the reasons the proofs were expected to hold;
the proofs, not the reasons, are the result. The block proof cuts the actuator and the capture
unit, the SRAMs at their pins and the registers of the engine's files other
than the front, whose inputs are compared at each rising edge.

Sequencer step
--------------

The mutant inverts bit 7 of the step count at each increment of the prime
phase, so the count runs 0, 129, 2, 131, 4 instead of 0 to 4, and leaves the
phase at the same step. The fill test (``step >= 3``) then passes at the second
step too, and the filter produces one more output. The proof goes through an
intermediate design, the RTL with that one extra output (``seq_prime_extra_
produce.patch``):

1. The mutated sequencer equals the intermediate one at its ports. Three
   lemmas on the state and step registers are proved with the outputs: the
   states are equal, bits 6 to 0 of the count are equal, and bit 7 of the
   mutated count is bit 0 of the other in the prime phase (where the count
   stays at 4 or below) and bit 7 elsewhere. Without the lemmas the proof was
   undecided after 1,500 s.
2. The intermediate engine equals the RTL's engine: the extra output enters
   the basis delay line ahead of u(1) and u(2), which push it out before the
   first covariance sample. This proof stayed **undecided** after 1,500 s of
   ABC's ``dprove`` with the lanes in the design. A second attempt added
   lemmas that the extra output is a token without sample or correlation tag
   and that the filter sums, its output word and the basis registers differ
   only while no token of the RTL takes them; it stayed undecided after
   1,500 s too, and ABC's k-induction found the property with these lemmas
   not inductive at depths 4 and 12, so the lemmas miss a relation that was
   not found. The lemmas are not kept in the case. With
   the lanes also cut at their registers it ended in a difference 33,835 steps
   in. That trace was not read, so it is not known whether the cut or the
   design makes it.

The intermediate design passes the bench's workload, lags, few_terms and
reset_core runs, and the mutant passes the six-term reduction runs as well.
Neither is a proof. Mutant 98 therefore stays a survivor without a catching
test or a finished proof. (Run R9 later proved step 2 by induction on the
engine's one clock.)

Clock switch inverter
---------------------

Inverting ``clk_a`` at the switch's input inverter only reshapes the pulses
around a rate switch, which RTL simulation without delays cannot show. ``make
check-selftest`` builds this fault into the routed netlist, and the rate-switch
check fails on it.
