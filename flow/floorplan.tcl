# Floorplan

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

step "Load the synthesized netlist"
load_stage $::env(SYNTH_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

step "Find the spare groups"
set spare_groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^g_spare\\?\[(\d+)\\?\]\.u_group\.} [$inst getName] -> index]} {
        dict lappend spare_groups $index $inst
    }
}
set spare_cells [concat {*}[dict values $spare_groups]]
puts "[dict size $spare_groups] spare groups, [llength $spare_cells] cells"

# Without a list, remove_buffers also takes the spare buffer and delay cell, and with
# an empty list it takes every buffer, so the step is skipped when none is left
step "Remove the synthesis buffers"
set buffer_masters {}
foreach cell [get_lib_cells */sg13g2_*] {
    if {[get_property $cell is_buffer]} {
        lappend buffer_masters [get_name $cell]
    }
}
set buffer_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $buffer_masters && $inst ni $spare_cells} {
        lappend buffer_names [$inst getName]
    }
}
puts "[llength $buffer_names] synthesis buffers"
if {[llength $buffer_names]} {
    remove_buffers {*}$buffer_names
}

# repair_tie_fanout would give every spare tie load a tie cell of its own, so the spare
# tie cells are taken off their nets for the repair and put back after it
step "Give each tie load its own tie cell"
set spare_ties {}
foreach inst $spare_cells {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
        set output [$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]]
        lappend spare_ties [list $output [$output getNet]]
        $output disconnect
    }
}
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 2 $library/$cell/$port
}
foreach item $spare_ties {
    lassign $item output net
    $output connect $net
}
puts "[llength $spare_ties] spare tie cells kept out of the repair"

# Scan flops must replace the plain ones before the grid exists, since scan_replace fails on a built grid
step "Swap flops for scan flops"
scan_swap

step "Set the frozen outline"
lassign [cell_areas] std_area macro_area
set site_width 0.48
set row_height 3.78
set core_x0 [expr {($die_width - $core_width) / 2}]
set core_y0 [expr {($die_height - $core_height) / 2}]
puts [format "std cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f %%" \
    $std_area $macro_area $core_width $core_height [expr {100 * ($std_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]

step "Make routing tracks"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-$max_signal_layer -clock Metal2-$max_signal_layer

step "Find the SRAMs"
proc find_macro {master path} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $path [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master match $path"
    }
    return [lindex $found 0]
}
set buffer_a [find_macro RM_IHPSG13_1P_256x48_c2_bm_bist *u_burst_buffer.u_half0.*]
set buffer_b [find_macro RM_IHPSG13_1P_256x48_c2_bm_bist *u_burst_buffer.u_half1.*]
set store [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist *u_pred_store.*]
set decisions [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist *u_decisions.*]
set metrics [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist *u_metrics.*]
set soft_memory [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist *u_soft_memory.*]

proc macro_size {inst} {
    set master [$inst getMaster]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
}
lassign [macro_size $buffer_a] buffer_width buffer_height
lassign [macro_size $store] store_width store_height
lassign [macro_size $decisions] decisions_width decisions_height
lassign [macro_size $metrics] metrics_width metrics_height
lassign [macro_size $soft_memory] soft_width soft_height

step "Plan the macro rows"
# Core coordinates, origin at the core's lower left
set store_x [expr {$buffer_width + 2 * $macro_halo}]
set apb_x [expr {$store_x + $store_width + $macro_halo}]
set decisions_x [expr {$buffer_width + $south_pin_gap}]
set metrics_x [expr {$core_width - $metrics_width}]
set soft_x [expr {$core_width - $soft_width}]
set soft_y [expr {($core_height - $band_height) / 2 - $soft_height}]
set band_y [expr {$soft_y + $soft_height}]
set metrics_y [expr {$band_y + $band_height}]

# The north row holds buffer A, the store and the APB pin gap; the south row buffer B, the pin gap and the decisions
set north_row [expr {$apb_x + $apb_pin_gap}]
set south_row [expr {$decisions_x + $decisions_width}]
puts [format "north row %.0f um, south row %.0f um, core width %.0f um" $north_row $south_row $core_width]
if {$north_row > $core_width || $south_row > $core_width} {
    error "floorplan: the macro rows are longer than the core"
}

# Pins of the store face south and those of the decisions face north, towards the east column
set store_channel [expr {$core_height - $store_height - ($metrics_y + $metrics_height)}]
set decisions_channel [expr {$soft_y - $decisions_height}]
puts [format "channels: store %.0f um, decisions %.0f um, traceback band %.0f um" $store_channel $decisions_channel $band_height]
foreach channel [list $store_channel $decisions_channel $band_height] {
    if {$channel < $min_channel} {
        error "floorplan: a channel that macro pins face is under $min_channel um"
    }
}

step "Place the SRAMs"
# Snap a core coordinate to the placement grid and return it in die coordinates
proc on_grid {value pitch origin} {
    return [expr {$origin + $pitch * floor($value / $pitch + 1e-6)}]
}
proc place_sram {inst x y orientation} {
    global site_width row_height units macro_halo core_x0 core_y0
    set die_x [on_grid $x $site_width $core_x0]
    set die_y [on_grid $y $row_height $core_y0]
    place_macro -macro_name [$inst getName] -location [list $die_x $die_y] -orientation $orientation -exact
    set halo [expr {round($macro_halo * $units)}]
    $inst setHalo $halo $halo $halo $halo 0
    $inst setPlacementStatus FIRM
    puts [format "%-40s %-3s at %8.2f %8.2f" [$inst getName] $orientation $die_x $die_y]
}
place_sram $buffer_a 0 [expr {$core_height - $buffer_height}] R0
place_sram $buffer_b 0 0 MX
place_sram $store $store_x [expr {$core_height - $store_height}] R0
place_sram $decisions $decisions_x 0 MX
place_sram $metrics $metrics_x $metrics_y R0
place_sram $soft_memory $soft_x $soft_y MX

step "Cut rows around the SRAMs"
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

step "Block the slot between buffer A and the store"
proc block_area {x1 y1 x2 y2 args} {
    global core_x0 core_y0
    set box [list [expr {$core_x0 + $x1}] [expr {$core_y0 + $y1}] [expr {$core_x0 + $x2}] [expr {$core_y0 + $y2}]]
    create_blockage -region $box {*}$args
}
block_area $buffer_width [expr {$core_height - $store_height}] $store_x $core_height

# Keep the placer from packing the mouth of the traceback band, where its wires enter
step "Soften the traceback band mouth"
block_area [expr {$soft_x - $mouth_width}] $band_y $soft_x $metrics_y -soft

step "Place the pins"
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}
set west_low [expr {$core_y0 + $buffer_height + $macro_halo}]
set west_high [expr {$core_y0 + $core_height - $buffer_height - $macro_halo}]
set east_low [expr {$core_y0 + $band_y + $macro_halo}]
set east_high [expr {$core_y0 + $metrics_y - $macro_halo}]
set north_low [expr {$core_x0 + $apb_x}]
set north_high [expr {$core_x0 + $apb_x + $apb_pin_gap}]
set south_low [expr {$core_x0 + $buffer_width + $macro_halo}]
set south_high [expr {$core_x0 + $decisions_x - $macro_halo}]
set_io_pin_constraint -pin_names [port_names {smp_* tap_*}] -region left:$west_low-$west_high
set_io_pin_constraint -pin_names [port_names {soft_*}] -region right:$east_low-$east_high
set_io_pin_constraint -pin_names [port_names {apb_* irq pclk presetn}] -region top:$north_low-$north_high
set_io_pin_constraint -pin_names [port_names {clk rst_n scan_en test_mode scan_in* scan_out*}] -region bottom:$south_low-$south_high
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

step "Build the power grid"
source $flow_dir/pdn.tcl

step "Place the spare groups"
# Two rows a group, lower row first. The flop ends the shorter row, 4.32 um short of the
# group's edge, since repair may size it up to sg13g2_sdfrbp_2 (0.96 um wider) in place,
# and the group's cells are fixed.
set spare_rows {
    {u_tie_low0 u_tie_low1 u_tie_high u_mux u_flop}
    {u_inv0 u_inv1 u_nand0 u_nand1 u_nor0 u_nor1 u_aoi u_oai u_xor u_buffer u_delay}
}
set db_site [expr {round($site_width * $units)}]
set db_row [expr {round($row_height * $units)}]
set spare_masters [dict create]
foreach inst [dict get $spare_groups 0] {
    dict set spare_masters [lindex [split [$inst getName] .] end] [$inst getMaster]
}
set group_width 0
foreach members $spare_rows {
    set width 0
    foreach member $members {
        set width [expr {$width + [[dict get $spare_masters $member] getWidth]}]
    }
    set group_width [expr {max($group_width, $width)}]
}

# Keep-outs: SRAMs with their halos, and the blockages
set keepouts {}
foreach inst [list $buffer_a $buffer_b $store $decisions $metrics $soft_memory] {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set gap_west [lindex $keepouts 1 2]
set gap_east [lindex $keepouts 3 0]

set core [$block getCoreArea]
set command [list python3 $project_root/scripts/spare_grid.py \
    --core [$core xMin] [$core yMin] [$core xMax] [$core yMax] \
    --size $group_width [expr {2 * $db_row}] --site $db_site --row $db_row \
    --pitch [expr {round($spare_pitch * $units)}] --deep [expr {round($spare_depth * $units)}] \
    --south-gap $gap_west $gap_east]
foreach box $keepouts {
    lappend command --keepout {*}$box
}
set spare_places [split [string trim [exec {*}$command]] "\n"]
puts "[llength $spare_places] spare places, [dict size $spare_groups] spare groups in the netlist"
if {[llength $spare_places] != [dict size $spare_groups]} {
    error "floorplan: the grid has [llength $spare_places] spare places, the RTL's SPARE_GROUPS gives [dict size $spare_groups]"
}

# Return the orientation of the row that holds a span of sites, or fail
proc row_orient {x y width} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
            return [$row getOrient]
        }
    }
    error "floorplan: no row holds [expr {$x / 1000.0}] to [expr {($x + $width) / 1000.0}] um at [expr {$y / 1000.0}] um"
}

set spare_area 0.0
set group 0
foreach place $spare_places {
    lassign $place x y
    set members [dict create]
    foreach inst [dict get $spare_groups $group] {
        dict set members [lindex [split [$inst getName] .] end] $inst
    }
    foreach row_members $spare_rows line {0 1} {
        set row_y [expr {$y + $line * $db_row}]
        set orient [row_orient $x $row_y $group_width]
        set cell_x $x
        foreach member $row_members {
            if {![dict exists $members $member]} {
                error "floorplan: spare group $group has no $member"
            }
            set inst [dict get $members $member]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            set master [$inst getMaster]
            set cell_x [expr {$cell_x + [$master getWidth]}]
            set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
        }
    }
    if {[dict size $members] != [llength [concat {*}$spare_rows]]} {
        error "floorplan: spare group $group has [dict size $members] cells"
    }
    incr group
}

# Repair must leave the spare gates and ties alone. The flop stays free, because the
# tree builder stops on a dont_touch sink (ODB-0370).
set untouched 0
foreach inst $spare_cells {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} {
        $inst setDoNotTouch 1
        incr untouched
    }
}
foreach item $spare_ties {
    [lindex $item 1] setDoNotTouch 1
}
puts "[dict size $spare_groups] spare groups fixed, $untouched cells and [llength $spare_ties] tie nets dont_touch"

step "Write the floorplan report"
set report [open $report_dir/2_floorplan.rpt w]
puts $report [format "std cell area   %10.0f um2 (scan flops included)" $std_area]
puts $report [format "macro area      %10.0f um2" $macro_area]
puts $report [format "core            %10.2f x %.2f um (%.0f um2)" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "utilization     %10.1f %% (frozen outline)" [expr {100 * ($std_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "spare groups    %10d" [dict size $spare_groups]]
puts $report [format "spare cells     %10d (%.0f um2)" [llength $spare_cells] $spare_area]
puts $report [format "north row       %10.0f um" $north_row]
puts $report [format "south row       %10.0f um" $south_row]
puts $report [format "store channel   %10.0f um" $store_channel]
puts $report [format "decision channel %9.0f um" $decisions_channel]
puts $report [format "traceback band  %10.0f um" $band_height]
close $report

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
