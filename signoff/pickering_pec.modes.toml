# Pickering-PEC modes of releases 1.0 to 1.2, at the 937.5 MHz core clock

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
