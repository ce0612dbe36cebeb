# Pickering-PEC modes and read data register of releases 1.0 to 1.2

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Snapshot words into the read data register, apb_prdata in these releases
[[crossing]]
scheme = "qualified"
from = ["u_regs.global_words", "u_regs.link_words"]
to = ["u_regs.u_apb.apb_prdata"]
reason = "snapshot registers change only during a snapshot, and the APB bus is held by the CTRL write until its acknowledge has returned, so a read never meets a change"
