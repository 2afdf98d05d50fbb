# Routing of a change on a routed database

# Route the nets whose pins changed, and the signal nets on cells within 2 um of a changed
# cell or in also_free, so that the router can move them off its pins. Every other wire is held FIXED, as
# in the flow's routed ECO, since the router reads a held trunk at its layer's default
# width. Fails on a router violation, a held net that antenna repair touched, or a clock
# wire that moved. Returns the changed and the freed nets.
proc route_changes {nets_before changed_cells tag {also_free {}}} {
    global report_dir
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]

    # Destroy the wires of nets whose pins changed
    set changed_nets {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            error "clock net $name changed its pins"
        }
        lappend changed_nets $name
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    # Free the signal nets on cells within 2 um of a changed cell
    set reach [expr {round(2.0 * $units)}]
    set free [dict create]
    foreach inst $changed_cells {
        set box [$inst getBBox]
        set x_min [expr {[$box xMin] - $reach}]
        set y_min [expr {[$box yMin] - $reach}]
        set x_max [expr {[$box xMax] + $reach}]
        set y_max [expr {[$box yMax] + $reach}]
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {[$other_box xMax] < $x_min || [$other_box xMin] > $x_max || [$other_box yMax] < $y_min || [$other_box yMin] > $y_max} {
                continue
            }
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $changed_nets [$net getName]] < 0} {
                    dict set free [$net getName] 1
                }
            }
        }
    }
    foreach name $also_free {
        if {[lsearch -exact $changed_nets $name] < 0} {
            dict set free $name 1
        }
    }
    puts "[llength $changed_nets] nets changed, [dict size $free] nets beside the changed cells or over their pins freed"

    # Hold every other wire
    set clock_nets {}
    set clock_wires [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock_nets $net
            dict set clock_wires [$net getName] [wire_digest $net]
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
    puts "[dict size $held] nets held FIXED, $covers rule segments covered to their full width"

    # Route, then repair antennas on the routed wires
    global_route -end_incremental -congestion_report_file $report_dir/5_${tag}_congestion.rpt
    filler_placement $::filler_cells
    global_connect
    detailed_route -output_drc $report_dir/5_${tag}_drc.rpt -verbose 1
    release_wires $held FIXED
    repair_routed_antennas -output_drc $report_dir/5_${tag}_drc.rpt -verbose 1
    check_antennas -report_file $report_dir/5_${tag}_antenna.rpt

    # A diode on a held net would stay unconnected, since the router leaves that net alone
    dict for {name steps} $held {
        if {[dict get $nets_before $name] ne [net_pins [$block findNet $name]]} {
            error "held net $name changed its pins in antenna repair"
        }
    }
    release_wires $held ROUTED

    set markers 0
    set in [open $report_dir/5_${tag}_drc.rpt]
    foreach line [split [read $in] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $in
    puts "$tag: $markers router violations left"
    if {$markers > 0} {
        error "$tag: $markers router violations, see $report_dir/5_${tag}_drc.rpt"
    }

    set moved 0
    foreach net $clock_nets {
        if {[dict get $clock_wires [$net getName]] ne [wire_digest $net]} {
            incr moved
        }
    }
    puts "$moved of [llength $clock_nets] clock nets with changed wires"
    if {$moved > 0} {
        error "$tag: the router changed $moved clock nets"
    }
    return [list $changed_nets [dict keys $free]]
}

# Segments of held wires on one layer that reach into a window, each widened by the
# clearance: net, signal type and box. The router writes every path as single segments.
proc held_layer_shapes {layer_name window clearance} {
    lassign $window x_min y_min x_max y_max
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set last {}
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                set last {}
                continue
            }
            if {$opcode ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                continue
            }
            set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            set layer [$decoder getLayer]
            if {[llength $last] && $layer ne "NULL" && [$layer getName] eq $layer_name} {
                lassign $last x0 y0
                lassign $point x1 y1
                set box [list [expr {min($x0, $x1) - $clearance}] [expr {min($y0, $y1) - $clearance}] \
                    [expr {max($x0, $x1) + $clearance}] [expr {max($y0, $y1) + $clearance}]]
                if {[lindex $box 2] > $x_min && [lindex $box 0] < $x_max && [lindex $box 3] > $y_min && [lindex $box 1] < $y_max} {
                    lappend shapes [list [$net getName] [$net getSigType] {*}$box]
                }
            }
            set last $point
        }
        $decoder -delete
    }
    return $shapes
}
