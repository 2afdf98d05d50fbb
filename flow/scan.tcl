# Scan insertion

# Chains 0 to 6 share the clk flops and chain 7 takes the pclk flops
set scan_clock_chains {clk {0 1 2 3 4 5 6} pclk {7}}
set scan_first_stage_pattern {*first_stage*}

# Swap every flop for its mux-D twin and drive the scan enables from scan_en
proc scan_swap {} {
    set block [ord::get_db_block]
    scan_replace
    set enable_net [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set pin [$inst findITerm SCE]
        if {$pin eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        $pin connect $enable_net
        incr count
    }
    puts "scan: $count flops swapped to mux-D"
    return $count
}

# Follow a clock pin back through clock gates and buffers to its port
proc scan_clock_root {pin} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL"} {
            set pin [$inst findITerm A]
        }
        if {$pin eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Return the flop whose D is the only load of this flop's Q, or nothing
proc scan_next_stage {inst} {
    set net [[$inst findITerm Q] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return ""
    }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] ne "D"} {
        return ""
    }
    return [$load getInst]
}

# Order flops in a U: up through the west half, down through the east half, in serpentine bands
proc scan_order {flops} {
    set band 30.0
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set points {}
    foreach inst $flops {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $units)}]
        set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $units)}]
        lappend points [list $inst $x $y]
    }
    set by_x [lsort -real -index 1 $points]
    set half [expr {[llength $by_x] / 2}]
    set ordered {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
        set bands [dict create]
        foreach point $part {
            dict lappend bands [expr {int(floor([lindex $point 2] / $band))}] $point
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} {
            set keys [lreverse $keys]
        }
        set flip 0
        foreach key $keys {
            set row [lsort -real -index 1 [dict get $bands $key]]
            if {$flip} {
                set row [lreverse $row]
            }
            set flip [expr {!$flip}]
            foreach point $row {
                lappend ordered [lindex $point 0]
            }
        }
    }
    return $ordered
}

# Map each synchronizer's first stage to the flop that its Q feeds
proc scan_followers {flops} {
    global scan_first_stage_pattern
    set follower [dict create]
    foreach inst $flops {
        if {![string match $scan_first_stage_pattern [$inst getName]]} {
            continue
        }
        set next [scan_next_stage $inst]
        if {$next eq ""} {
            error "scan: synchronizer stage [$inst getName] does not feed a single flop"
        }
        dict set follower $inst $next
    }
    return $follower
}

# Put each follower directly behind its first stage, so that stage feeds one flop only and never ends a chain
proc scan_keep_stages {ordered follower} {
    set result {}
    foreach inst $ordered {
        lappend result $inst
        if {[dict exists $follower $inst]} {
            lappend result [dict get $follower $inst]
        }
    }
    return $result
}

# Remove a net, and its tie cell, once nothing reads it
proc scan_drop_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

# Put a buffer between a scan port and its net, placed at the port
proc scan_port_buffer {bterm} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set name [string map {[ _ ] ""} [$bterm getName]]
    set inst [odb::dbInst_create $block $master ${name}_buffer]
    set outer [$bterm getNet]
    set inner [odb::dbNet_create $block ${name}_buffered]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # The port keeps its own net, so the netlist names it after the port
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$outer getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
    } else {
        $bterm disconnect
        $bterm connect $inner
    }
    [$inst findITerm A] connect $outer
    [$inst findITerm X] connect $inner
}

# Stitch the chains by location and write the chain report
proc scan_stitch {report} {
    global scan_clock_chains
    set block [ord::get_db_block]

    # Sort scan flops by clock root
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} {
            continue
        }
        set root [scan_clock_root [$inst findITerm CLK]]
        if {![dict exists $scan_clock_chains $root]} {
            error "scan: [$inst getName] is clocked from '$root', which has no chain"
        }
        dict lappend domains $root $inst
    }

    set out [open $report w]
    puts $out [format "%-6s %-5s %7s  %-40s %s" chain clock length first last]
    dict for {clock chains} $scan_clock_chains {
        set flops [dict get $domains $clock]
        set follower [scan_followers $flops]
        set moved [dict values $follower]

        # Split the domain into strips of equal count from west to east, followers aside
        set by_x {}
        foreach inst $flops {
            if {$inst ni $moved} {
                lappend by_x [list $inst [[$inst getBBox] xMin]]
            }
        }
        set by_x [lsort -integer -index 1 $by_x]
        set count [llength $chains]
        set total [llength $by_x]
        foreach chain $chains {
            set position [lsearch $chains $chain]
            set first [expr {$position * $total / $count}]
            set last [expr {($position + 1) * $total / $count - 1}]
            set strip {}
            foreach item [lrange $by_x $first $last] {
                lappend strip [lindex $item 0]
            }
            set ordered [scan_keep_stages [scan_order $strip] $follower]

            # Connect scan_in, each Q to the next SCD, and the last Q to scan_out
            set scan_in [$block findBTerm "scan_in\[$chain\]"]
            set previous [$scan_in getNet]
            foreach inst $ordered {
                [$inst findITerm SCD] connect $previous
                set output [$inst findITerm Q]
                # A spare flop's Q is open until it joins the chain
                if {[$output getNet] eq "NULL"} {
                    $output connect [odb::dbNet_create $block "scan_spare_[$inst getId]"]
                }
                set previous [$output getNet]
            }
            set scan_out [$block findBTerm "scan_out\[$chain\]"]
            set old [$scan_out getNet]
            $scan_out disconnect
            $scan_out connect $previous
            scan_drop_tie $old
            scan_port_buffer $scan_in
            scan_port_buffer $scan_out
            puts $out [format "%-6d %-5s %7d  %-40s %s" $chain $clock [llength $ordered] \
                [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
            puts "scan: chain $chain on $clock, [llength $ordered] flops"
        }
    }
    close $out
}
