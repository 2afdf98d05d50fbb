include = ["signoff/monteria_eq.limits.toml", "signoff/monteria_eq.power.toml", "signoff/monteria_eq.common.toml"]
name = "monteria_eq-eco1"
design = "eco/design.json"

# a flat block of about 90,000 cells after routing: every tool gets three times its time-out
patience = 3

# release 1.2: the patched copy's synthesis and the ECO's database
[files]
synth = "build/eco1/flow/1_synth.v"
odb = "build/eco1/flow/6_final.odb"
gds = "build/eco1/flow/6_final.gds"

# Release 1.1's final database is the start. Only the register block's changed logic may
# differ: new cells and rewired pins, with every start cell in its place.
[frozen]
start = "build/flow/6_final.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "functional ECO 1 on release 1.1's routed database"

[[rebuilt]]
committed = "views/eco1/monteria_eq.lef"
built = "build/eco1/views/monteria_eq.lef"

[[rebuilt]]
committed = "views/eco1/monteria_eq_*.lib"
built = "build/eco1/views/monteria_eq_*.lib"

# frozen figures against the bounds that the ECO's run record derives before the first full run
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
