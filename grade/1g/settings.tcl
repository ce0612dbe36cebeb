# Speed grade 1.0 GHz

# Synthesis
set synth_period_ps 1000

# Floorplan of release 1.2's slot
set outline_height 200.340
set slot_file grade/slot.tsv
