=========================
R6 Reduction at six terms
=========================

The reduction target of the specification, at most 32,000 core cycles, is
stated for six active terms, and the built block has four. This run measures
the six-term figure in an RTL simulation of the block with ``NUM_TERMS`` = 6,
in which the workload reduces with ``TERMS`` = 6. It is not a simulation of
the built netlist, and no synthesis or layout was made at six terms.

The simulated RTL is that of commit eed708a with the default of ``NUM_TERMS``
in the top level set to 6. The testbench instantiates the block without
parameters, so the simulator's top-level parameter override cannot reach it.
The change is therefore made at build time, in a copy in the build folder, and
the target fails unless the copy differs from the committed top level in that
line alone. The vectors are written by the model's generator with six built
terms into the build folder, and the committed four-term vectors are not
touched. The testbench compares the vectors' ``NUM_TERMS`` with the ``ID``
register, so every run also shows that the block was built with six terms.

The command, run in a clean export of the commit, was::

   make reduce-six

It printed the following lines.

::

   PASS  workload      1 s
   PASS  lags          2 s
   PASS  few_terms     3 s
   workload reduction: LAG 31, peak metric 184378533, CYCLES 29108
   FIGURE reduce_cycles 29108

Table 1 sets the six-term figure against the built block's figure from S4.

.. table:: Table 1. Workload reduction at four and six terms

   ======================= ============== ==================
   Item                    Built block    RTL at six terms
   ======================= ============== ==================
   ``NUM_TERMS``           4              6
   ``TERMS`` of the run    4              6
   Entries E               14             27
   Reduction cycles        23,310         29,108
   Time at 122.88 MHz      189.7 us       236.9 us
   Limit                   32,000         32,000
   ======================= ============== ==================

The figure equals 17,066 + 446·27 of the specification, section 9.4, and is
90 cycles under the bound of its Table 19 and 2,892 cycles under the limit. It
also matches the six-term count of Table 20, which was measured on a build
with eight terms. No reduction in the three runs took more than 32,000 cycles,
and the target fails if the figure is missing or over the limit.

The runs check the results bit for bit. In ``workload`` every output sample
is compared with the testbench's actuator arithmetic, which first reproduces
the model's six-term outputs for the reset set and for sets A and B. The
workload's reduction (LAG, ``CYCLES`` and every written word of the four
banks) is compared with the testbench's reduction arithmetic on the records
read back. In ``lags`` and ``few_terms`` that arithmetic must reproduce the
model's banks for four cases at six terms (lags 0, 64 and 127, and the case
with fractional lane delays) and for the one- and two-term cases, and the
block must give the same banks.

From an empty build folder the target took 59 s, of which 51 s built the
simulation model and 2 s wrote the vectors. The three runs take about 6 s.

The checks were seen to fail once each on a bad input. One changed bank word
of the model's lag-64 case failed ``lags`` with "bench reference bank 0 entry 1
is 00065ea4, vectors f0065ea4", one changed output word of set A failed
``workload``, a limit of 29,000 failed on the figure, a list of runs without
``workload`` failed for want of a figure, and a top level whose default was 5
failed the copy check.

The model itself was not run on the workload's records, because the testbench
writes neither the records nor the banks to a file. The workload's reduction
is therefore bit-exact against the testbench's arithmetic, and that arithmetic
against the model on the model's own cases. The target runs three of the
twelve testbench runs. All twelve passed once at six terms outside the target, but only
the three are repeated. The target is not part of CI or of sign-off.
