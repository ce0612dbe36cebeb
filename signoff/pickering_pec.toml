# Pickering-PEC sign-off, frozen design

include = [
  "signoff/pickering_pec.limits.toml",
  "signoff/feed_points.toml",
  "signoff/pickering_pec.common.toml",
  "signoff/pickering_pec.modes.toml",
]
design = "design.json"

[files]
synth = "build/pickering_pec/synth/pickering_pec.v"
odb = "build/pickering_pec/route/final.odb"
gds = "build/pickering_pec/finish/pickering_pec.gds"

# The access phase's enable, unread before release 1.2
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "releases 1.0 and 1.1 decide each access from apb_psel and the completer's own state, a known defect that release 1.2 fixes"
