# Settings of the stages after placement

source [file join [file dirname [info script]] setup.tcl]

# Clock tree targets: the kit's fanout limit of 8 binds the leaves too
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_8
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 300
set gate_root_offset 20.0
set gate_root_pitch 12.0
set clock_max_fanout 8
# A register that the tree builder hangs on a branch net this far from the branch's
# buffer moves to the nearest leaf net with room in its clock domain, within the same
# distance and with no macro between (route2: u_burst_ctrl.sova_slot[2] hung 666 um from a
# fifth-level buffer, 151.1 ps of clock slew at typ against 150)
set clock_sink_max_distance 80.0
# A far register with no such leaf gets a buffer of its own beside it on the branch net,
# so that the net to its clock pin is short. The tree builder counts distance straight
# across the SRAMs, and a net that must pass round one is several times longer.
set clock_sink_buffer sg13g2_buf_4

# SRAM clock pins: a lead of 0.15 ns on the registers, within the 0.3 ns allowed. Each
# pin's tap buffer is fed from the register-tree buffer, among the nearest few within
# two levels of the sinks, whose timed arrival at the pin lies nearest that lead: a
# guess of tap and wire delay had put route4's pins 0.000 to 0.095 ns behind the mean
set sram_clock_lead 0.15
set sram_clock_buffer sg13g2_buf_8
set sram_tap_max_height 3
set sram_tap_candidates 10
set sram_tap_lead_min 0.05
set sram_tap_lead_max 0.45

# Repair margins. A hold margin of 0.05 ns left -0.023 ns at the SRAM address pins after
# extraction (route1), and the flow's wire estimates read slews and loads about a fifth
# under the extracted ones, so design repair keeps a fifth in reserve
set setup_margin 0.1
set hold_margin 0.1
set slew_margin 20
set cap_margin 20
# At global route the reserve is two fifths: after detailed routing, single loads 187 um
# from an a221oi_1 and a buf_1 read 1.139 ns at slow against 1.0, and an SRAM output
# 66.5 fF against 64, where repair with a fifth in reserve had left them (route2, signoff6)
set route_slew_margin 40
set route_cap_margin 40

# Sign-off reads the kit's nominal extraction rules and takes wires at 1.12 times their
# capacitance at the slow corner and 0.88 times at the fast one. The flow's wire estimates
# follow it: with nominal estimates, route3 read +0.184 ns of setup after its own extraction
# and sign-off -0.091 ns, on paths where weak cells drive long wires.
set corner_capacitance_scale {slow 1.12 fast 0.88}

# Routed ECO: the flow's extraction, read as sign-off reads it, gave the same setup, hold
# and slew as sign-off to the picosecond on one routed database (route5), so the margins
# only cover what routing the changed nets adds
set eco_setup_margin 0.03
set eco_hold_margin 0.02
set eco_slew_margin 5
set eco_rounds 3

# Routing
set global_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set trunk_layers Metal4-Metal5
set antenna_diode sg13g2_antennanp
set filler_cells {sg13g2_fill_1 sg13g2_fill_2}

# Clock nets that drive only clock buffers, inverters and clock gates, from the root to the last buffer level
proc clock_trunk_nets {} {
    set trunk {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads 0
        set buffers 0
        foreach iterm [$net getITerms] {
            # An antenna diode is no load: the trunk report passes over it too
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
                continue
            }
            incr loads
            if {[regexp {^sg13g2_(buf_|inv_|slgcp_|lgcp_)} [[[$iterm getInst] getMaster] getName]]} {
                incr buffers
            }
        }
        if {$loads > 0 && $loads == $buffers} {
            lappend trunk $net
        }
    }
    return $trunk
}

# Give each clock buffer that drives more than the fanout limit clones beside it, with the
# loads shared out in order of x, so no buffer level is added. The tree builder leaves the
# root of a compact tree (pclk, a gated branch) driving all 16 buffers of its fourth level.
proc split_wide_clock_nets {limit} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set clones 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $x $y $iterm]
            }
        }
        if {[llength $loads] <= $limit || $driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
            continue
        }
        set input_net [[$driver findITerm A] getNet]
        set groups [expr {int(ceil([llength $loads] / double($limit)))}]
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        set loads [lsort -integer -index 0 $loads]
        for {set group 1} {$group < $groups} {incr group} {
            set name [$driver getName]_split$group
            set clone [odb::dbInst_create $block [$driver getMaster] $name]
            set clone_net [odb::dbNet_create $block [$net getName]_split$group]
            $clone_net setSigType CLOCK
            [$clone findITerm A] connect $input_net
            [$clone findITerm X] connect $clone_net
            set sum_x 0
            set sum_y 0
            set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            foreach load $members {
                lassign $load x y iterm
                $iterm disconnect
                $iterm connect $clone_net
                incr sum_x $x
                incr sum_y $y
            }
            $clone setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $clone setPlacementStatus PLACED
            incr clones
        }
        puts "[$driver getName]: [llength $loads] loads shared with [expr {$groups - 1}] clones"
    }
    return $clones
}

# The instance at the head of a clock net's buffer chain: the first driver above it that
# is no buffer (a clock gate or an inverter), or the port, as "port NAME"
proc clock_domain_head {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            if {[llength $bterms]} {
                return "port [[lindex $bterms 0] getName]"
            }
            return "none [$net getName]"
        }
        if {![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return "none [$driver getName]"
        }
    }
}

# Whether the rectangle spanned by two points, in database units, overlaps a macro
proc span_crosses_macro {x0 y0 x1 y1 macro_boxes} {
    set xl [expr {min($x0, $x1)}]
    set xh [expr {max($x0, $x1)}]
    set yl [expr {min($y0, $y1)}]
    set yh [expr {max($y0, $y1)}]
    foreach box $macro_boxes {
        lassign $box bxl byl bxh byh
        if {$xl < $bxh && $xh > $bxl && $yl < $byh && $yh > $byl} {
            return 1
        }
    }
    return 0
}

# Loads on a net's inputs
proc net_input_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Move each register that hangs on a branch net more than max_distance um from the net's
# buffer to the nearest leaf net (one that drives registers and no buffer) that has the
# same head (clock gate or port), room under the fanout limit, and a buffer within
# max_distance of it with no macro between. A register with no such leaf gets a buffer of
# its own beside it, on the branch net, so that the branch net carries the distance as
# before and the register's pin gets the buffer's sharp edge. Returns the number moved.
proc rehang_far_clock_sinks {max_distance limit} {
    global clock_sink_buffer
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $clock_sink_buffer]
    set units [$block getDbUnitsPerMicron]
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Leaf buffers (buffers that drive registers and no buffer) by the head of their
    # chain, and the far registers on branch nets
    set leaves [dict create]
    set far {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set registers {}
        set branches 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[$iterm isInputSignal]} {
                if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                    incr branches
                } elseif {![regexp {^sg13g2_(inv_|slgcp_|lgcp_)} [[$inst getMaster] getName]]} {
                    lappend registers $iterm
                }
            }
        }
        if {$driver eq "" || ![llength $registers] || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
            continue
        }
        set domain [clock_domain_head $net]
        if {!$branches} {
            dict lappend leaves $domain $driver
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        foreach iterm $registers {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($units)}]
            if {$distance > $max_distance} {
                lappend far [list $iterm $net $domain $distance]
            }
        }
    }

    set buffered 0
    set moved 0
    foreach entry $far {
        lassign $entry iterm net domain distance
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        set best_distance $max_distance
        foreach leaf [dict get $leaves $domain] {
            lassign [$leaf getLocation] leaf_x leaf_y
            set leaf_distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($units)}]
            if {$leaf_distance > $best_distance || [span_crosses_macro $x $y $leaf_x $leaf_y $macro_boxes]} {
                continue
            }
            if {[net_input_count [[$leaf findITerm X] getNet]] < $limit} {
                set best $leaf
                set best_distance $leaf_distance
            }
        }
        if {$best ne ""} {
            $iterm disconnect
            $iterm connect [[$best findITerm X] getNet]
            puts [format "%s moved from %s (%.0f um) to %s (%.0f um)" [[$iterm getInst] getName] \
                [$net getName] $distance [$best getName] $best_distance]
            incr moved
            continue
        }
        set name clock_sink_buffer_$buffered
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set buffer_net [odb::dbNet_create $block ${name}_net]
        $buffer_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        $iterm disconnect
        $iterm connect $buffer_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "%s on %s, %.0f um from its buffer and no leaf with room within %.0f um: own buffer %s beside it" \
            [[$iterm getInst] getName] [$net getName] $distance $max_distance $name]
        incr buffered
        incr moved
    }
    return $moved
}

# Feed each SRAM clock tap from the register-tree buffer whose timed arrival at the
# SRAM pin lies nearest the mean register arrival less the lead. The tap stands beside
# its source, so that the buf_8 and not the tree buffer drives the wire to the SRAM.
proc tune_sram_clock_taps {parasitics} {
    global sram_clock_lead sram_tap_max_height sram_tap_candidates sram_tap_lead_min sram_tap_lead_max clock_max_fanout
    set block [ord::get_db_block]
    set sources {}
    dict for {name height} [clock_buffer_heights [ungated_clock_buffers clk]] {
        if {$height <= $sram_tap_max_height && ![string match sram_clock_tap_* $name]} {
            lappend sources [$block findInst $name]
        }
    }
    foreach tap [$block getInsts] {
        if {![string match sram_clock_tap_* [$tap getName]]} {
            continue
        }
        set tap_input [$tap findITerm A]
        set sram_pin ""
        foreach iterm [[[$tap findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set sram_pin $iterm
            }
        }
        set pin [get_pins [[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]]
        lassign [$sram_pin getAvgXY] found pin_x pin_y

        # Nearest sources with room under the fanout limit, first those whose own arrival
        # leaves a tap buffer and its wire to reach the target
        set target [expr {[lindex [mean_register_arrival clk] 0] - $sram_clock_lead}]
        set ranked {}
        set others {}
        set current [$tap_input getNet]
        foreach source $sources {
            set net [[$source findITerm X] getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {$net ne $current && [llength [$net getITerms]] > $clock_max_fanout} {
                continue
            }
            lassign [$source getLocation] x y
            set entry [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $source]
            set lead [expr {$target - [get_property [get_pins [$source getName]/X] arrival_max_rise]}]
            if {$lead > $sram_tap_lead_min && $lead < $sram_tap_lead_max} {
                lappend ranked $entry
            } else {
                lappend others $entry
            }
        }
        set ranked [concat [lsort -integer -index 0 $ranked] [lsort -integer -index 0 $others]]
        set ranked [lrange $ranked 0 [expr {$sram_tap_candidates - 1}]]

        # Time the pin from each source in turn
        set best ""
        set best_miss 1e9
        foreach entry $ranked {
            set source [lindex $entry 1]
            $tap_input disconnect
            $tap_input connect [[$source findITerm X] getNet]
            lassign [$source getLocation] x y
            $tap setLocation $x $y
            estimate_parasitics $parasitics
            set target [expr {[lindex [mean_register_arrival clk] 0] - $sram_clock_lead}]
            set miss [expr {abs([get_property $pin arrival_max_rise] - $target)}]
            if {$miss < $best_miss} {
                set best $source
                set best_miss $miss
            }
        }
        $tap_input disconnect
        $tap_input connect [[$best findITerm X] getNet]
        lassign [$best getLocation] x y
        $tap setLocation $x $y
        estimate_parasitics $parasitics
        lassign [mean_register_arrival clk] mean
        puts [format "%s fed from %s: arrival %.3f ns, %+.3f ns from the register mean" [get_full_name $pin] \
            [$best getName] [get_property $pin arrival_max_rise] [expr {[get_property $pin arrival_max_rise] - $mean}]]
    }
}

# Name and place of every pin on a net
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    return [lsort $pins]
}

# Every step of a net's routed wire, as one string
proc wire_digest {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set steps {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lappend steps "[$decoder getPoint] [[$decoder getLayer] getName]"
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            lappend steps "via [[$decoder getLayer] getName]"
        } else {
            lappend steps $opcode
        }
    }
    $decoder -delete
    return [join $steps ,]
}

# Read each corner's SPEF ahead of the constraints, so that the SDC's mean clock arrival
# counts extracted wires as sign-off's does, then time with propagated clocks and on-chip
# variation. Sign-off reads the SPEF again after its SDC, for a load set after an arrival
# was asked for; this SDC sets every load first, so one read gives the same figures.
proc read_signoff_constraints {corner_spefs} {
    foreach {corner spef} $corner_spefs {
        read_spef -corner $corner $spef
    }
    read_mode_constraints
}

# Read the SDC for the mode in ::SIGNOFF_MODE with the tree built, as sign-off times it
proc read_mode_constraints {} {
    global sdc_file
    set ::clock_tree_built 1
    read_sdc $sdc_file
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

# Set the platform's layer and wire parasitics again at each corner, with their
# capacitance scaled as sign-off scales it
proc scale_corner_capacitance {} {
    global platform_dir corner_capacitance_scale
    set file [open $platform_dir/setRC.tcl]
    set lines [split [read $file] "\n"]
    close $file
    set count 0
    foreach line $lines {
        if {![regexp {^(set_(layer|wire)_rc .*-capacitance )(\S+)(.*)$} $line -> head kind capacitance tail]} {
            continue
        }
        dict for {corner scale} $corner_capacitance_scale {
            eval "$head[expr {$capacitance * $scale}]$tail -corner $corner"
        }
        incr count
    }
    if {$count == 0} {
        error "no capacitance found in $platform_dir/setRC.tcl"
    }
    puts "$count layer and wire capacitances scaled at each corner: $corner_capacitance_scale"
}

# Count the buffer levels from each clock buffer down to its sinks, 0 for a buffer that drives a sink
proc clock_buffer_heights {buffers} {
    set heights [dict create]
    set members [dict create]
    foreach inst $buffers {
        dict set members [$inst getName] 1
    }
    set pending $buffers
    while {[llength $pending]} {
        set next {}
        foreach inst $pending {
            set net [[$inst findITerm X] getNet]
            set height 0
            set ready 1
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set load [$iterm getInst]
                    if {![dict exists $members [$load getName]]} {
                        continue
                    }
                    if {![dict exists $heights [$load getName]]} {
                        set ready 0
                        break
                    }
                    set height [expr {max($height, [dict get $heights [$load getName]] + 1)}]
                }
            }
            if {$ready} {
                dict set heights [$inst getName] $height
            } else {
                lappend next $inst
            }
        }
        if {[llength $next] == [llength $pending]} {
            error "clock buffer levels do not resolve: [llength $next] buffers in a loop"
        }
        set pending $next
    }
    return $heights
}

# Clock buffers reached from the clock port without passing a clock gate
proc ungated_clock_buffers {port} {
    set block [ord::get_db_block]
    set found {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                continue
            }
            lappend found $inst
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend nets $output
            }
        }
    }
    return $found
}

# Write the stage's timing report, with the test pins held low as in functional operation
proc report_stage_timing {file} {
    set srams [get_cells -filter "ref_name =~ RM_IHPSG13*" *]
    group_path -name into_sram -to $srams
    group_path -name from_sram -from $srams
    group_path -name from_inputs -from [all_inputs]
    group_path -name to_outputs -to [all_outputs]
    set out [open $file w]
    puts $out [format "WNS %.3f ns, TNS %.1f ns at the slow corner" [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
    puts $out [format "hold WNS %.3f ns, TNS %.1f ns at the fast corner" [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
    close $out
    report_checks -path_delay max -scenes slow -group_path_count 1 -format end >> $file
    report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 >> $file
    report_checks -path_delay min -scenes fast -group_path_count 1 -format end >> $file
    report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Average the latest clock arrival over the registers of a clock, and count them
proc mean_register_arrival {clock} {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
            lappend arrivals $arrival
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}

# Append each SRAM clock pin's arrival at the slow corner, against the registers' mean
proc report_sram_clock_offsets {file} {
    lassign [mean_register_arrival clk] mean count
    set out [open $file a]
    puts $out [format "\nSRAM clock pins at the slow corner, mean register arrival %.3f ns (%d registers)" $mean $count]
    foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13*" *] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            if {![regexp {^[AB]_CLK$} [get_property $pin lib_pin_name]]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            puts $out [format "  %-45s %.3f ns, %+.3f ns" [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
        }
    }
    close $out
}

# Extract the routed wires, write the SPEF and read it back at each corner: extraction in a
# session with two corners annotates them unevenly (route1: setup 1.127 ns in the ECO stage,
# 0.303 ns from its SPEF read at each corner, on one routed database)
proc extract_both_corners {spef_file} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $spef_file
    read_spef -corner slow $spef_file
    read_spef -corner fast $spef_file
}

# Route again, after legalizing, what repair or antenna diodes changed
proc update_global_route {congestion_report} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion_report
}

# Repair antennas on routed wires and route again, for at most three rounds
proc repair_routed_antennas {args} {
    global antenna_diode filler_cells
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        remove_fillers
        repair_antennas $antenna_diode -iterations 1 -ratio_margin 10
        filler_placement $filler_cells
        global_connect
        detailed_route {*}$args
        incr rounds
    }
}
