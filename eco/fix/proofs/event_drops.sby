[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 12
cover: mode cover
cover: depth 12

[engines]
smtbmc z3

[script]
read_slang --top event_drops_check pec_asm_events.sv pec_clock_gate.sv clock_gate_formal.sv event_drops.sv
prep -top event_drops_check
formalff -declockgate
opt_clean
select -assert-none t:$dlatch t:$adlatch t:$_DLATCH_*

[files]
pec_asm_events.sv
pec_clock_gate.sv
clock_gate_formal.sv
event_drops.sv
