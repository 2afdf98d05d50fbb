# Trunk wire transfer

# List a wire as steps that name their layers, vias, rules and pins, so that it can be
# written into another database. A patch is read from the raw opcodes (the patch and its
# three operands), since the decoder gives its offsets only to C++.
proc wire_steps {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
            lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
        }
    }
    set steps {}
    set patch 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH} {
            set rule {}
            set layer [[$decoder getLayer] getName]
            if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
                $decoder next
                set rule [[[$decoder getRule] getNonDefaultRule] getName]
            }
            lappend steps [list path $layer $rule]
        } elseif {$opcode == $odb::dbWireDecoder_POINT} {
            lappend steps [list point {*}[$decoder getPoint]]
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            lappend steps [list point {*}[$decoder getPoint_ext]]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            lappend steps [list via [[$decoder getTechVia] getName]]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            lappend steps [list block_via [[$decoder getVia] getName]]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            lappend steps [list patch {*}[lindex $patches $patch]]
            incr patch
        } elseif {$opcode == $odb::dbWireDecoder_ITERM} {
            set iterm [$decoder getITerm]
            lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        } elseif {$opcode == $odb::dbWireDecoder_BTERM} {
            lappend steps [list bterm [[$decoder getBTerm] getName]]
        } else {
            $decoder -delete
            error "[$net getName]: wire opcode $opcode cannot be carried over"
        }
    }
    $decoder -delete
    if {$patch != [llength $patches]} {
        error "[$net getName]: [llength $patches] patches in the wire, $patch decoded"
    }
    return $steps
}

# Write a wire from its steps, every path of the given type (FIXED or ROUTED). The router
# reads a routed path at its layer's default width and ignores the path's rule, so with
# width_patches set each segment of a rule path is also covered by a patch of its full
# width, which the router reads as drawn. Write the wire again without them once the
# router is done.
proc write_wire_steps {net steps type {width_patches 0}} {
    set block [$net getBlock]
    set tech [[$block getDataBase] getTech]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set covers {}
    set rule NULL
    set last {}
    foreach step $steps {
        set values [lassign $step kind]
        switch -- $kind {
            path {
                lassign $values layer_name rule_name
                set layer [$tech findLayer $layer_name]
                set last {}
                if {$rule_name eq ""} {
                    set rule NULL
                    $encoder newPath $layer $type
                } else {
                    set rule [[$block findNonDefaultRule $rule_name] getLayerRule $layer]
                    if {$rule eq "NULL"} {
                        set rule [[$tech findNonDefaultRule $rule_name] getLayerRule $layer]
                    }
                    $encoder newPath $layer $type $rule
                }
            }
            point {
                $encoder addPoint {*}$values
                lassign $values x y extension
                if {$rule ne "NULL" && $last ne ""} {
                    lappend covers [list $layer [$rule getWidth] {*}$last $x $y $extension]
                }
                set last [list $x $y $extension]
            }
            via {
                $encoder addTechVia [$tech findVia [lindex $values 0]]
                set last {}
            }
            block_via {
                $encoder addVia [$block findVia [lindex $values 0]]
                set last {}
            }
            patch {
                $encoder addRect {*}$values
            }
            iterm {
                $encoder addITerm [[$block findInst [lindex $values 0]] findITerm [lindex $values 1]]
            }
            bterm {
                $encoder addBTerm [$block findBTerm [lindex $values 0]]
            }
        }
    }
    if {$width_patches} {
        foreach cover $covers {
            lassign $cover layer width x1 y1 ext1 x2 y2 ext2
            set half [expr {$width / 2}]
            foreach name {ext1 ext2} {
                if {[set $name] eq ""} {
                    set $name $half
                }
            }
            if {$y1 == $y2} {
                set box [list [expr {min($x1 - $ext1, $x2 - $ext2)}] [expr {$y1 - $half}] [expr {max($x1 + $ext1, $x2 + $ext2)}] [expr {$y1 + $half}]]
            } else {
                set box [list [expr {$x1 - $half}] [expr {min($y1 - $ext1, $y2 - $ext2)}] [expr {$x1 + $half}] [expr {max($y1 + $ext1, $y2 + $ext2)}]]
            }
            lassign $box left bottom right top
            $encoder newPath $layer $type
            $encoder addPoint $x2 $y2
            $encoder addRect [expr {$left - $x2}] [expr {$bottom - $y2}] [expr {$right - $x2}] [expr {$top - $y2}]
        }
    }
    $encoder end
    $encoder -delete
    # The antenna checker takes a net that is not ROUTED for one without detailed routing
    $net setWireType ROUTED
    return [llength $covers]
}

# Save the wires of the given nets, one net a line
proc save_wires {nets file} {
    set out [open $file w]
    foreach net $nets {
        puts $out [list [$net getName] [wire_steps $net]]
    }
    close $out
}

# Read the saved wires of a file as a dictionary of net name and steps
proc read_saved_wires {file} {
    set wires [dict create]
    set in [open $file]
    while {[gets $in line] >= 0} {
        lassign $line name steps
        dict set wires $name $steps
    }
    close $in
    return $wires
}

# Write saved wires into this database as fixed wires with their width patches
proc hold_wires {wires} {
    set block [ord::get_db_block]
    set covers 0
    dict for {name steps} $wires {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "saved wire of $name: no such net"
        }
        incr covers [write_wire_steps $net $steps FIXED 1]
    }
    return $covers
}

# Write saved wires again as drawn, without the width patches, and check each
proc release_wires {wires type} {
    set block [ord::get_db_block]
    dict for {name steps} $wires {
        set net [$block findNet $name]
        write_wire_steps $net $steps $type
        if {[wire_steps $net] ne $steps} {
            error "$name: the wire written differs from the saved one"
        }
    }
}

# Name the nets whose wires differ from the saved ones
proc changed_wires {wires} {
    set block [ord::get_db_block]
    set changed {}
    dict for {name steps} $wires {
        set net [$block findNet $name]
        if {$net eq "NULL" || [wire_steps $net] ne $steps} {
            lappend changed $name
        }
    }
    return $changed
}
