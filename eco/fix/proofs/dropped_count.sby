[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 6
cover: mode cover
cover: depth 6

[engines]
smtbmc z3

[script]
read_slang --top dropped_count_check pec_asm_events.sv pec_reg_counters.sv pec_reg_channel_counts.sv pec_clock_gate.sv clock_gate_formal.sv dropped_count.sv
setundef -undriven -anyseq
prep -top dropped_count_check
formalff -declockgate
opt_clean
select -assert-none t:$dlatch t:$adlatch t:$_DLATCH_*

[files]
pec_asm_events.sv
pec_reg_counters.sv
pec_reg_channel_counts.sv
pec_clock_gate.sv
clock_gate_formal.sv
dropped_count.sv
