# Pickering-PEC sign-off, ECO of the late change

include = [
  "signoff/pickering_pec.limits.toml",
  "signoff/feed_points.toml",
  "signoff/pickering_pec.common.toml",
  "signoff/pickering_pec.modes.toml",
  "signoff/pickering_pec_eco.frozen.toml",
]
design = "build/pickering_pec_eco/tree/design.rebased.json"

[files]
synth = "build/pickering_pec_eco/logical/pickering_pec.v"
odb = "build/pickering_pec_eco/tree/build/pickering_pec/route/final.odb"
gds = "build/pickering_pec_eco/tree/build/pickering_pec/finish/pickering_pec.gds"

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

# The access phase's enable, unread before release 1.2
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "releases 1.0 and 1.1 decide each access from apb_psel and the completer's own state, a known defect that release 1.2 fixes"
