# Registers and clock gates of release 1.1 whose next state the fix changes
# Drops are counted two to a cycle, and APB accesses are decided in the
# access phase, which moves completion, error response, command start,
# configuration updates and the write enables of the configuration words.
u_reassembler.stat_evt_dropped$*
u_regs.u_counters.global_count\[0\]*
u_regs.u_apb.pready_q*
u_regs.u_apb.command_wait*
u_regs.apb_pslverr*
u_regs.u_update.request*
u_regs.u_update.command_*
u_regs.u_apb.u_link\[*\].u_word\[*\].u_gate.u_icg
u_regs.u_apb.u_scratch_gate.u_icg
