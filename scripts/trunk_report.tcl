# Core clock trunk report

source [file join [file dirname [file normalize [info script]]] report_common.tcl]

# Measure how far a segment strays from the nearest single pin box, the larger of x and y
# at either end, in database units
proc pin_distance {x1 y1 x2 y2 boxes} {
    set best Inf
    foreach box $boxes {
        lassign $box left bottom right top
        set far 0
        foreach {x y} [list $x1 $y1 $x2 $y2] {
            set far [expr {max($far, $left - $x, $x - $right, $bottom - $y, $y - $top)}]
        }
        set best [expr {min($best, $far)}]
    }
    return $best
}

# List the segments of a routed wire as {layer x1 y1 x2 y2 width}, and count its vias and patches
# A path's width comes from the RULE entry that follows it, and only for that rule's own layer
proc wire_segments {wire} {
    global vias patches
    set segments {}
    set previous {}
    set rule NULL
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous {}
            set rule NULL
        } elseif {$opcode == $odb::dbWireDecoder_RULE} {
            set rule [$decoder getRule]
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            incr vias
            if {$previous ne ""} {
                set previous [list [lindex $previous 0] [lindex $previous 1] [$decoder getLayer]]
            }
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            incr patches
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            set layer [$decoder getLayer]
            if {$previous ne "" && [lindex $previous 2] eq $layer && ($x != [lindex $previous 0] || $y != [lindex $previous 1])} {
                set width [$layer getWidth]
                if {$rule ne "NULL" && [$rule getLayer] eq $layer} {
                    set width [$rule getWidth]
                }
                lappend segments [list [$layer getName] [lindex $previous 0] [lindex $previous 1] $x $y $width]
            }
            set previous [list $x $y $layer]
        }
    }
    $decoder -delete
    return $segments
}

try {
    set odb_file [report_database TRUNK_ODB TRUNK_REPORT]
    source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
    set clock_name clk
    set allowed_layers {Metal4 Metal5}
    set width_factor 2.0


    step "Read $odb_file"
    read_db $odb_file
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set units [$block getDbUnitsPerMicron]

    # Wire on another layer counts as pin access only where it lies wholly within reach of one
    # pin of its net. A via stack from a Metal1 pin to Metal4 lands on the pin, and where the
    # pin is off the routing grid it steps at most one track on Metal2 and one on Metal3.
    set reach 0
    foreach layer_name {Metal2 Metal3} {
        set layer [$tech findLayer $layer_name]
        set reach [expr {$reach + max([$layer getPitchX], [$layer getPitchY], [$layer getPitch])}]
    }
    set pin_reach [expr {$reach / double($units)}]

    say "Clock trunks of $clock_name in $odb_file, by scripts/trunk_report.tcl"
    say ""
    foreach layer_name $allowed_layers {
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "the technology has no layer $layer_name"
        }
        set min_width [$layer getMinWidth]
        if {$min_width <= 0} {
            set min_width [$layer getWidth]
        }
        set needed($layer_name) [expr {round($width_factor * $min_width)}]
        say [format "%-34s %.3f um" "least width on $layer_name" [expr {$needed($layer_name) / double($units)}]]
    }
    say [format "%-34s %.2f um" "pin access reach" $pin_reach]

    step "Sort the nets of the clock network into trunk and leaf"
    set port [$block findBTerm $clock_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no net on port $clock_name"
    }

    # A net is a trunk when every load is a buffer, an inverter or a clock gate, and a leaf when it clocks a register or a macro
    array set kind {}
    set nets [list [$port getNet]]
    set seen([[$port getNet] getName]) 1
    set trunks {}
    set leaves {}
    set diodes 0
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
                incr diodes
                continue
            }
            set master [[$inst getMaster] getName]
            set pin_name [[$iterm getMTerm] getName]
            if {![info exists kind($master/$pin_name)]} {
                set cell [lindex [get_lib_cells -quiet */$master] 0]
                set lib_pin [lindex [get_lib_pins -quiet */$master/$pin_name] 0]
                if {$cell eq "" || $lib_pin eq ""} {
                    error "$master/$pin_name on a clock net has no Liberty view"
                } elseif {[$cell is_buffer] || [$cell is_inverter]} {
                    set kind($master/$pin_name) buffer
                } elseif {![get_property $lib_pin is_register_clock] && [get_property $lib_pin is_clock]} {
                    set kind($master/$pin_name) gate
                } else {
                    set kind($master/$pin_name) sink
                }
            }
            if {$kind($master/$pin_name) eq "sink"} {
                set leaf 1
                continue
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![info exists seen([$next getName])]} {
                    set seen([$next getName]) 1
                    lappend nets $next
                }
            }
        }
        if {$leaf} {
            lappend leaves $net
        } else {
            lappend trunks $net
        }
    }
    say [format "%-34s %d" "trunk nets" [llength $trunks]]
    say [format "%-34s %d" "leaf nets" [llength $leaves]]
    say [format "%-34s %d" "antenna diodes on them" $diodes]
    if {![llength $trunks]} {
        error "the clock $clock_name has no trunk net"
    }

    step "Check the wires of every trunk net"
    set vias 0
    set patches 0
    set flagged 0
    set unrouted 0
    set net_lines {}
    foreach net $trunks {
        set net_name [$net getName]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            incr unrouted
            if {$unrouted <= 10} {
                fail "trunk net $net_name has no routed wire"
            }
            continue
        }

        set boxes {}
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }

        set net_length 0
        set net_flags 0
        set on_layer {}
        foreach segment [wire_segments $wire] {
            lassign $segment layer_name x1 y1 x2 y2 width
            set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
            set where [format "(%.2f %.2f)-(%.2f %.2f)" [expr {$x1 / double($units)}] [expr {$y1 / double($units)}] [expr {$x2 / double($units)}] [expr {$y2 / double($units)}]]
            set size [format "%.1f um long, %.3f um wide" [expr {$length / double($units)}] [expr {$width / double($units)}]]
            if {$layer_name in $allowed_layers} {
                set class trunk
                if {$width < $needed($layer_name)} {
                    set class narrow
                    incr net_flags
                    if {[incr flagged] <= 50} {
                        fail "$net_name: $layer_name segment $where, $size, under [format %.3f [expr {$needed($layer_name) / double($units)}]] um"
                    }
                }
            } elseif {[pin_distance $x1 $y1 $x2 $y2 $boxes] <= $reach} {
                set class access
            } else {
                set class stray
                incr net_flags
                if {[incr flagged] <= 50} {
                    fail "$net_name: $layer_name segment $where, $size, away from the pins"
                }
            }
            if {![info exists length_on($layer_name,$class)]} {
                set length_on($layer_name,$class) 0
            }
            set length_on($layer_name,$class) [expr {$length_on($layer_name,$class) + $length}]
            incr net_length $length
            dict set on_layer $layer_name length [expr {[dict exists $on_layer $layer_name length] ? [dict get $on_layer $layer_name length] + $length : $length}]
            dict set on_layer $layer_name widths [lsort -unique -integer [concat [expr {[dict exists $on_layer $layer_name widths] ? [dict get $on_layer $layer_name widths] : {}}] $width]]
        }
        set rule_name [expr {[$net getNonDefaultRule] eq "NULL" ? "none" : [[$net getNonDefaultRule] getName]}]
        set layers {}
        foreach layer_name [lsort [dict keys $on_layer]] {
            set widths {}
            foreach width [dict get $on_layer $layer_name widths] {
                lappend widths [format %.2f [expr {$width / double($units)}]]
            }
            lappend layers [format "%s %.1f/%s" $layer_name [expr {[dict get $on_layer $layer_name length] / double($units)}] [join $widths ,]]
        }
        lappend net_lines [format "  %-40s %-12s %9.1f %5d  %s" $net_name $rule_name [expr {$net_length / double($units)}] $net_flags [join $layers "  "]]
    }
    if {$unrouted > 10} {
        fail "[expr {$unrouted - 10}] more trunk nets have no routed wire"
    }
    if {$flagged > 50} {
        say "([expr {$flagged - 50}] more segments flagged)"
    }

    # Measure the leaf nets, which are left to the router
    step "Measure the leaf nets"
    foreach net $leaves {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        foreach segment [wire_segments $wire] {
            lassign $segment layer_name x1 y1 x2 y2
            if {![info exists length_on($layer_name,leaf)]} {
                set length_on($layer_name,leaf) 0
            }
            set length_on($layer_name,leaf) [expr {$length_on($layer_name,leaf) + abs($x2 - $x1) + abs($y2 - $y1)}]
        }
    }

    say ""
    say "Wire length by layer (um)"
    say [format "  %-10s %12s %12s %12s %12s %12s" layer "trunk" "trunk narrow" "pin access" "elsewhere" "leaf"]
    foreach layer [$tech getLayers] {
        set layer_name [$layer getName]
        set lengths {}
        foreach class {trunk narrow access stray leaf} {
            if {[info exists length_on($layer_name,$class)]} {
                lappend lengths [expr {$length_on($layer_name,$class) / double($units)}]
            } else {
                lappend lengths 0.0
            }
        }
        if {[tcl::mathop::+ {*}$lengths] > 0} {
            say [format "  %-10s %12.1f %12.1f %12.1f %12.1f %12.1f" $layer_name {*}$lengths]
        }
    }

    say ""
    say "Trunk nets, with length and widths on each layer (um)"
    say [format "  %-40s %-12s %9s %5s  %s" net rule length flags "layer length/widths"]
    foreach line $net_lines {
        say $line
    }
    say ""
    say [format "%-34s %d" "vias on trunk and leaf nets" $vias]
    say [format "%-34s %d" "patches on trunk and leaf nets" $patches]
    say [format "%-34s %d" "trunk segments flagged" $flagged]
} on error {message} {
    fail "cannot read the trunks: $message"
}
finish TRUNK TRUNK_REPORT
