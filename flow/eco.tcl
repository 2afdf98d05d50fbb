# Timing ECO on the routed database

source [file join [file dirname [info script]] post_place.tcl]

step "Load the routed database"
set ::clock_tree_built 1
load_stage $build_dir/5_route.odb
set_routing_layers -signal Metal2-$max_signal_layer -clock $trunk_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Name and place of every pin on a net
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    return [lsort $pins]
}

# The hold misses that eco_find.tcl read from extracted parasitics, with their setup slack
step "Read the hold misses"
set misses [dict create]
set setups [dict create]
set in [open $build_dir/5_eco_misses.tsv]
gets $in header
while {[gets $in line] >= 0} {
    lassign [split $line \t] pin slack setup
    if {![string is double -strict $slack]} {
        error "5_eco_misses.tsv: unparsed line: $line"
    }
    dict set misses $pin $slack
    dict set setups $pin $setup
}
close $in
puts "[dict size $misses] endpoints below the hold margin of $eco_hold_margin ns"

# Patch only with ECO_PATCH=1. In a session that never extracted the router converges
# (eco2, and route2: no violation), but on route2 it rerouted clock trunks onto Metal3 and
# left 89 clock nets without whole parasitics at sign-off (signoff3), so by default the
# stage reports and passes the routed file on
set patch [expr {[info exists ::env(ECO_PATCH)] && $::env(ECO_PATCH) eq "1"}]
dict for {pin slack} $misses {
    puts [format "hold miss %s: %.3f ns" $pin $slack]
}
if {[dict size $misses] > 0 && $patch} {
    step "Put delay cells in front of the hold misses"
    remove_fillers
    foreach net [$block getNets] {
        set pins_before([$net getName]) [net_pins $net]
    }
    global_route -start_incremental
    set index 0
    set skipped 0
    dict for {pin slack} $misses {
        if {[llength [get_pins -quiet $pin]] != 1} {
            puts [format "skip %s: hold %.3f ns at a port" $pin $slack]
            incr skipped
            continue
        }
        set setup [dict get $setups $pin]
        set needed [expr {$eco_hold_margin - $slack}]
        set cells [expr {int(ceil($needed / $eco_delay_fast))}]
        if {$setup < $cells * $eco_delay_slow + $eco_setup_reserve} {
            puts [format "skip %s: hold %.3f ns, setup %.3f ns leaves no room" $pin $slack $setup]
            incr skipped
            continue
        }
        for {set count 0} {$count < $cells} {incr count} {
            insert_buffer -buffer_cell $eco_delay_cell -load_pins [get_pins $pin] \
                -buffer_name eco_hold_$index -net_name eco_hold_net_$index
            incr index
        }
        puts [format "%s: hold %.3f ns, setup %.3f ns, %d delay cells" $pin $slack $setup $cells]
    }
    puts "$index delay cells inserted, $skipped endpoints skipped"
    detailed_placement
    global_route -end_incremental

    # Remove the old wires of every net whose pins changed or moved, so the router starts them afresh
    set touched 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
    puts "$touched nets to route again"

    filler_placement $filler_cells
    global_connect
    detailed_route -output_drc $report_dir/5_eco_drc.rpt -verbose 1

    # New wires can break antenna rules: repair and route again, as after detailed routing
    repair_routed_antennas -output_drc $report_dir/5_eco_drc.rpt -verbose 1
    check_antennas -report_file $report_dir/5_eco_antenna.rpt
    write_db $build_dir/5_eco.odb
} else {
    if {[dict size $misses] > 0} {
        puts "[dict size $misses] hold misses left unpatched: set ECO_PATCH=1 to patch"
    } else {
        puts "routed hold meets the margin in both modes: no patch"
    }

    # Extraction drops the router's patches from the database in memory, so the routed file is passed on as it is
    file copy -force $build_dir/5_route.odb $build_dir/5_eco.odb
}
