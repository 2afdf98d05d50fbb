# Timing of one mode at one corner

source [file join [file dirname [info script]] post_place.tcl]

set odb_file $::env(TIMING_ODB)
set spef_file $::env(TIMING_SPEF)
set mode $::env(SIGNOFF_MODE)
set corner [lindex $flow_corners 0]

step "Read $odb_file with $spef_file, $mode mode at $corner"
read_db $odb_file
read_signoff_constraints [list $corner $spef_file]

# Report what sign-off judges, and append one line to the table
step "Report slack, slew and capacitance"
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set slew_slack [sta::max_slew_check_slack]
set slew_limit [sta::max_slew_check_limit]
set cap_slack [sta::max_capacitance_check_slack]
set cap_limit [sta::max_capacitance_check_limit]
set line [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%d\t%d" $mode $corner \
    $setup_wns $setup_tns $hold_wns $hold_tns [expr {$slew_limit - $slew_slack}] \
    [expr {($cap_limit - $cap_slack) * 1e3}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts "mode\tcorner\tsetup_wns\tsetup_tns\thold_wns\thold_tns\tworst_slew_ns\tworst_cap_ff\tslew_misses\tcap_misses"
puts $line
if {[info exists ::env(TIMING_TABLE)]} {
    set out [open $::env(TIMING_TABLE) a]
    puts $out $line
    close $out
}
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3
report_check_types -max_slew -max_capacitance -violators
