# Placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

step "Load the floorplan"
load_stage $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells

# Free the test pins while placing and repairing, since buffering skips nets under case analysis and scan_en reaches every flop
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set buffer_cell [lindex [get_lib_cells */sg13g2_buf_2] 0]

step "Buffer the ports"
buffer_ports -buffer_cell $buffer_cell

step "Place for timing and routability"
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# The chain nets are short by construction, so the placement above stands without them
step "Stitch the scan chains by location"
scan_stitch $report_dir/3_scan_chains.rpt

step "Repair slew, capacitance and fanout"
estimate_parasitics -placement
repair_design

step "Legalize"
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/3_check_placement.rpt

step "Connect the supplies of the new cells"
global_connect

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v

step "Report timing at the slow corner"
estimate_parasitics -placement

# Hold the test pins low again, so the report times functional operation as sign-off does
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set srams [get_cells -filter "ref_name =~ RM_IHPSG13*" *]
group_path -name into_sram -to $srams
group_path -name from_sram -from $srams
group_path -name from_inputs -from [all_inputs]
group_path -name to_outputs -to [all_outputs]
set out [open $report_dir/3_place_timing.rpt w]
puts $out [format "WNS %.3f ns, TNS %.1f ns at the slow corner" [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
close $out
report_checks -path_delay max -scenes slow -group_path_count 1 -format end >> $report_dir/3_place_timing.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 >> $report_dir/3_place_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 1 -format end >> $report_dir/3_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/3_place_timing.rpt

step "Report utilization"
report_design_area
set core [$block getCoreArea]
lassign [cell_areas] std_area macro_area
set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]
set out [open $report_dir/3_place_area.rpt w]
puts $out [format "cells           %10d" [llength [$block getInsts]]]
puts $out [format "std cell area   %10.0f um2" $std_area]
puts $out [format "macro area      %10.0f um2" $macro_area]
puts $out [format "core area       %10.0f um2" $core_area]
puts $out [format "utilization     %10.1f %%" [expr {100 * ($std_area + $macro_area) / $core_area}]]
close $out

step "Estimate congestion"
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_signal_layer 0.15
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $report_dir/3_place_congestion.rpt -verbose
