=============================================
E2, E3 Clear-on-read ECO on the 2.0 layout
=============================================

Release 2.1 (Interface Specification, section 3.6) was put into the routed
2.0 database by ``make clear-on-read`` (2.1 ECO Plan). The start database is
the 2.0 build whose DEF and GDS equal release 2.0's by their SHA-256 sums
(run S12). The patched RTL synthesizes to 53,048 cells. The patch tool
proved 17 register inputs changed, as Table 1 of the ECO plan expects (the 16
count bits and ``read_data[4]``), and found no register added or removed once
the spare flops were left out of the comparison.

Run E2 (commit 11c44e4)
=======================

The first network of the count's clear was three NAND2 gates around
``u_regs._0820_`` (``~clear_clip``), and the ``ID`` bit took one NAND2 in
place of the inverter ``u_regs._1576_``. The search ranked literals by how much
of the remaining target they settled, and found nothing for the count until
the mended net's own old value was offered first. Its first candidates for the
``ID`` bit fitted the 5,920 patterns and failed the proof, four times, before a
proved one was found, so each candidate is now proved before it is taken.

E2 used ``u_regs._0738_``, the next value of ``access_write``, which is
``~access_write`` while an access is executed but passes the ``cfg_write`` pin
while a request is taken. The review of the ECO plan (ER-5) showed that this
brings a cfg-domain pin into the count's logic, where the RTL has none. A
partial sign-off of E2 passed every layout check::

   PASS  equiv        6 of 6 items passed, 172 s
   PASS  frozen       8 of 8 items passed, 379 s
   PASS  lvs          11 of 11 items passed, 880 s
   PASS  drc          3 of 3 items passed, 959 s

with ``nets_rerouted`` 17 and no cell added, removed, resized or moved. It was
not kept, because of ER-5.

Run E3 (commit e50013b)
=======================

Divisors now read only the registers, ports and macros that the new netlist's
inputs of the group read. That cut the candidates from about 12,000 routed
nets within 400 um to 151 and the patch time from 6 minutes to 31 s. The
count's network is again three NAND2 gates, now with ``u_regs._0148_``
(``~(access_write & execute in the register window)``) in place of
``u_regs._0738_``. The ``ID`` bit moves ``read_data[4]``'s ``D`` to
``NAND(u_regs._1147_, ~u_regs._0411_)``, a NAND2 and an inverter. The ECO
stage took 4 minutes, of which the router took under one.

.. code-block:: text

   patch: 5 spare cells used, 3 pins moved, 9 spare inputs cut from their ties, 16 nets changed
   left without a load: u_regs._2393_ (sg13g2_inv_1) on u_regs._1148_
   cells: 0 added, 0 removed, 0 resized or moved
   antenna violations 0, wiring faults 0

Table 1 sets the flow's own figures before and after E3. The block's worst
slacks did not move.

.. table:: Table 1. Worst slacks of the flow's extraction (ns)

   ============= =========== =========== ========= =========
   Scene         Setup 2.0   Setup 2.1   Hold 2.0  Hold 2.1
   ============= =========== =========== ========= =========
   mode_a slow   0.431       0.431       0.159     0.159
   mode_a fast   2.909       2.909       0.032     0.032
   mode_b slow   5.412       5.412       0.159     0.159
   mode_b fast   6.734       6.734       0.032     0.032
   shift slow    1.516       1.516       0.159     0.159
   shift fast    2.846       2.846       0.040     0.040
   ============= =========== =========== ========= =========

The worst paths through the spare cells run from ``state[1]`` into
``read_data[4]``: setup +1.849 ns in mode A at the slow corner and hold
+0.322 ns at the fast corner. The 2.1 views were rebuilt from E3. The LEF and
the mode B and shift constraints equal 2.0's; the mode A constraints differ in
the register that stands for the mean clock arrival of the stream ports, which
the views script picks again on each layout.

Not checked here
================

The sign-off of E3 is recorded in S14. E3 was not simulated at the netlist
level apart from sign-off's own runs and the project's checks there.
