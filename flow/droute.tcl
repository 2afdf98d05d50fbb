# Detailed routing

source [file join [file dirname [info script]] post_place.tcl]

step "Load the global routes"
set ::clock_tree_built 1
load_stage $build_dir/5_1_grt.odb
set_routing_layers -signal Metal2-$max_signal_layer -clock $trunk_layers
if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global routes"
}

step "Route in detail"
detailed_route -output_drc $report_dir/5_route_drc.rpt -output_maze $build_dir/5_maze.log -verbose 1

# Repair antennas again on the real wires, then route what changed
step "Repair antennas on the routed wires"
repair_routed_antennas -output_drc $report_dir/5_route_drc.rpt -output_maze $build_dir/5_maze.log -verbose 1
check_antennas -report_file $report_dir/5_antenna.rpt

write_db $build_dir/5_route.odb
