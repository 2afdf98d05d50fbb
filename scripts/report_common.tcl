# Reporting shared by the own clock tree and trunk reports: each line goes to the log and
# to the report, each failure is kept, and finish writes the report and leaves with the verdict

set failures {}
set report_lines {}

proc say {text} {
    lappend ::report_lines $text
    puts $text
}

proc fail {text} {
    lappend ::failures $text
    say "FAIL: $text"
}

# Write the report and the verdict, and leave
proc finish {title report_variable} {
    set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
    say ""
    say "$title $verdict"
    if {[info exists ::env($report_variable)]} {
        set out [open $::env($report_variable) w]
        puts $out [join $::report_lines \n]
        close $out
    }
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Check the two environment variables and return the database's full path. setup.tcl is
# pointed at the database's own folder, so that it creates no folder in the flow's build.
proc report_database {odb_variable report_variable} {
    foreach name [list $odb_variable $report_variable] {
        if {![info exists ::env($name)]} {
            error "$name is not set"
        }
    }
    set odb_file [file normalize $::env($odb_variable)]
    if {![file readable $odb_file]} {
        error "cannot read $odb_file"
    }
    if {![info exists ::env(FLOW_BUILD)]} {
        set ::env(FLOW_BUILD) [file dirname $odb_file]
    }
    return $odb_file
}
