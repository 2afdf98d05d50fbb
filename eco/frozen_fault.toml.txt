# A trellis flip-flop, a start cell outside the register block, moves ten sites (4.8 um)
# in the ECO's final database
[[fault]]
name = "moved_cell"
build = "openroad -exit -no_splash -threads 1 tests/faults/moved_cell.tcl"
fails = "frozen:placement"
needs = ["build/flow/6_final.odb", "build/eco1/flow/6_final.odb"]
