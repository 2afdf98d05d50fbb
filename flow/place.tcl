# Placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

# Collect the buffers that placement put on a net of more than min_loads loads,
# through every level of its tree
proc high_fanout_tree_buffers {min_loads} {
    set block [ord::get_db_block]
    set found {}
    set net_count 0
    foreach net [$block getNets] {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [placement_buffer $driver]} {
            continue
        }
        set buffers {}
        set loads 0
        set pending [list $net]
        while {[llength $pending]} {
            set next [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$next getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[placement_buffer $inst]} {
                    lappend buffers $inst
                    lappend pending [[$inst findITerm X] getNet]
                } else {
                    incr loads
                }
            }
        }
        if {$loads > $min_loads && [llength $buffers]} {
            lappend found {*}$buffers
            incr net_count
        }
    }
    puts "place: [llength $found] buffers in the trees of $net_count nets of more than $min_loads loads"
    return $found
}

# Timing-driven placement names its buffers place<N>; port buffers are left alone
proc placement_buffer {inst} {
    return [expr {[string match place* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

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

# Timing-driven placement buffers each net along its Steiner tree and trades positive
# slack for area, so a net whose loads lie along a band gets a deep chain of
# sg13g2_buf_1 (ten levels on u_trellis.u_tap_turn.index[0]). Remove those trees on
# nets of more than eight times the fanout limit, so that design repair splits their
# loads by region into a tree, and size the new trees by timing repair.
step "Remove the buffer chains of high-fanout nets"
set tree_buffers [high_fanout_tree_buffers 64]
# Without instances remove_buffers removes every buffer in the design
if {[llength $tree_buffers]} {
    remove_buffers {*}[lmap inst $tree_buffers {$inst getName}]
}

step "Repair slew, capacitance and fanout"
estimate_parasitics -placement
repair_design

# Timing repair only sizes and swaps here: its rebuffering follows the Steiner tree
# again, and in run trees1 it put 26 sg13g2_buf_1 in series on one path (placed WNS
# -0.324 ns against -0.024 ns without it).
step "Size the new trees for setup"
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 200 -skip_buffering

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
