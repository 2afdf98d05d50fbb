# Detailed routing

source [file join [file dirname [info script]] post_place.tcl]
source $flow_dir/trunk_wires.tcl

step "Load the global routes"
set ::clock_tree_built 1
load_stage $build_dir/5_1_grt.odb
set_routing_layers -signal Metal2-$max_signal_layer -clock $trunk_layers
if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global routes"
}

step "Place the diodes of the trunk pass"
set block [ord::get_db_block]
set in [open $build_dir/5_trunk_diodes.txt]
set diodes [split [string trim [read $in]] "\n"]
close $in
if {[llength $diodes]} {
    remove_fillers
    foreach line $diodes {
        lassign $line name master_name x y orient pin net_name
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm $pin] connect [$block findNet $net_name]
    }
    filler_placement $filler_cells
    global_connect
    check_placement -verbose -report_file_name $report_dir/5_route_check_placement.rpt
}
puts "[llength $diodes] trunk diodes placed"

# Put the trunks in as fixed wires, so that the router routes every other net around them
# and never rips them up
step "Hold the routed trunks"
set trunk_wires [read_saved_wires $build_dir/5_trunk_wires.txt]
set covers [hold_wires $trunk_wires]
puts "[dict size $trunk_wires] trunk wires held, $covers segments covered to their full width"
foreach name [dict keys $trunk_wires] {
    set trunk_pins($name) [net_pins [[ord::get_db_block] findNet $name]]
}

step "Route in detail"
detailed_route -output_drc $report_dir/5_route_drc.rpt -output_maze $build_dir/5_maze.log -verbose 1

# The antenna checker would count the patches as metal, so it sees the trunks as drawn
step "Hold the trunks without their width patches"
release_wires $trunk_wires FIXED

# Repair antennas again on the real wires, then route what changed
step "Repair antennas on the routed wires"
repair_routed_antennas -output_drc $report_dir/5_route_drc.rpt -output_maze $build_dir/5_maze.log -verbose 1
check_antennas -report_file $report_dir/5_antenna.rpt

# A diode on a trunk would stay unconnected, since the router leaves a fixed wire alone
step "Release the trunks as routed"
foreach name [dict keys $trunk_wires] {
    if {[net_pins [[ord::get_db_block] findNet $name]] ne $trunk_pins($name)} {
        error "antenna repair put a diode on trunk net $name"
    }
}
release_wires $trunk_wires ROUTED

write_db $build_dir/5_route.odb
