# High-fanout register nets

# Read the database and report names
foreach name {HIGH_FANOUT_ODB HIGH_FANOUT_REPORT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set odb_file [file normalize $::env(HIGH_FANOUT_ODB)]
if {![file readable $odb_file]} {
    error "cannot read $odb_file"
}
set report_file [file normalize $::env(HIGH_FANOUT_REPORT)]

# Read the settings. A net is listed when its leaf loads, counted through the buffer and
# inverter tree, number more than the load limit and its register output lies within the
# margin of the worst setup slack. Parasitics are placement, global_routing, none or a
# slow-corner SPEF file. A match list of globs lists those registers at any load count and
# slack instead, which is how copies are counted in a synthesized netlist.
proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set load_limit [setting HIGH_FANOUT_LOADS 64]
set margin [setting HIGH_FANOUT_MARGIN 0.3]
set parasitics [setting HIGH_FANOUT_PARASITICS placement]
set clocks [setting HIGH_FANOUT_CLOCKS ideal]
set match [setting HIGH_FANOUT_MATCH ""]

# Time the slow corner in functional mode only. setup.tcl is pointed at the database's own
# folder, so that it creates no folder next to the report.
set ::env(SIGNOFF_MODE) func
set ::env(FLOW_CORNER) slow
set ::env(FLOW_BUILD) [file dirname $odb_file]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

# Read a SPEF ahead of the constraints, so that the SDC's clock arrivals count extracted wires.
# The SDC propagates the clocks itself when told that the tree is built, and sets its port
# budgets from that, so that propagating them afterwards gives other figures.
step "Load $odb_file"
set ::clock_tree_built [expr {$clocks eq "propagated"}]
if {$parasitics in {placement global_routing none}} {
    load_stage $odb_file
} else {
    read_db $odb_file
    read_spef -corner slow $parasitics
    read_sdc $sdc_file
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
switch -- $parasitics {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
}

# Pick out buffers and inverters by their liberty function
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set repeater_masters {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
        dict set repeater_masters $master [$cell is_inverter]
    }
}

# Walk a net's repeater tree and collect its leaf pins as {x y}, the leaves behind an odd
# number of inverters, its deepest repeater level and its repeater cells
proc walk_tree {net level inverted} {
    global repeater_masters leaves inverted_leaves depth tree_cells
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $repeater_masters $master]} {
            set depth [expr {max($depth, $level + 1)}]
            dict incr tree_cells $master
            set polarity [expr {$inverted ^ [dict get $repeater_masters $master]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    walk_tree [$output getNet] [expr {$level + 1}] $polarity
                }
            }
        } else {
            lappend leaves [lrange [$iterm getAvgXY] 1 2]
            incr inverted_leaves $inverted
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            set box [$bterm getBBox]
            lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            incr inverted_leaves $inverted
        }
    }
}

# Tell whether a name matches any of the globs
proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set worst [sta::worst_slack -max]
step [format "Worst setup slack %.3f ns (slow, func, %s parasitics, %s clocks)" $worst $parasitics $clocks]

# Count each register output's leaf loads and keep the wide and critical ones
set rows {}
foreach pin [lsort -unique [all_registers -output_pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set register [get_full_name [get_cells -of_objects $pin]]
    if {$match ne "" && ![matches $register $match]} {
        continue
    }
    set leaves {}
    set inverted_leaves 0
    set depth 0
    set tree_cells {}
    walk_tree [$iterm getNet] 0 0
    if {$match eq "" && [llength $leaves] <= $load_limit} {
        continue
    }
    set slack [get_property $pin slack_max]
    if {$match eq "" && $slack > $worst + $margin} {
        continue
    }

    # Measure the bounding box of the leaves and their farthest Manhattan distance
    lassign [lrange [$iterm getAvgXY] 1 2] x0 y0
    set left Inf
    set right -Inf
    set bottom Inf
    set top -Inf
    set far 0
    foreach leaf $leaves {
        lassign $leaf x y
        set left [expr {min($left, $x)}]
        set right [expr {max($right, $x)}]
        set bottom [expr {min($bottom, $y)}]
        set top [expr {max($top, $y)}]
        set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
    }
    set width [expr {[llength $leaves] ? ($right - $left) / double($units) : 0}]
    set height [expr {[llength $leaves] ? ($top - $bottom) / double($units) : 0}]
    set cells [join [lmap {master count} $tree_cells {string cat "$count $master"}] ", "]
    if {$cells eq ""} {
        set cells "none"
    }
    lappend rows [list [get_full_name $pin] [llength $leaves] $inverted_leaves $width $height \
        [expr {$far / double($units)}] $depth $cells $slack]
}

# Write the table, worst slack first
set out [open $report_file w]
puts $out "# scripts/high_fanout.tcl on [file tail $odb_file]: slow corner, func mode, [file tail $parasitics] parasitics, $clocks clocks"
if {$match eq ""} {
    puts $out [format "# worst setup slack %.3f ns; listed: leaf loads > %d, slack within %.2f ns of it" $worst $load_limit $margin]
} else {
    puts $out [format "# worst setup slack %.3f ns; listed: every register matching %s" $worst [join $match {, }]]
}
puts $out [format "%-52s %6s %8s %17s %9s %6s %8s  %s" "register output" loads inverted "spread (um)" "far (um)" levels "slack" "tree cells"]
foreach row [lsort -real -index 8 $rows] {
    lassign $row pin loads inverted width height far depth cells slack
    set line [format "%-52s %6d %8d %8.0f x %6.0f %9.0f %6d %8.3f  %s" $pin $loads $inverted $width $height $far $depth $slack $cells]
    puts $out $line
    puts $line
}
close $out
puts "[llength $rows] register nets listed in $report_file"
