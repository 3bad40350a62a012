=============================
S1 First whole sign-off run
=============================

The first whole run on the routed layout passed 26 checks and failed four.

::

   FAIL  parasitics   26 of 47812 loaded nets have no or partial parasitics
                      (unrouted or open?): scan_in[2], scan_in[3], ...
   ERROR power        the parasitics do not fit the layout
                      (instance scan_in_buffer\[2\]:A not found)
   ERROR ir           (same cause)
   ERROR record       runs/signoff.csv has no row for flamingo_dpd

The scan stitch named its port buffers ``scan_in_buffer[N]``. The brackets are
escaped in the SPEF and the reader then fails to match the instance, so those
nets carried no parasitics and the power run stopped. The buffers are now named
``scan_in_buffer_N`` and ``scan_out_buffer_N``; the parasitics check passes on
the rebuilt layout. The record check needs a first run with ``--record``.

Every other check passed, with setup +0.626 ns in ``mode_a`` at the slow corner,
hold +0.105 ns at the fast corner, DRC and LVS clean, coverage of 100% of lines
and 99.8% of branches, and 28 of 30 and 17 of 20 mutants caught. The run used
the flow's files as they stood before they were committed at 78b6b5e.
