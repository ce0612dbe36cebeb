# Pickering-PEC sign-off, defect ECO of release 1.2

include = [
  "signoff/pickering_pec.limits.toml",
  "signoff/feed_points.toml",
  "signoff/pickering_pec.common.toml",
  "signoff/pickering_pec.modes.toml",
  "signoff/pickering_pec_fix.frozen.toml",
]
design = "build/pickering_pec_fix/tree/design.rebased.json"

[files]
synth = "build/pickering_pec_fix/logical/pickering_pec.v"
odb = "build/pickering_pec_fix/tree/build/pickering_pec/route/final.odb"
gds = "build/pickering_pec_fix/tree/build/pickering_pec/finish/pickering_pec.gds"

# Snapshot words of the per-channel counts, held as the other snapshot words are
[[crossing]]
scheme = "qualified"
from = ["u_regs.channel_words"]
to = ["u_regs.u_apb.apb_prdata"]
reason = "the per-channel snapshot registers change only during a snapshot, and the APB bus is held by the CTRL write until its acknowledge has returned, so a read never meets a change"

# Targets of the late change, from the FIGURE lines of the patched bench
[[goal]]
figure = "bench_max_channel_count_mismatches"
max = 0

[[goal]]
# Every run checks the counters at least four times, each check comparing all 18
# per-channel counts (nine a link, two links): 72 comparisons a run
figure = "bench_min_channel_counts_compared"
min = 72

[[goal]]
figure = "bench_max_channel_uncorrectable_counted"
min = 1

[[goal]]
figure = "bench_max_channel_retransmissions_counted"
min = 1

# Targets of the defect fix
[[goal]]
figure = "bench_max_evt_dropped_undercount"
max = 0

[[goal]]
figure = "bench_max_apb_repeated_accesses"
max = 0

# No record counted twice either
[[goal]]
figure = "bench_min_evt_dropped_undercount"
min = 0

# Some run drops two records a cycle for longer than the old backlog held,
# and some run gives long setup phases on every kind of access
[[goal]]
figure = "bench_max_evt_double_drop_cycles"
min = 16

[[goal]]
# The registers run gives 121 such accesses over the four kinds (counter reads,
# configuration writes, CTRL writes with and without CLEAR), and fails itself if a kind has none
figure = "bench_max_apb_long_setup_accesses"
min = 121
