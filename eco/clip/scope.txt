# Register groups whose inputs the clip change may alter
u_regs.*
u_act.u_round.*
