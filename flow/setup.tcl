# Flow session setup

set flow_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $flow_dir]
set build_dir $project_root/build/flow
if {[info exists ::env(FLOW_BUILD)]} {
    set build_dir [file normalize $::env(FLOW_BUILD)]
}
set report_dir $build_dir/reports
file mkdir $report_dir

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}
set sdc_file $project_root/constraints/monteria_eq.sdc

# Floorplan and scan targets
set core_utilization 0.52
set core_aspect 1.5

# Frozen outline, centred in the die. Release 1.1 sized it from its cell area at 52%
# utilization, an aspect of 1.5 and a 10 um margin, and every later release keeps it.
set core_width 2183.04
set core_height 1455.30
set die_width 2203.20
set die_height 1477.98

set macro_halo 10.0
set min_channel 80.0
set band_height 100.0
set mouth_width 20.0
set apb_pin_gap 200.0
set south_pin_gap 140.0
set max_signal_layer Metal5
set place_density 0.70
set scan_chain_count 8

# Spare groups on a grid over the rows. A grid point on a keep-out moves out across
# the nearest edge, unless it lies deeper than spare_depth in it.
set spare_pitch 160.0
set spare_depth 40.0

# Cells the tools may not pick, as the platform lists them
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Read the slow and fast corners, or the one that FLOW_CORNER names
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set flow_corners {slow fast}
if {[info exists ::env(FLOW_CORNER)]} {
    set flow_corners $::env(FLOW_CORNER)
}
define_corners {*}$flow_corners
foreach corner $flow_corners {
    lassign [dict get $corner_views $corner] stdcell_view sram_view
    read_liberty -corner $corner $platform_dir/lib/$stdcell_view.lib
    foreach master $sram_masters {
        read_liberty -corner $corner $sram_dir/lib/${master}_$sram_view.lib
    }
}

# Load a stage database with its constraints and wire parasitics
proc load_stage {odb} {
    global sdc_file platform_dir max_signal_layer
    read_db $odb
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal Metal2-$max_signal_layer -clock Metal2-$max_signal_layer
    }
}

# Sum the areas of standard cells and of macros, in um2
proc cell_areas {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set std_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set std_area [expr {$std_area + $area}]
        }
    }
    return [list $std_area $macro_area]
}

# Print a step heading to the log
proc step {text} {
    puts "\n==> $text"
}
