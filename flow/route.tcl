# Global routing

source [file join [file dirname [info script]] post_place.tcl]

step "Load the clock tree"
set ::clock_tree_built 1
load_stage $build_dir/4_cts.odb
scale_corner_capacitance
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]

# Trunk nets are the router's non-leaf clock nets, so the clock range holds them on Metal4 and Metal5
step "Set layers and capacity"
set_routing_layers -signal Metal2-$max_signal_layer -clock $trunk_layers
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Give each clock gate a diode beside its clock pin before any routing. The trunks reach
# these pins by via stacks from long Metal4 runs, and in r20 a repair diode placed rows
# away joined through Metal5 and left a Metal4 ratio of 254 at the fit gate's pin.
step "Put a diode beside each clock gate"
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set gate_diodes 0
foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
        continue
    }
    set diode [odb::dbInst_create $block $diode_master clock_gate_diode_$gate_diodes]
    set box [$gate getBBox]
    $diode setOrient [$gate getOrient]
    $diode setLocation [$box xMax] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [[$gate findITerm CLK] getNet]
    incr gate_diodes
}
detailed_placement
global_connect
puts "$gate_diodes clock gate diodes placed"

step "Route globally"
pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/5_congestion.rpt -verbose

step "Repair design with routed parasitics"
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
update_global_route $report_dir/5_congestion_repair_design.rpt

step "Repair setup and hold with routed parasitics"
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 200
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
update_global_route $report_dir/5_congestion_repair_timing.rpt

# A diode is a load, so design repair follows the antenna repair: in route1 a diode
# took a net to fanout 9, and delay cells had broken slew limits
step "Repair antennas"
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30

step "Repair design after hold and antenna repair"
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
update_global_route $report_dir/5_congestion_final.rpt

# Repair setup once more, since the buffers of this design repair go in without timing: in
# r20 a diode on a 600 um control net led to a four-buffer chain there and -1.098 ns
step "Repair setup and hold after design repair"
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 200
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
update_global_route $report_dir/5_congestion_final_timing.rpt
check_antennas -report_file $report_dir/5_1_antenna.rpt
check_placement -verbose -report_file_name $report_dir/5_check_placement.rpt

# Plain fill cells before detailed routing, since decap cells break Metal1 spacing
step "Fill the rows"
filler_placement $filler_cells
global_connect

write_db $build_dir/5_1_grt.odb

step "Report timing at global route"
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_stage_timing $report_dir/5_1_grt_timing.rpt
report_sram_clock_offsets $report_dir/5_1_grt_timing.rpt
