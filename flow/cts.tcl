# Clock tree

source [file join [file dirname [info script]] post_place.tcl]

step "Load the placement"
load_stage $build_dir/3_place.odb
scale_corner_capacitance
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells

# Free scan_en, so that repair also sees the shift paths. test_mode stays low,
# since through the reset bypass it would hold every reset pin to the functional
# bound of rst_n, which only the 40 ns shift mode has to meet.
unset_case_analysis [get_ports scan_en]

# Move the clock gates beside the clock pin, so every gated branch starts at the root
step "Move the clock gates to the root"
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMin] + round($gate_root_offset * $units)}]
set gates {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set gate_count [llength $gates]
set step_x [expr {round($gate_root_pitch * $units)}]
set index 0
foreach gate $gates {
    set x [expr {$root_x + ($index - $gate_count / 2) * $step_x}]
    $gate setLocation $x $root_y
    $gate setPlacementStatus PLACED
    incr index
}
puts "moved $gate_count clock gates to within [expr {$gate_count * $gate_root_pitch / 2}] um of the clock pin"
detailed_placement

# The tree builder would balance the SRAMs against the deepest gated branch, with a
# string of delay buffers. Their clock pins join the finished register tree instead.
step "Take the SRAM clock pins off the tree"
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend sram_clock_pins $iterm
            $iterm disconnect
        }
    }
}
puts "[llength $sram_clock_pins] SRAM clock pins"

# Clock inverters are cloned to their loads, so the tree is built for buffers only
step "Build the tree"
repair_clock_inverters
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -apply_ndr none \
    -repair_clock_nets
step "Hold each clock buffer to the fanout limit"
puts "[split_wide_clock_nets $clock_max_fanout] clock buffers cloned"
step "Move registers far from their branch buffer to a leaf"
puts "[rehang_far_clock_sinks $clock_sink_max_distance $clock_max_fanout] registers moved to a leaf net"
estimate_parasitics -placement
detailed_placement
write_db $build_dir/4_1_tree.odb

# Arrivals need propagated clocks
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Each SRAM clock pin gets a buffer of its own, fed from the ungated register tree
step "Hang the SRAM clock pins on the register tree"
set tap_master [[ord::get_db] findMaster $sram_clock_buffer]
set source [lindex [ungated_clock_buffers clk] 0]
set index 0
foreach iterm $sram_clock_pins {
    set tap_inst [odb::dbInst_create $block $tap_master sram_clock_tap_$index]
    set tap_net [odb::dbNet_create $block sram_clock_tap_${index}_net]
    $tap_net setSigType CLOCK
    [$tap_inst findITerm A] connect [[$source findITerm X] getNet]
    [$tap_inst findITerm X] connect $tap_net
    $iterm connect $tap_net
    $tap_inst setPlacementStatus PLACED
    incr index
}
tune_sram_clock_taps -placement
global_connect
detailed_placement
estimate_parasitics -placement
report_sram_clock_offsets $report_dir/4_sram_clock_taps.rpt

# Trunk nets run on Metal4 and Metal5 at twice the minimum width and spacing
step "Give the trunk its routing rule"
create_ndr -name clock_trunk -width {Metal4:Metal5 0.40} -spacing {Metal4:Metal5 0.42}
set trunk_nets [clock_trunk_nets]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "[llength $trunk_nets] trunk nets"

# Read the constraints again, so that port budgets count from the mean arrival of the whole tree
step "Read the constraints with the tree built"
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_cts
report_clock_latency -clocks clk -scenes slow

# Design repair runs again after hold repair, since a delay cell on a long wire
# breaks the SRAM input pins' slew limit (route1)
step "Repair setup and hold at both corners"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 200
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement -verbose -report_file_name $report_dir/4_check_placement.rpt
global_connect

write_db $build_dir/4_cts.odb

step "Report timing after the tree"
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_stage_timing $report_dir/4_cts_timing.rpt
