# View session setup, one corner

set flow_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $flow_dir]
set build_dir $project_root/build/flow
if {[info exists ::env(FLOW_BUILD)]} {
    set build_dir [file normalize $::env(FLOW_BUILD)]
}
set view_dir [file join [file dirname $build_dir] views]
file mkdir $view_dir

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sdc_file $project_root/constraints/monteria_eq.sdc
set model_sdc $build_dir/monteria_eq_model.sdc

# Liberty names of each corner: standard cells, then SRAMs
set corner_libraries {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# Read a database and the Liberty of one corner for its standard cells and the SRAMs placed in it
proc load_corner {odb corner} {
    global corner_libraries platform_dir sram_dir
    if {![dict exists $corner_libraries $corner]} {
        error "corner $corner is none of [dict keys $corner_libraries]"
    }
    lassign [dict get $corner_libraries $corner] cell_name sram_name
    read_db $odb
    read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_name.lib
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                read_liberty $sram_dir/lib/[$master getName]_$sram_name.lib
            }
        }
    }
}

# Write a tool's file under a title line of its own, and return the tool's text
proc write_with_title {file title} {
    set in [open $file.new]
    set text [read $in]
    close $in
    file delete $file.new
    set out [open $file w]
    puts $out $title
    puts -nonewline $out $text
    close $out
    return $text
}
