# Pickering-PEC sign-off, speed grade 1.0 GHz (release 2.0)

include = [
  "signoff/pickering_pec_1g.limits.toml",
  "signoff/feed_points.toml",
  "signoff/pickering_pec.common.toml",
]
design = "build/pickering_pec_1g/tree/design.rebased.json"

[files]
synth = "build/pickering_pec_1g/tree/build/pickering_pec/synth/pickering_pec.v"
odb = "build/pickering_pec_1g/tree/build/pickering_pec/route/final.odb"
gds = "build/pickering_pec_1g/tree/build/pickering_pec/finish/pickering_pec.gds"

# Modes, with the grade's own functional constraints
[[mode]]
name = "func"
sdc = ["build/pickering_pec_1g/tree/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Snapshot words into the read data register
[[crossing]]
scheme = "qualified"
from = ["u_regs.global_words", "u_regs.link_words", "u_regs.channel_words"]
to = ["u_regs.u_apb.prdata_q"]
reason = "snapshot registers change only during a snapshot, and the APB bus is held by the CTRL write until its acknowledge has returned, so a read never meets a change"

# The bench's reach, as for release 1.2
[[goal]]
# Every run checks the counters at least four times, each check comparing all 18
# per-channel counts (nine a link, two links): 72 comparisons a run
figure = "bench_min_channel_counts_compared"
min = 72

[[goal]]
# The registers run gives 121 such accesses over the four kinds (counter reads,
# configuration writes, CTRL writes with and without CLEAR), and fails itself if a kind has none
figure = "bench_max_apb_long_setup_accesses"
min = 121
