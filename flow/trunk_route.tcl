# Trunk routing

source [file join [file dirname [info script]] post_place.tcl]
source $flow_dir/trunk_wires.tcl

step "Load the global routes"
set ::clock_tree_built 1
load_stage $build_dir/5_1_grt.odb
set block [ord::get_db_block]

# Route the trunks before any other net, with Metal4 and Metal5 as the only routing
# layers, so that the router reaches each pin by a via stack. With the lower layers open
# it joined neighbouring pins and stepped to a track there (891 segments in release2).
step "Keep the guides of the trunk nets alone"
set trunk_nets [clock_trunk_nets]
set trunk_names [lmap net $trunk_nets {$net getName}]

# The tree stage gave each trunk net the trunk rule and printed their count. A net
# that has since changed its kind, such as a gate's feed net with a diode on it, must
# not leave this stage's list.
set ruled {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend ruled [$net getName]
    }
}
set unlisted {}
foreach name $ruled {
    if {$name ni $trunk_names} {
        lappend unlisted $name
    }
}
set unruled {}
foreach name $trunk_names {
    if {$name ni $ruled} {
        lappend unruled $name
    }
}
if {[llength $ruled] != [llength $trunk_names] || [llength $unlisted] || [llength $unruled]} {
    error "[llength $trunk_names] trunk nets here against [llength $ruled] given the trunk rule in the tree stage;\
        ruled but not listed: [lrange $unlisted 0 9]; listed but not ruled: [lrange $unruled 0 9]"
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getName] ni $trunk_names} {
        $net clearGuides
    }
}
puts "[llength $trunk_nets] trunk nets"
set_routing_layers -signal $trunk_layers -clock $trunk_layers

step "Route the trunks"
detailed_route -output_drc $report_dir/5_trunk_drc.rpt -verbose 1

# Repair the trunks' antennas here, since the signal pass holds the trunks fixed and
# could not connect a diode to them. A Metal4 run that reaches a gate by its via stack
# before Metal5 joins it to the driver broke the ratio on 10 trunk nets (run AG).
step "Repair antennas on the trunks"
set diodes_before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend diodes_before [$inst getName]
    }
}
repair_routed_antennas -output_drc $report_dir/5_trunk_drc.rpt -verbose 1
if {[check_antennas -report_file $report_dir/5_trunk_antenna.rpt]} {
    error "antenna violations left on the trunks, see $report_dir/5_trunk_antenna.rpt"
}

# The signal pass treats these wires as fixed, so it cannot mend a violation on them
step "Check the trunks"
set in [open $report_dir/5_trunk_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $in]]
close $in
if {$markers > 0} {
    error "$markers router violations on the trunk wires, see $report_dir/5_trunk_drc.rpt"
}
foreach net $trunk_nets {
    if {[$net getWire] eq "NULL"} {
        error "trunk net [$net getName] has no wire"
    }
}
save_wires $trunk_nets $build_dir/5_trunk_wires.txt
puts "[llength $trunk_nets] trunk wires saved"

step "Save the trunk diodes"
set out [open $build_dir/5_trunk_diodes.txt w]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL" || [$inst getName] in $diodes_before} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            puts $out [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [[$iterm getMTerm] getName] [$net getName]]
            incr diodes
        }
    }
}
close $out
puts "$diodes diodes on the trunks saved"
