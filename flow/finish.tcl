# Final database, netlist and parasitics

source [file join [file dirname [info script]] post_place.tcl]

step "Load the routed database"
set ::clock_tree_built 1
load_stage $build_dir/5_eco.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The database and DEF are written before extraction, which drops the router's patches
step "Write the final database, DEF and netlist"
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $filler_cells $build_dir/6_final.v

step "Extract parasitics"
extract_both_corners $build_dir/6_final.spef

step "Report final timing"
report_stage_timing $report_dir/6_final_timing.rpt
report_cts -out_file $report_dir/6_clock_tree.rpt
report_clock_skew >> $report_dir/6_clock_tree.rpt

step "Report area and routing"
report_design_area
set core [$block getCoreArea]
set die [$block getDieArea]
lassign [cell_areas] std_area macro_area
set fill_area 0.0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        set master [$inst getMaster]
        set fill_area [expr {$fill_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
    }
}
set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]
set out [open $report_dir/6_final_area.rpt w]
puts $out [format "die             %10.1f x %.1f um" [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]
puts $out [format "core            %10.1f x %.1f um" [expr {[$core dx] / double($units)}] [expr {[$core dy] / double($units)}]]
puts $out [format "cells           %10d" [llength [$block getInsts]]]
puts $out [format "std cell area   %10.0f um2 without fill" [expr {$std_area - $fill_area}]]
puts $out [format "macro area      %10.0f um2" $macro_area]
puts $out [format "utilization     %10.1f %%" [expr {100 * ($std_area - $fill_area + $macro_area) / $core_area}]]
close $out
check_antennas -report_file $report_dir/6_antenna.rpt
