======================================
R1 First synthesis and choice of terms
======================================

The first synthesis of the full RTL at ``NUM_TERMS`` = 6 counted 52,932
cells, 3,986 of them registers, against the specification's estimate of
34,000. Table 1 splits the count by unit.

.. table:: Table 1. Cells by unit at six terms

   ============== ======== ===========
   Unit           Cells    Registers
   ============== ======== ===========
   ``u_act``      25,760   1,242
   ``u_acc``      22,366   1,663
   ``u_cap``      3,285    757
   ``u_regs``     1,459    304
   ``u_clocking`` 40       20
   top            22       0
   Total          52,932   3,986
   ============== ======== ===========

The actuator and the engine are each 60 to 70% over their estimates. Most of
both is multipliers: 35 of them at about 570 cells in the actuator, and 16 in
the engine's filter and lanes that run every cycle in the correlation pass, plus
its own basis generator. The synthesis was repeated over the permitted range of
terms, as Table 2 shows.

.. table:: Table 2. Cells by number of built terms

   =========== ========
   NUM_TERMS   Cells
   =========== ========
   4           40,980
   5           47,070
   6           52,932
   7           58,338
   8           61,822
   =========== ========

``NUM_TERMS`` was set to 4, the count nearest 34,000. The built terms are
(k, d) = (0,0), (1,0), (2,0) and (0,1), and the workload reduces with all four,
as the specification provides where fewer than six are built. Its reduction
takes 23,310 cycles; the six-term figure of the specification cannot be
measured on this build.

The synthesis estimate at six terms put the worst path at -0.863 ns, from an
active coefficient register through a coefficient product and the complex add
into the stage-4 register. Placement (R2) repaired it.
