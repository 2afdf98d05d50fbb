# ECO 1 timing repair within the changed cone

source [file join [file dirname [file normalize [info script]]] .. flow post_place.tcl]
source $flow_dir/trunk_wires.tcl
source [file join [file dirname [file normalize [info script]]] eco_route.tcl]

set in_odb $::env(ECO_IN)
set out_odb $::env(ECO_OUT)
set spef_prefix $::env(ECO_SPEF)

step "Load [file tail $in_odb] with its extracted parasitics"
set ::clock_tree_built 1
load_stage $in_odb
read_signoff_constraints [list slow ${spef_prefix}_slow.spef fast ${spef_prefix}_fast.spef]
set_routing_layers -signal Metal2-$max_signal_layer -clock $trunk_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The cone: the new cells and the registers whose data inputs they drive
set cone_cells {}
set cone_endpoints {}
foreach inst [$block getInsts] {
    if {![string match eco1_* [$inst getName]]} {
        continue
    }
    lappend cone_cells $inst
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && ![string match eco1_* [[$load getInst] getName]]} {
                lappend cone_endpoints "[[$load getInst] getName]/[[$load getMTerm] getName]"
            }
        }
    }
}
puts "[llength $cone_cells] cone cells, [llength $cone_endpoints] endpoints"

# Setup at slow and hold at fast, in both modes, at the cone's endpoints and over the block
proc cone_misses {} {
    global cone_endpoints eco_setup_margin eco_hold_margin
    set misses {}
    foreach mode {func shift} {
        set ::SIGNOFF_MODE $mode
        read_mode_constraints
        set setup 1e9
        set hold 1e9
        foreach name $cone_endpoints {
            set pin [get_pins $name]
            set setup [expr {min($setup, [get_property $pin slack_max])}]
            set hold [expr {min($hold, [get_property $pin slack_min])}]
        }
        set block_setup [sta::worst_slack -corner slow -max]
        set block_hold [sta::worst_slack -corner fast -min]
        puts [format "%s: cone setup %.3f ns, hold %.3f ns; block setup %.3f ns at slow, hold %.3f ns at fast" \
            $mode $setup $hold $block_setup $block_hold]
        if {$setup < $eco_setup_margin} {
            lappend misses "setup $mode [format %.3f $setup]"
        }
        if {$hold < $eco_hold_margin} {
            lappend misses "hold $mode [format %.3f $hold]"
        }
        if {$block_setup < 0 || $block_hold < 0} {
            lappend misses "outside the cone: $mode setup [format %.3f $block_setup], hold [format %.3f $block_hold]"
        }
    }
    set ::SIGNOFF_MODE func
    read_mode_constraints
    return $misses
}

step "Check the cone"
set misses [cone_misses]
if {![llength $misses]} {
    puts "ECO 1 repair: the margins hold, nothing to repair"
    file copy -force $in_odb $out_odb
    exit
}
foreach miss $misses {
    if {[string match "outside the cone*" $miss]} {
        error "ECO 1 repair: a miss outside the cone, which this stage may not repair: $miss"
    }
}
puts "ECO 1 repair: [join $misses {; }]"

# Hold every cell and net outside the cone, so that repair sizes and buffers only the change
step "Repair within the cone"
foreach inst [$block getInsts] {
    set before([$inst getName]) [[$inst getMaster] getName]
    if {![string match eco1_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] [net_pins $net]
    if {![string match eco1_* [$net getName]]} {
        set_dont_touch [get_nets [$net getName]]
    }
}
remove_fillers
global_route -start_incremental
set ::SIGNOFF_MODE func
read_mode_constraints
repair_timing -setup -setup_margin $eco_setup_margin -max_passes 100
foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    read_mode_constraints
    repair_timing -hold -hold_margin $eco_hold_margin
}

step "Legalize the new and resized cells"
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [[$inst getMaster] getName]} {
        set status($name) [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    } else {
        lappend changed_cells $inst
    }
}
puts "[llength $changed_cells] cells new or resized"
detailed_placement
foreach name [array names status] {
    [$block findInst $name] setPlacementStatus $status($name)
}

step "Route the changed nets"
route_changes $nets_before $changed_cells eco1_repair
write_db $out_odb
