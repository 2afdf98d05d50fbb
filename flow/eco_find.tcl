# Hold misses of the routed database, from extracted parasitics, for the ECO stage.
# Extraction drops the router's patches from the database in memory, so this runs in a
# session of its own and the ECO patches a database that was never extracted.

source [file join [file dirname [info script]] post_place.tcl]

step "Load the routed database"
set ::clock_tree_built 1
load_stage $build_dir/5_route.odb

step "Extract parasitics"
extract_both_corners $build_dir/5_route.spef
puts [format "routed, func: setup WNS %.3f ns, hold WNS %.3f ns" [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]

# Hold endpoints below the margin in a mode, at both corners, with their slack
proc hold_misses {mode margin} {
    set ::SIGNOFF_MODE $mode
    read_sdc $::sdc_file
    set misses {}
    foreach corner {fast slow} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
            set pin [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
                dict set misses $pin $slack
            }
        }
    }
    return $misses
}

# The worst hold slack of each endpoint over both modes, with its setup slack in func mode
step "Find hold misses in both modes"
set misses [dict create]
foreach mode {func shift} {
    dict for {pin slack} [hold_misses $mode $eco_hold_margin] {
        if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
            dict set misses $pin $slack
        }
    }
}
set ::SIGNOFF_MODE func
read_sdc $sdc_file
set out [open $build_dir/5_eco_misses.tsv w]
puts $out "pin\thold_slack_ns\tsetup_slack_ns"
dict for {pin slack} $misses {
    set setup NaN
    if {[llength [get_pins -quiet $pin]] == 1} {
        set setup [format %.4f [get_property [get_pins $pin] slack_max]]
    }
    puts $out [format "%s\t%.4f\t%s" $pin $slack $setup]
}
close $out
puts "[dict size $misses] endpoints below the hold margin of $eco_hold_margin ns, written to 5_eco_misses.tsv"
