# Synthesis cell count

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Sort cells into buffers, ties, macros, flops and other logic
set counts [dict create logic 0 flop 0 buffer 0 tie 0 macro 0]
set areas [dict create logic 0.0 flop 0.0 buffer 0.0 tie 0.0 macro 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match sg13g2_buf_* $name]} {
        set kind buffer
    } elseif {[string match sg13g2_tie* $name]} {
        set kind tie
    } elseif {[string match sg13g2_*df* $name]} {
        set kind flop
    } else {
        set kind logic
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}

set cells [expr {[dict get $counts logic] + [dict get $counts flop]}]
set out [open $report_dir/1_synth_cells.rpt w]
puts $out [format "%-28s %8s %12s" kind cells "area um2"]
foreach kind {flop logic buffer tie macro} {
    puts $out [format "%-28s %8d %12.0f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts $out [format "%-28s %8d %12.0f" "cells without buffers, ties" $cells [expr {[dict get $areas logic] + [dict get $areas flop]}]]
close $out
puts "synth: $cells cells without buffers and ties, [dict get $counts flop] of them flops"
