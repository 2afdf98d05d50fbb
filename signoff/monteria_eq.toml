include = ["signoff/monteria_eq.limits.toml", "signoff/monteria_eq.power.toml", "signoff/monteria_eq.common.toml"]
design = "design.json"

# a flat block of about 90,000 cells after routing: every tool gets three times its time-out
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# hand-off views, committed in views/ and rebuilt by make views from the final database
[[rebuilt]]
committed = "views/monteria_eq.lef"
built = "build/views/monteria_eq.lef"

[[rebuilt]]
committed = "views/monteria_eq_*.lib"
built = "build/views/monteria_eq_*.lib"
