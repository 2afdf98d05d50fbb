# ECO 1: release 1.2's register block on release 1.1's routed database

source [file join [file dirname [file normalize [info script]]] .. flow post_place.tcl]
source $flow_dir/trunk_wires.tcl
source [file join [file dirname [file normalize [info script]]] eco_route.tcl]

set start_odb $::env(ECO_START)
set out_odb $::env(ECO_OUT)
set changes_file $::env(ECO_CHANGES)

step "Load [file tail $start_odb]"
set ::clock_tree_built 1
load_stage $start_odb
set_routing_layers -signal Metal2-$max_signal_layer -clock $trunk_layers
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set max_fanout 8

# Find each register by its RTL name, whatever suffix synthesis gave it
set registers [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_[A-Z0-9_]+$} $name {} name
    dict set registers $name $inst
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "register $name not found"
    }
    return [dict get $registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is unconnected"
    }
    return $net
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# A register's output, or a buffer's copy of it when the output has no spare fanout
proc register_output {name} {
    global max_fanout
    set net [pin_net [register $name] Q]
    while {[load_count $net] >= $max_fanout} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set next [pin_net $inst X]
                break
            }
        }
        if {$next eq ""} {
            error "$name: no spare fanout on [$net getName]"
        }
        set net $next
    }
    return $net
}

# New cells, their nets and the register inputs they take over. A cell eco1_NAME drives
# the net eco1_NAME_net, since a Verilog netlist cannot hold a cell and a net of one name.
set new_cells {}
set anchors [dict create]
proc add_cell {name master pins} {
    global block db new_cells
    set inst [odb::dbInst_create $block [$db findMaster $master] eco1_$name]
    if {$inst eq "NULL"} {
        error "cannot create eco1_$name"
    }
    $inst setLocation {*}$::core_center
    $inst setPlacementStatus PLACED
    foreach {pin net} $pins {
        if {[string match eco1_* $net] || $net eq ""} {
            set net_name [expr {$net eq "" ? "eco1_${name}_net" : "${net}_net"}]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
            }
        }
        [$inst findITerm $pin] connect $net
    }
    lappend new_cells $inst
    return $inst
}

# Move a register's data input onto a new net, and return the net it leaves
set rewired {}
proc take_data_input {register_name} {
    global rewired anchors
    set inst [register $register_name]
    set iterm [$inst findITerm D]
    set old [$iterm getNet]
    $iterm disconnect
    lappend rewired "[$inst getName]/D"
    return [list $inst $old]
}

proc feed_data_input {register_inst net_name} {
    global block
    [$register_inst findITerm D] connect [$block findNet ${net_name}_net]
}

# Release 1.1's routed ECO left its clock network dont_touch in the database, and a held
# register's pins cannot be rewired, so the marks are lifted while mapping and set back
step "Map the change"
set untouched_insts {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend untouched_insts $inst
        $inst setDoNotTouch 0
    }
}
set untouched_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend untouched_nets $net
        $net setDoNotTouch 0
    }
}
puts "[llength $untouched_insts] dont_touch cells and [llength $untouched_nets] nets lifted while mapping"

# The global router follows every change from here, so each new cell is placed when made
remove_fillers
global_route -start_incremental
set core [$block getCoreArea]
set core_center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] [net_pins $net]
}

# Decode the held address: bits 11 to 6 zero, then 0x000, 0x014, 0x018 and 0x020
add_cell address_high sg13g2_nor4_1 [list A [register_output u_apb_bridge.hold_addr\[11\]] B [register_output u_apb_bridge.hold_addr\[10\]] \
    C [register_output u_apb_bridge.hold_addr\[9\]] D [register_output u_apb_bridge.hold_addr\[8\]] Y eco1_address_high]
add_cell address_middle sg13g2_nor2_1 [list A [register_output u_apb_bridge.hold_addr\[7\]] B [register_output u_apb_bridge.hold_addr\[6\]] Y eco1_address_middle]
add_cell address_top sg13g2_and2_1 [list A eco1_address_high B eco1_address_middle X eco1_address_top]
foreach bit {5 4 3 2} {
    add_cell address_${bit}_low sg13g2_inv_1 [list A [register_output u_apb_bridge.hold_addr\[$bit\]] Y eco1_address_${bit}_low]
    add_cell address_${bit}_high sg13g2_inv_1 [list A eco1_address_${bit}_low Y eco1_address_${bit}_high]
}
add_cell select_id sg13g2_and4_1 {A eco1_address_5_low B eco1_address_4_low C eco1_address_3_low D eco1_address_2_low X eco1_select_id}
add_cell select_burst sg13g2_and4_1 {A eco1_address_5_low B eco1_address_4_high C eco1_address_3_low D eco1_address_2_high X eco1_select_burst}
add_cell select_drop sg13g2_and4_1 {A eco1_address_5_low B eco1_address_4_high C eco1_address_3_high D eco1_address_2_low X eco1_select_drop}
add_cell select_set sg13g2_and4_1 {A eco1_address_5_high B eco1_address_4_low C eco1_address_3_low D eco1_address_2_low X eco1_select_set}

# Serve as the register block does: request, armed, no acknowledge, no store read waiting
add_cell idle sg13g2_nor2_1 [list A [register_output u_regs.ack] B [register_output u_regs.host_req] Y eco1_idle]
add_cell serve sg13g2_and3_1 [list A [register_output u_regs.u_req_sync.q] B [register_output u_regs.armed] C eco1_idle X eco1_serve]
add_cell read_low sg13g2_inv_1 [list A [register_output u_apb_bridge.hold_write] Y eco1_read]
add_cell write_high sg13g2_inv_1 {A eco1_read Y eco1_write}
add_cell serve_read sg13g2_and2_1 {A eco1_serve B eco1_read X eco1_serve_read}
add_cell serve_write sg13g2_and2_1 {A eco1_serve B eco1_write X eco1_serve_write}

# Access strobes, the counter clears split in two for fanout
add_cell read_id sg13g2_and3_1 {A eco1_serve_read B eco1_address_top C eco1_select_id X eco1_read_id}
add_cell serve_set sg13g2_and3_1 {A eco1_serve B eco1_address_top C eco1_select_set X eco1_serve_set}
add_cell write_set sg13g2_and3_1 {A eco1_serve_write B eco1_address_top C eco1_select_set X eco1_write_set}
foreach half {0 1} {
    add_cell clear_burst_$half sg13g2_and3_1 [list A eco1_serve_read B eco1_address_top C eco1_select_burst X eco1_clear_burst_$half]
    add_cell clear_drop_$half sg13g2_and3_1 [list A eco1_serve_read B eco1_address_top C eco1_select_drop X eco1_clear_drop_$half]
}

# ID bit 1 reads 1: the version 0x0102
lassign [take_data_input u_regs.resp_rdata\[1\]] flop old
add_cell id_bit_1 sg13g2_or2_1 [list A $old B eco1_read_id X eco1_id_bit_1]
feed_data_input $flop eco1_id_bit_1
dict set anchors eco1_id_bit_1 $flop

# IRQ_SET completes without an error
lassign [take_data_input u_regs.resp_err] flop old
add_cell error sg13g2_nor2b_1 [list A eco1_serve_set B_N $old Y eco1_error]
feed_data_input $flop eco1_error
dict set anchors eco1_error $flop

# IRQ_SET sets each status bit whose data bit is 1
for {set bit 0} {$bit < 6} {incr bit} {
    lassign [take_data_input u_regs.irq_status\[$bit\]] flop old
    add_cell irq_set_$bit sg13g2_a21o_1 [list A1 eco1_write_set A2 [register_output u_apb_bridge.hold_wdata\[$bit\]] B1 $old X eco1_irq_set_$bit]
    feed_data_input $flop eco1_irq_set_$bit
    dict set anchors eco1_irq_set_$bit $flop
}

# A counter read clears the count, and an event in that cycle counts into the next interval.
# Bit 0 takes the event alone: next = old ^ (clear & count[0]), since old = count[0] ^ event.
foreach counter {burst drop} {
    for {set bit 0} {$bit < 16} {incr bit} {
        set clear eco1_clear_${counter}_[expr {$bit < 8 ? 0 : 1}]
        lassign [take_data_input u_regs.${counter}_count\[$bit\]] flop old
        if {$bit == 0} {
            add_cell ${counter}_event_0 sg13g2_and2_1 [list A $clear B [register_output u_regs.${counter}_count\[0\]] X eco1_${counter}_event_0]
            add_cell ${counter}_count_0 sg13g2_xor2_1 [list A $old B eco1_${counter}_event_0 X eco1_${counter}_count_0]
        } else {
            add_cell ${counter}_count_$bit sg13g2_nor2b_1 [list A $clear B_N $old Y eco1_${counter}_count_$bit]
        }
        feed_data_input $flop eco1_${counter}_count_$bit
        dict set anchors eco1_${counter}_count_$bit $flop
    }
}
puts "[llength $new_cells] cells added, [llength $rewired] register inputs rewired"
foreach inst $untouched_insts {
    $inst setDoNotTouch 1
}
foreach net $untouched_nets {
    $net setDoNotTouch 1
}

# Check the fanout of every net the change touched
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} {
        continue
    }
    if {[load_count $net] > $max_fanout} {
        error "net $name drives [load_count $net] loads, more than $max_fanout"
    }
}

# Place each new cell near the cells it connects: a cell that feeds a register starts on it,
# and the others move to the mean place of their pins' cells, a few rounds over
step "Place the new cells"
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set place [dict create]
foreach inst $new_cells {
    if {[dict exists $anchors [$inst getName]]} {
        dict set place [$inst getName] [inst_center [dict get $anchors [$inst getName]]]
    }
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set name [$inst getName]
        if {[dict exists $anchors $name]} {
            continue
        }
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                set other_name [$other_inst getName]
                if {[dict exists $place $other_name]} {
                    lassign [dict get $place $other_name] ox oy
                } elseif {[string match eco1_* $other_name]} {
                    continue
                } else {
                    lassign [inst_center $other_inst] ox oy
                }
                set x [expr {$x + $ox}]
                set y [expr {$y + $oy}]
                incr count
            }
        }
        if {$count > 0} {
            dict set place $name [list [expr {$x / $count}] [expr {$y / $count}]]
        }
    }
}
set old_status [dict create]
foreach inst [$block getInsts] {
    if {[string match eco1_* [$inst getName]]} {
        continue
    }
    dict set old_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
foreach inst $new_cells {
    lassign [dict get $place [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Keep the new cells off held clock wires on Metal2. The router cannot move a held wire,
# and a clock leaf's Metal2 over a new pin left 8 shorts that 20 iterations did not clear
# (trial on release 1.1's routed database), so the legalizer sees each such wire, widened
# by its spacing, as a placement blockage while it places the new cells.
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
foreach name [dict keys $place] {
    lassign [dict get $place $name] x y
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
}
set reach [expr {round(30.0 * $units)}]
set window [list [expr {$x_min - $reach}] [expr {$y_min - $reach}] [expr {$x_max + $reach}] [expr {$y_max + $reach}]]
set metal2 [[ord::get_db_tech] findLayer Metal2]
set clearance [expr {[$metal2 getWidth] / 2 + [$metal2 getSpacing]}]
set held_metal2 [held_layer_shapes Metal2 $window $clearance]
set blockages {}
foreach shape $held_metal2 {
    lassign $shape net_name sig_type x0 y0 x1 y1
    if {$sig_type eq "CLOCK"} {
        lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    }
}
puts "[llength $held_metal2] held Metal2 segments near the new cells, [llength $blockages] of clock nets blocked for placement"
detailed_placement
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
dict for {name status} $old_status {
    [$block findInst $name] setPlacementStatus $status
}

# A held signal wire over a new pin is freed for the router, and a clock wire there stops the stage
set pin_freed [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set pin [$iterm getBBox]
        foreach shape $held_metal2 {
            lassign $shape net_name sig_type x0 y0 x1 y1
            if {$x1 <= [$pin xMin] || $x0 >= [$pin xMax] || $y1 <= [$pin yMin] || $y0 >= [$pin yMax]} {
                continue
            }
            if {$sig_type eq "CLOCK"} {
                error "[$inst getName]/[[$iterm getMTerm] getName] lies under the clock net $net_name on Metal2"
            }
            dict set pin_freed $net_name 1
        }
    }
}
puts "[dict size $pin_freed] held signal nets with Metal2 over a new pin freed"
set moves {}
foreach inst $new_cells {
    lassign [dict get $place [$inst getName]] x y
    lassign [inst_center $inst] cx cy
    lappend moves [expr {hypot($cx - $x, $cy - $y) / double($units)}]
}
puts [format "new cells legalized, at most %.1f um from their targets" [tcl::mathfunc::max {*}$moves]]

step "Route the changed nets"
lassign [route_changes $nets_before $new_cells eco1 [dict keys $pin_freed]] changed_nets freed_nets
set out [open $changes_file w]
puts $out "# cells added by the change"
foreach inst $new_cells {
    puts $out "cell [$inst getName] [[$inst getMaster] getName]"
}
puts $out "# register inputs rewired"
foreach pin $rewired {
    puts $out "rewired $pin"
}
puts $out "# nets whose pins changed"
foreach name $changed_nets {
    puts $out "changed $name"
}
puts $out "# nets freed beside the new cells"
foreach name $freed_nets {
    puts $out "freed $name"
}
close $out

write_db $out_odb
