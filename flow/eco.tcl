# Routed ECO round

source [file join [file dirname [info script]] post_place.tcl]
source $flow_dir/trunk_wires.tcl

set in_odb $::env(ECO_IN)
set out_odb $::env(ECO_OUT)
set spef_prefix $::env(ECO_SPEF)
set round $::env(ECO_ROUND)
set best_odb $::env(ECO_BEST)
set repair_round $::env(ECO_REPAIR)

# A net on a path within the flow's repair margin is detoured when its wire is longer than
# twice the half perimeter of its pins plus 100 um. In r25 the launching flop's output on
# every setup miss was: 884 um of wire after detailed routing for pins 283 um apart, taken
# round to a scan input 163 um from the flop.
set eco_detour_ratio 2.0
set eco_detour_excess 100.0
# Loads with at least this much setup slack in both modes go behind a buffer beside the driver
set eco_split_slack 0.5
set eco_split_buffer sg13g2_buf_2

step "Load [file tail $in_odb] with its extracted parasitics"
set ::clock_tree_built 1
load_stage $in_odb
# The corner scaling of wire capacitance is what the repair estimates a changed net with
scale_corner_capacitance
set corner_spefs [list slow ${spef_prefix}_slow.spef fast ${spef_prefix}_fast.spef]
read_signoff_constraints $corner_spefs
set_routing_layers -signal Metal2-$max_signal_layer -clock $trunk_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Time the round in both modes at both corners. Its score is the least of setup less its
# margin and hold less its margin; a slew within the margin of its limit, or a capacitance
# over its limit, counts as an electrical miss.
proc eco_figures {} {
    global eco_setup_margin eco_hold_margin
    set figures [dict create misses {} electrical 0]
    set score 1e9
    foreach mode {func shift} {
        set ::SIGNOFF_MODE $mode
        read_mode_constraints
        foreach corner {slow fast} {
            set setup [sta::worst_slack -corner $corner -max]
            set hold [sta::worst_slack -corner $corner -min]
            set setup_tns [sta::total_negative_slack -corner $corner -max]
            set hold_tns [sta::total_negative_slack -corner $corner -min]
            puts [format "round timing, %s %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" \
                $mode $corner $setup $setup_tns $hold $hold_tns]
            dict set figures setup_${mode}_$corner $setup
            dict set figures hold_${mode}_$corner $hold
            set score [expr {min($score, $setup - $eco_setup_margin, $hold - $eco_hold_margin)}]
            if {$setup < $eco_setup_margin} {
                dict lappend figures misses "setup $mode $corner [format %.3f $setup]"
            }
            if {$hold < $eco_hold_margin} {
                dict lappend figures misses "hold $mode $corner [format %.3f $hold]"
            }
        }
    }
    set ::SIGNOFF_MODE func
    read_mode_constraints
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    set worst_slew [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}]
    puts [format "round electrical: worst slew %.3f ns against %.3f, %d slew and %d capacitance misses" \
        $worst_slew [sta::max_slew_check_limit] $slews $caps]
    if {[sta::max_slew_check_slack] < [sta::max_slew_check_limit] * $::eco_slew_margin / 100.0} {
        dict lappend figures misses "slew [format %.3f $worst_slew]"
        dict incr figures electrical
    }
    if {$caps > 0} {
        dict lappend figures misses "capacitance $caps pins"
        dict incr figures electrical
    }
    dict set figures score $score
    return $figures
}

# Length of a net's routed wire in um, summed over the segments of its paths
proc routed_length {net} {
    set units [[$net getBlock] getDbUnitsPerMicron]
    set length 0
    set last {}
    foreach step [wire_steps $net] {
        switch [lindex $step 0] {
            path {
                set last {}
            }
            point {
                lassign $step kind x y
                if {[llength $last]} {
                    set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
                }
                set last [list $x $y]
            }
        }
    }
    return [expr {$length / double($units)}]
}

# Half perimeter of the box round a net's pins in um
proc pin_spread {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [$box xCenter]
            set y [$box yCenter]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set units [[$net getBlock] getDbUnitsPerMicron]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
}

step "Check the margins"
set figures [eco_figures]
set misses [dict get $figures misses]
set score [dict get $figures score]
set out [open $in_odb.figures w]
puts $out $figures
close $out

# The stage keeps the best round that its extraction reads. A round whose input reads worse
# than the best round before it is dropped: in r25 the first round's repair, reckoned at
# +0.076 ns, read -0.078 ns once routed and extracted, against -0.044 ns before it.
if {$best_odb ne ""} {
    set in [open $best_odb.figures]
    set best_figures [read $in]
    close $in
    set best_score [dict get $best_figures score]
    set best_electrical [dict get $best_figures electrical]
    if {[dict get $figures electrical] > $best_electrical || $score < $best_score} {
        puts [format "ECO round %d: %s reads worse than %s (score %.3f ns against %.3f ns, %d electrical misses against %d), so the stage keeps %s" \
            $round [file tail $in_odb] [file tail $best_odb] $score $best_score [dict get $figures electrical] $best_electrical \
            [file tail $best_odb]]
        close [open $out_odb.worse w]
        exit
    }
}
close [open $in_odb.best w]

# Write the worst setup path of the round's database in each mode at the slow corner
set out [open $report_dir/5_eco${round}_timing.rpt w]
close $out
foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    read_mode_constraints
    set out [open $report_dir/5_eco${round}_timing.rpt a]
    puts $out [format "%s: WNS %.3f ns, TNS %.3f ns at the slow corner" $mode \
        [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
    close $out
    report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 >> $report_dir/5_eco${round}_timing.rpt
}
set ::SIGNOFF_MODE func
read_mode_constraints
if {![llength $misses]} {
    puts "ECO round $round: the margins hold, nothing to repair"
    close [open $out_odb.done w]
    exit
}
if {!$repair_round} {
    puts "ECO round $round: [join $misses {; }]; no repair rounds are left"
    close [open $out_odb.done w]
    exit
}
puts "ECO round $round: [join $misses {; }]"

# Size up, one drive step, the driver of each slew miss that design repair left, or put
# a buffer beside a driver that has no larger size. With extracted parasitics, design
# repair left an xnor2_1 on 240 um at 1.013 ns (release1, round 1).
set eco_slew_buffer sg13g2_buf_4
proc upsize_slew_drivers {file} {
    global eco_slew_buffer
    report_check_types -max_slew -violators > $file
    set in [open $file]
    set lines [split [read $in] "\n"]
    close $in
    set drivers {}
    foreach line $lines {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name $driver] 1
        }
    }
    set index 0
    foreach driver_name [dict keys $drivers] {
        set driver [get_pins $driver_name]
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} {
            continue
        }
        set master [get_property $cell ref_name]
        set next ""
        if {[regexp {^(.*)_(\d+)$} $master -> base drive]} {
            foreach lib_cell [get_lib_cells -quiet */${base}_*] {
                set other [get_name $lib_cell]
                if {[regexp "^${base}_(\\d+)\$" $other -> other_drive] && $other_drive > $drive
                    && $other ni $::dont_use_cells && ($next eq "" || $other_drive < $next_drive)} {
                    set next $other
                    set next_drive $other_drive
                }
            }
        }
        if {$next ne ""} {
            replace_cell $cell $next
            puts "$name: $master sized up to $next for slew"
        } else {
            set net [get_nets -of_objects $driver]
            set loads [get_pins -of_objects $net -filter "direction == input"]
            lassign [$inst getLocation] x y
            set units [[ord::get_db_block] getDbUnitsPerMicron]
            insert_buffer -buffer_cell $eco_slew_buffer -load_pins $loads -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
                -buffer_name eco_slew_$index -net_name eco_slew_net_$index
            puts "$name: $master has no larger size, $eco_slew_buffer put beside it for slew"
            incr index
        }
    }
    puts "[dict size $drivers] slew drivers repaired"
}


# Leave the clock network as built: its nets, their drivers and every cell they clock
step "Hold the clock network"
set clock_nets {}
set clock_sinks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lappend clock_nets $net
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set_dont_touch [get_cells [$inst getName]]
        if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf_|inv_|slgcp_|lgcp_)} [[$inst getMaster] getName]]} {
            lappend clock_sinks [$inst getName]
        }
    }
}
set clock_sinks [lsort -unique $clock_sinks]
puts "[llength $clock_nets] clock nets held"
set clock_wires [dict create]
foreach net $clock_nets {
    dict set clock_wires [$net getName] [wire_digest $net]
}

# Record every cell and pin, so that only what the repair changes moves and is routed again
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
foreach net [$block getNets] {
    set pins_before([$net getName]) [net_pins $net]
}

# The incremental global route starts before any change, so that it routes every net that
# the split and the repair make or change, and the router has guides for each
remove_fillers
global_route -start_incremental

# A detoured net on a path within the repair margin keeps only its critical loads: the
# others go behind a buffer beside the driver, which takes the long wire off the path. A
# net whose loads are all critical is left as routed.
step "Split the detoured nets on paths within the repair margin"
set detoured [dict create]
set checked [dict create]
foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    read_mode_constraints
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $setup_margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} {
                continue
            }
            set db_net [sta::sta_to_db_net $net]
            set name [$db_net getName]
            if {[dict exists $checked $name] || [$db_net getSigType] ne "SIGNAL" || [$db_net getWire] eq "NULL"} {
                continue
            }
            dict set checked $name 1
            set length [routed_length $db_net]
            set spread [pin_spread $db_net]
            if {$length > $eco_detour_ratio * $spread + $eco_detour_excess} {
                dict set detoured $name [list $pin $length $spread]
            }
        }
    }
}
# Each load's least setup slack over both modes
set load_slack [dict create]
foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    read_mode_constraints
    dict for {name entry} $detoured {
        set net [get_nets -of_objects [lindex $entry 0]]
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set slack [get_property $load slack_max]
            set key [get_full_name $load]
            if {![string is double -strict $slack]} {
                set slack 1e9
            }
            if {![dict exists $load_slack $key] || $slack < [dict get $load_slack $key]} {
                dict set load_slack $key $slack
            }
        }
    }
}
set ::SIGNOFF_MODE func
read_mode_constraints
set units [$block getDbUnitsPerMicron]
set split_index 0
set unsplit 0
dict for {name entry} $detoured {
    lassign $entry driver length spread
    set net [get_nets -of_objects $driver]
    set critical {}
    set free {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[dict get $load_slack [get_full_name $load]] >= $eco_split_slack} {
            lappend free $load
        } else {
            lappend critical $load
        }
    }
    set summary [format "%s: %.0f um of wire for pins %.0f um apart" $name $length $spread]
    if {![llength $free] || ![llength $critical]} {
        puts "$summary, [llength $critical] critical loads of [expr {[llength $critical] + [llength $free]}]: left as routed"
        incr unsplit
        continue
    }
    # The registers are held with the clock network; the buffer goes on their data pins only
    set held {}
    foreach pin [concat [list $driver] $free] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[$inst isDoNotTouch]} {
            lappend held [get_cells -of_objects $pin]
            unset_dont_touch [lindex $held end]
        }
    }
    lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x y
    insert_buffer -buffer_cell $eco_split_buffer -load_pins $free \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
        -buffer_name eco_split_${round}_$split_index -net_name eco_split_net_${round}_$split_index
    foreach cell $held {
        set_dont_touch $cell
    }
    puts "$summary: [llength $free] loads with at least $eco_split_slack ns of setup slack behind eco_split_${round}_$split_index, [llength $critical] left on the net"
    incr split_index
}
puts "[dict size $detoured] detoured nets on paths within $setup_margin ns of setup: $split_index split, $unsplit left as routed"

# The tool reads a routed design's wires as the parasitics of every net and gives a net
# that the repair changes none: on r25's final database a pin swap left its nets with no
# wire capacitance and read 0.155 ns of setup that no routing gives. While it repairs, the
# nets it changes are estimated from placement at the flow's corner scaling, and every
# other net keeps its extracted parasitics; the design is shown to it as unrouted, which is
# all that picks its parasitics source.
proc repair_with_estimates {args} {
    est::set_parasitics_src placement
    rename ::design_is_routed ::eco_tool_design_is_routed
    proc ::design_is_routed {args} {
        return 0
    }
    set status [catch {uplevel 1 $args} result options]
    rename ::design_is_routed {}
    rename ::eco_tool_design_is_routed ::design_is_routed
    return -options $options $result
}

step "Repair on the extracted parasitics"
est::set_parasitics_src placement
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
upsize_slew_drivers $report_dir/5_eco${round}_slew.rpt
repair_with_estimates repair_timing -setup -setup_margin $eco_setup_margin -sequence sizeup,swap -max_passes 100
repair_with_estimates repair_timing -setup -setup_margin $eco_setup_margin -max_passes 100
# Hold repair buffers a register's output, which a held register refuses (RSZ-3009), so
# the registers are free while it runs; it never resizes them, and the pin check below
# would stop the stage if it did
foreach name $clock_sinks {
    unset_dont_touch [get_cells $name]
}
foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    read_mode_constraints
    if {[catch {repair_with_estimates repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1} message]} {
        puts "ECO round $round: hold repair in $mode mode stopped: $message"
    }
}
set ::SIGNOFF_MODE func
read_mode_constraints
foreach name $clock_sinks {
    set_dont_touch [get_cells $name]
}

# Lock every cell that kept its master, so legalizing moves only new and resized cells
step "Legalize the new and resized cells"
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend changed_cells $name
    }
}
puts "[llength $changed_cells] cells new or resized"
if {![llength $changed_cells]} {
    puts "ECO round $round: the repair changed nothing, so the misses stand"
    close [open $out_odb.stuck w]
    exit
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)]} {
        $inst setPlacementStatus [lindex $before($name) 1]
    }
}

# Route only the nets whose pins changed and leave every other wire as it is. The router
# reads a routed path at its layer's default width and ignores the path's rule, so a
# 0.40 um trunk jog between tracks 0.42 um apart reads as two 0.20 um wires 0.22 um apart:
# 212 same-net Metal Spacing markers on an untouched 5_route.odb, and about 120 trunk nets
# routed again to clear them. A FIXED wire is neither routed again nor written back by the
# router, so every other wire is FIXED while it runs. Signal nets on cells within 2 um of
# a new or resized cell stay routable, so that the router can move them off its pins.
step "Route the changed nets"
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net]} {
        continue
    }
    if {[$net getSigType] eq "CLOCK"} {
        error "clock net $name changed its pins in the repair"
    }
    lappend touched $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "[llength $touched] nets changed"

set units [$block getDbUnitsPerMicron]
set reach [expr {round(2.0 * $units)}]
set free [dict create]
foreach name $changed_cells {
    set box [[$block findInst $name] getBBox]
    set x_min [expr {[$box xMin] - $reach}]
    set y_min [expr {[$box yMin] - $reach}]
    set x_max [expr {[$box xMax] + $reach}]
    set y_max [expr {[$box yMax] + $reach}]
    foreach inst [$block getInsts] {
        set other [$inst getBBox]
        if {[$other xMax] < $x_min || [$other xMin] > $x_max || [$other yMax] < $y_min || [$other yMin] > $y_max} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set free [$net getName] 1
            }
        }
    }
}
set held [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $free [$net getName]]} {
        continue
    }
    dict set held [$net getName] [wire_steps $net]
}
set covers [hold_wires $held]
puts "[dict size $free] signal nets beside the changed cells left routable, [dict size $held] nets held FIXED, $covers rule segments covered to their full width"

global_route -end_incremental -congestion_report_file $report_dir/5_eco${round}_congestion.rpt
filler_placement $filler_cells
global_connect
detailed_route -output_drc $report_dir/5_eco${round}_drc.rpt -verbose 1

# The antenna checker would count the patches as metal, so it sees the held wires as drawn
release_wires $held FIXED

# Free the clock nets for antenna repair. A diode on any held net stops the stage below.
foreach net $clock_nets {
    unset_dont_touch [get_nets [$net getName]]
}
repair_routed_antennas -output_drc $report_dir/5_eco${round}_drc.rpt -verbose 1
check_antennas -report_file $report_dir/5_eco${round}_antenna.rpt

# A diode on a held net would stay unconnected, since the router leaves that net alone
step "Release the held wires"
dict for {name steps} $held {
    if {$pins_before($name) ne [net_pins [$block findNet $name]]} {
        error "held net $name changed its pins in antenna repair"
    }
}
release_wires $held ROUTED
set markers 0
set in [open $report_dir/5_eco${round}_drc.rpt]
foreach line [split [read $in] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $in
puts "ECO round $round: $markers router violations left"

# Every net with more than one pin has a wire. In r26's first attempt the net of a split
# buffer made before the incremental global route started got no guide and no wire, which
# the round's own timing did not show and sign-off's parasitics check did.
if {![design_is_routed -verbose]} {
    error "ECO round $round: nets without a wire after routing"
}

# Report every clock net whose wires the router changed
step "Compare the clock wires"
set moved 0
foreach net $clock_nets {
    if {[dict get $clock_wires [$net getName]] ne [wire_digest $net]} {
        incr moved
        if {$moved <= 20} {
            puts "clock net [$net getName]: wires changed by the router"
        }
    }
}
puts "$moved of [llength $clock_nets] clock nets with changed wires"

write_db $out_odb
