=======================================
S4 make signoff with the planted faults
=======================================

After the four design-review faults were added to the sign-off configuration,
``make signoff`` ran again in a fresh clone of commit b3ccca8 with an empty
build folder. The layout, every recorded figure and the project's own scripts
came out as in S3, and the faults check ran for the first time.

::

   PASS  faults       4 of 4 items passed, 48 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS flamingo_dpd: 31 passed; not applicable: frozen, rebuilt, levels

Each planted fault failed exactly the run written for its finding:
``stalls`` (DR-2), ``reset_cfg`` (DR-4), ``capture_cases`` (DR-14) and
``few_terms`` (DR-16). The own scripts gave the S3 figures again: insertion
delay 2.219 ns and skew 0.345 ns at the slow corner, the rate-switch and
scan-shift simulations passing at both corners, idle power 7.3% of full load
and no unknown control output in the four-state run. The whole run took
about 35 minutes.
