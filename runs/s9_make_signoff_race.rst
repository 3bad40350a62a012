==========================================
S9 make signoff with the clip ECO, a race
==========================================

``make signoff`` ran in a fresh clone of commit 1861c84 next to the locked
limits, with an empty build folder and an empty HOME. It was the first clean
run that builds the 1.1 clip ECO beside 1.0 and runs the parts of the sign-off
side by side: the 1.0 sign-off with its extra-rule DRC and the checks of both
layouts, then the ECO's sign-off with its extra-rule DRC. The run took 81
minutes.

Both sign-off runs passed, and the 1.0 and ECO layouts were identical, byte for
byte in their DEF, to the ones that run E1 signed off::

   SIGNOFF PASS flamingo_dpd: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS flamingo_dpd_clip: 33 passed; not applicable: levels
   PASS  drc          3 of 3 items passed, 1765 s        (1.0, extra rules)
   PASS  drc          3 of 3 items passed, 2013 s        (ECO, extra rules)

Two of the project's checks did not run::

   mv: cannot stat 'build/synth/inputs.sha.new': No such file or directory
   make[1]: Target 'check-clock-tree' not remade because of errors.
   mv: cannot stat 'build/place/inputs.sha.new': No such file or directory
   make[1]: *** [tools/flow.mk:86: build/place/inputs.sha] Error 1

The clock tree check of 1.0 and every check of the ECO layout were started by
makes that ran at the same time, and each of them looked at the flow steps'
input hashes again through the views they depend on. Two makes wrote one
``inputs.sha.new`` at once, and the second ``mv`` found it gone. The other 1.0
checks gave their usual results: the rate switch fails on the 1 ps of
``signoff/pending``, and the scan shift, power (6.9%), four-state run and the
eight mutant proofs pass.

The parts now get ``-o`` for the final DEF, GDS and views of both layouts, which
the target builds before it starts them, so that no part looks at the hashes
again (commit 1cca60b). Run S10 repeats ``make signoff`` with that change.
