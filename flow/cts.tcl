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
# at the level whose arrival lies a little ahead of the registers' mean
step "Hang the SRAM clock pins on the register tree"
set mean_arrival [lindex [mean_register_arrival clk] 0]
set sram_target [expr {$mean_arrival - $sram_clock_lead}]
puts [format "mean register arrival %.3f ns, SRAM clock target %.3f ns" $mean_arrival $sram_target]
set tap_master [[ord::get_db] findMaster $sram_clock_buffer]
set taps {}
set register_tree [ungated_clock_buffers clk]
dict for {name height} [clock_buffer_heights $register_tree] {
    if {$height <= $sram_tap_max_height} {
        lappend taps [$block findInst $name]
    }
}
puts "[llength $taps] of [llength $register_tree] register-tree buffers lie within $sram_tap_max_height levels of the sinks"
set index 0
foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_cost 1e9
    foreach tap $taps {
        set net [[$tap findITerm X] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 7} {
            continue
        }
        set tap_x [[$tap getBBox] xMin]
        set tap_y [[$tap getBBox] yMin]
        set distance [expr {(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / double($units)}]
        set arrival [get_property [get_pins [$tap getName]/X] arrival_max_rise]
        set cost [expr {abs($arrival + $sram_tap_delay + $distance * $sram_wire_delay - $sram_target) + $distance * $sram_distance_cost}]
        if {$cost < $best_cost} {
            set best $tap
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "no register-tree buffer can feed [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set name sram_clock_tap_$index
    set tap_inst [odb::dbInst_create $block $tap_master $name]
    set tap_net [odb::dbNet_create $block ${name}_net]
    $tap_net setSigType CLOCK
    [$tap_inst findITerm A] connect [[$best findITerm X] getNet]
    [$tap_inst findITerm X] connect $tap_net
    $iterm connect $tap_net
    set core [$block getCoreArea]
    set place_y [expr {max([$core yMin], min([$core yMax] - 4000, $pin_y))}]
    $tap_inst setLocation $pin_x $place_y
    $tap_inst setPlacementStatus PLACED
    puts [format "%s/%s fed from %s, %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] \
        [expr {(abs([[$best getBBox] xMin] - $pin_x) + abs([[$best getBBox] yMin] - $pin_y)) / double($units)}]]
    incr index
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach iterm $sram_clock_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    puts [format "%-40s arrival %.3f ns, %.3f ns from the register mean" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [expr {[get_property $pin arrival_max_rise] - $mean_arrival}]]
}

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
