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

# Frozen figures against the bounds that the ECO's run record derives from the change
# before the first full run: no start cell moved, removed or resized, 70 logic cells with
# room for ten antenna diodes, and the 133 changed nets with the 237 nets freed beside and
# over the new cells
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "nets_rerouted"
max = 370

# A trellis flip-flop, a start cell outside the register block, moves ten sites (4.8 um)
# in the ECO's final database
[[fault]]
name = "moved_cell"
build = "openroad -exit -no_splash -threads 1 tests/faults/moved_cell.tcl"
fails = "frozen:placement"
needs = ["build/flow/6_final.odb", "build/eco1/flow/6_final.odb"]
