============================================
R4 Hold buffers at global route, and the ECO
============================================

The first global route repaired 1,106 hold buffers, far more than the design
needs. Global-route hold in modes B and shift read -1.64 ns on ``scan_in``:
the constraints had been read before the timing scenes of those modes existed,
so their port delays lost the register reference that ``at_mean_arrival``
gives once the tree is built. The stage now defines the scenes first and reads
the constraints of each mode again after the tree. The repair then added 170
hold buffers.

After detailed routing the fast-corner hold was -0.021 ns. The ECO stage on
the routed database repairs what is left: it extracts, reads the parasitics
for every mode and corner, adds hold buffers with the unchanged cells locked,
destroys the wires of every touched net and routes them again.

.. table:: Table 1. Slack before and after the ECO (ns)

   ====================== ========= =========
   Figure                 Routed    After ECO
   ====================== ========= =========
   Setup, slow, mode_a    +0.537    +0.537
   Hold, slow             +0.048    +0.244
   Hold, fast             -0.021    +0.104
   Buffers added          n/a       34
   Nets rerouted          n/a       80
   ====================== ========= =========

Global routing showed no overflow; six or seven gcell edges exceed the
adjusted capacity with free tracks left. The router reported 17,439 violations
in its first iteration and none from the second on; check_antennas finds none
after 22 diodes and 117 jumpers.
