===================
S6 Release run, 1.0
===================

The sign-off ran with its release bars (``signoff run --release``) on commit
111ea5a, the release 1.0 commit, in the clean checkout of run S5 and on its layout.
The commits after 3b318fc change only documents, ``tools/README.rst`` and the
Makefile's handling of a failing check, so the S5 layout is that of the
release.

::

   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  slack        63 of 63 items passed, 82 s
   PASS  mutants      2 of 2 items passed, 339 s
   PASS  drc          3 of 3 items passed, 385 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       4 of 4 items passed, 52 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS flamingo_dpd: 32 passed; not applicable: frozen, levels

Every figure equalled that of S5. The extra rules, which the release bars
leave out at this size, were run on the same GDS in S5 (``make drc-extra``)
with no marker. The run took 11 minutes.

Release 1.0 is nevertheless not signed off. The project's rate-switch check,
which the sign-off command does not run, failed in S5 on a shortest raw pulse
of 4.068 ns against 4.069 ns and stands in ``signoff/pending`` (run R5).
