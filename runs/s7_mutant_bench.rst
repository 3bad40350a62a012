======================================
S7 Sign-off with the new reset_obs run
======================================

The whole sign-off (``signoff run signoff/flamingo_dpd.toml``) ran on commit
9753300, which adds the captures around the ``rst_obs_n`` release to the
bench's ``reset_obs`` run, on the S5 layout. The RTL, constraints and flow
scripts are those of S5 (commit 3b318fc), so the layout was not rebuilt.

::

   PASS  bench        19 of 19 items passed, 70 s
   PASS  gatesim      24 of 24 items passed, 342 s
   PASS  coverage     3 of 3 items passed, 154 s
   PASS  mutants      2 of 2 items passed, 437 s
           note: survivor 22 (all): rtl/dpd_sram_sp512x32.v:54: u_cap.u_act0.we stuck at 0 in '~we', ...
           note: survivor 27 (all): rtl/dpd_clock_switch.v:32: u_clocking.u_core_switch.clk_a inverted ...
           note: survivor 96 (control): rtl/dpd_basis.v:124: u_acc.u_basis.stage3_valid is never reset
           note: survivor 98 (control): rtl/dpd_acc_seq.v:230: u_acc.u_seq.step[7] inverted in 'step + 8'd1', ...
           note: survivor 106 (control): rtl/dpd_acc_front.v:57: u_acc.u_front.host_state is never reset
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS flamingo_dpd: 32 passed; not applicable: frozen, levels

Mutants: 28 of 30 drawn and 17 of 20 in control logic were caught (93% and
85%; S5: 90% and 85%). Mutant 25, the observation reset synchronizer stuck
released, is now caught by ``test=reset_obs,seed=9``. The other figures equal
those of S5: setup +0.612 ns (``mode_a``, slow), hold +0.093 ns (fast), power
59.86 mW. The project's netlist checks were not run again, since neither the
layout nor their inputs changed; their results are those of S5 and R7. Run R8
answers the survivors listed above.
