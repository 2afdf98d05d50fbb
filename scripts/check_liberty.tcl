# Timing model against the routed block

source [file join [file dirname [info script]] .. flow views_setup.tcl]

set corner $::env(VIEWS_CORNER)
set lib_view $view_dir/monteria_eq_$corner.lib
if {[info exists ::env(CHECK_LIB)]} {
    set lib_view [file normalize $::env(CHECK_LIB)]
}
set check_dir $build_dir/check_liberty/$corner
file mkdir $check_dir

# Setup and hold in the model are the timer's own figures, printed to 0.01 ps, so 0.5 ps
# covers them. Clock-to-output is the output driver's table at the port net's lumped
# capacitance, which leaves out the delay of the net's resistance, so an output also
# gets its last wire's delay as the block reads it.
set tolerance_ps 0.5

# Worst setup and hold slack from each input, and worst setup slack into each output with
# the delay of its last wire, as {port {kind {slack wire}}}. A port without a constrained
# path is left out.
proc port_slacks {inputs outputs} {
    set slacks {}
    foreach port $inputs {
        foreach {kind delay} {setup max hold min} {
            set path [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1]
            if {[llength $path]} {
                dict set slacks $port $kind [list [get_property [lindex $path 0] slack] 0.0]
            }
        }
    }
    foreach port $outputs {
        set path [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1]
        if {[llength $path]} {
            set arrivals {}
            foreach point [lrange [get_property [lindex $path 0] points] end-1 end] {
                lappend arrivals [get_property $point arrival]
            }
            set wire [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
            dict set slacks $port clock_to_output [list [get_property [lindex $path 0] slack] $wire]
        }
    }
    return $slacks
}

# The model is timed in a second session of this script, in OpenSTA, as a session holds one design
if {[info exists ::env(CHECK_MODEL_SIDE)]} {
    puts "==> Model [file tail $lib_view] at $corner"
    read_liberty $lib_view
    read_verilog $check_dir/model_top.v
    link_design monteria_eq_check
    read_sdc $check_dir/environment.sdc
    read_sdc $check_dir/budgets.sdc

    # Propagated clocks take the model's clock tree arcs as the latency behind its clock pins
    set_propagated_clock [all_clocks]
    source $check_dir/ports.tcl
    set model_slacks [port_slacks $inputs $outputs]

    # Compare the slacks of both sides
    set file [open $check_dir/block.tsv]
    set block_slacks {}
    foreach line [split [string trim [read $file]] "\n"] {
        lassign [split $line "\t"] port kind slack wire
        dict set block_slacks $port $kind [list $slack $wire]
    }
    close $file
    set out [open $check_dir/comparison.tsv w]
    puts $out "port\tfigure\tblock_ns\tmodel_ns\tdifference_ps\ttolerance_ps"
    set failures 0
    set worst {}
    foreach kind {setup hold clock_to_output} {
        dict set worst $kind {0.0 -}
    }
    foreach port [lsort -unique [concat [dict keys $block_slacks] [dict keys $model_slacks]]] {
        foreach kind {setup hold clock_to_output} {
            set in_block [dict exists $block_slacks $port $kind]
            set in_model [dict exists $model_slacks $port $kind]
            if {!$in_block && !$in_model} {
                continue
            }
            if {$in_block != $in_model} {
                puts "FAIL $port $kind: timed only in the [expr {$in_block ? {block} : {model}}]"
                incr failures
                continue
            }
            lassign [dict get $block_slacks $port $kind] block_slack wire
            set model_slack [lindex [dict get $model_slacks $port $kind] 0]
            set difference [expr {1000.0 * ($model_slack - $block_slack)}]
            set tolerance [expr {$tolerance_ps + 1000.0 * $wire}]
            puts $out [format "%s\t%s\t%.4f\t%.4f\t%.1f\t%.1f" $port $kind $block_slack $model_slack $difference $tolerance]
            if {abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
                dict set worst $kind [list $difference $port]
            }
            if {abs($difference) > $tolerance} {
                puts [format "FAIL %s %s: slack %.4f ns in the model, %.4f ns in the block, %.1f ps apart" $port $kind $model_slack $block_slack $difference]
                incr failures
            }
        }
    }
    close $out
    dict for {kind entry} $worst {
        lassign $entry difference port
        puts [format "worst %s difference at %s: %+.1f ps (%s)" $kind $corner $difference $port]
    }
    if {$failures} {
        puts "check_liberty $corner: FAIL, $failures figures beyond tolerance or timed on one side only"
        exit 1
    }
    puts "check_liberty $corner: PASS, [llength [dict keys $block_slacks]] ports within tolerance"
    exit 0
}

# Read each port's clock, and the ports that an exception starts from, in the model's constraints
set file [open $model_sdc]
set model_text [read $file]
close $file
set port_clocks {}
set environment {}
foreach line [split $model_text "\n"] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} $line -> direction clock port]} {
        dict set port_clocks $port [list $direction $clock]
    } elseif {[regexp {^(create_clock|set_load) } $line]} {
        lappend environment $line
    }
}
set excepted {}
foreach exception [regexp -all -inline {(?:set_max_delay|set_min_delay|set_false_path|set_multicycle_path)(?:[^\n]*\\\n)*[^\n]*} $model_text] {
    foreach {match port} [regexp -all -inline {\[get_ports \{(\S+)\}\]} $exception] {
        lappend excepted $port
    }
}
set excepted [lsort -unique $excepted]
puts "left out, bound by exceptions: $excepted"

# Write zero budgets on every other port for both sides, and the clocks and loads for the model
set inputs {}
set outputs {}
set out [open $check_dir/budgets.sdc w]
dict for {port entry} $port_clocks {
    lassign $entry direction clock
    if {$port in $excepted} {
        continue
    }
    puts $out "set_${direction}_delay 0.0 -clock \[get_clocks {$clock}\] \[get_ports {$port}\]"
    lappend ${direction}s $port
}
close $out
set out [open $check_dir/environment.sdc w]
puts $out [join $environment "\n"]
close $out
set out [open $check_dir/ports.tcl w]
puts $out [list set inputs $inputs]
puts $out [list set outputs $outputs]
close $out

# Time the block without derates or uncertainty, since the model has neither
puts "==> Routed block at $corner"
load_corner $build_dir/6_final.odb $corner
read_spef $view_dir/monteria_eq_$corner.spef
read_sdc $model_sdc
unset_timing_derate
set_clock_uncertainty 0.0 [all_clocks]
read_sdc $check_dir/budgets.sdc
set block_slacks [port_slacks $inputs $outputs]
set out [open $check_dir/block.tsv w]
dict for {port figures} $block_slacks {
    dict for {kind entry} $figures {
        puts $out "$port\t$kind\t[join $entry \t]"
    }
}
close $out
puts "[dict size $block_slacks] ports timed"

# Write a top that holds the model alone, buses whole
set indices {}
set port_directions {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set index ""
    regexp {^(.+)\[(\d+)\]$} $name -> name index
    dict lappend indices $name $index
    dict set port_directions $name [string tolower [$bterm getIoType]]
}
set declarations {}
set connections {}
dict for {name bits} $indices {
    set range ""
    if {[lindex $bits 0] ne ""} {
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "  [dict get $port_directions $name] $range$name;"
    lappend connections ".$name\($name\)"
}
set out [open $check_dir/model_top.v w]
puts $out "module monteria_eq_check ([join [dict keys $indices] {, }]);"
puts $out [join $declarations "\n"]
puts $out "  monteria_eq block ([join $connections {, }]);"
puts $out "endmodule"
close $out

# Time the model and compare
set ::env(CHECK_MODEL_SIDE) 1
set ::env(CHECK_LIB) $lib_view
if {[catch {exec sta -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
    exit 1
}
