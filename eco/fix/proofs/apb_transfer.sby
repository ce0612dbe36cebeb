[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 8
cover: mode cover
cover: depth 10

[engines]
smtbmc z3

[script]
read_slang --top apb_transfer_check pec_reg_apb.sv pec_clock_gate.sv clock_gate_formal.sv apb_transfer.sv
setundef -undriven -anyseq
prep -top apb_transfer_check
formalff -declockgate
opt_clean
select -assert-none t:$dlatch t:$adlatch t:$_DLATCH_*

[files]
pec_reg_apb.sv
pec_clock_gate.sv
clock_gate_formal.sv
apb_transfer.sv
