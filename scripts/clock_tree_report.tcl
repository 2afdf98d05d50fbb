# Core clock tree report

source [file join [file dirname [file normalize [info script]]] report_common.tcl]

try {
    set odb_file [report_database CLOCK_ODB CLOCK_REPORT]
    source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
    set clock_name clk
    set skew_limit 0.6
    set insertion_limit 2.7

    step "Read $odb_file"
    read_db $odb_file
    set block [ord::get_db_block]

    step "Read the constraints in func mode with the tree built"
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) func
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl

    say "Clock tree of $clock_name in $odb_file, by scripts/clock_tree_report.tcl"
    say ""

    step "Trace the clock network from port $clock_name"
    set port [$block findBTerm $clock_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no net on port $clock_name"
    }

    # Sort each load into a tree cell (buffer, inverter, clock gate), a sink (register or macro clock pin) or another pin
    array set kind {}
    set sinks {}
    set others {}
    set nets [list [$port getNet]]
    set tree_cells 0
    set gates 0
    set diodes 0
    set depth([[$port getNet] getName]) 0
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        set level $depth([$net getName])
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
                incr diodes
                continue
            }
            set master [[$inst getMaster] getName]
            set pin_name [[$iterm getMTerm] getName]
            if {![info exists kind($master/$pin_name)]} {
                set cell [lindex [get_lib_cells -quiet */$master] 0]
                set lib_pin [lindex [get_lib_pins -quiet */$master/$pin_name] 0]
                if {$cell eq "" || $lib_pin eq ""} {
                    set kind($master/$pin_name) "no Liberty view"
                } elseif {[$cell is_buffer] || [$cell is_inverter]} {
                    set kind($master/$pin_name) buffer
                } elseif {[get_property $lib_pin is_register_clock]} {
                    set kind($master/$pin_name) sink
                } elseif {[get_property $lib_pin is_clock]} {
                    set kind($master/$pin_name) gate
                } else {
                    set kind($master/$pin_name) other
                }
            }
            switch $kind($master/$pin_name) {
                sink {
                    lappend sinks [list $iterm [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}] $level]
                }
                buffer - gate {
                    if {$kind($master/$pin_name) eq "gate"} {
                        incr gates
                    } else {
                        incr tree_cells
                    }
                    foreach output [$inst getITerms] {
                        set next [$output getNet]
                        if {[$output isOutputSignal] && $next ne "NULL" && ![info exists depth([$next getName])]} {
                            set depth([$next getName]) [expr {$level + 1}]
                            lappend nets $next
                        }
                    }
                }
                other {
                    lappend others "[$inst getName]/$pin_name ($master), which is neither a tree cell nor a clock pin"
                }
                default {
                    lappend others "[$inst getName]/$pin_name ($master), which has $kind($master/$pin_name)"
                }
            }
        }
    }
    set registers [llength [lsearch -all -index 1 $sinks register]]
    set macro_sinks [lsearch -all -inline -index 1 $sinks macro]
    say [format "%-34s %d" "nets in the clock network" [llength $nets]]
    say [format "%-34s %d" "buffers and inverters" $tree_cells]
    say [format "%-34s %d" "clock gates" $gates]
    say [format "%-34s %d" "antenna diodes" $diodes]
    say [format "%-34s %d" "register clock pins" $registers]
    say [format "%-34s %d" "macro clock pins" [llength $macro_sinks]]
    if {[llength $sinks]} {
        set levels [lsort -integer [lsearch -all -inline -index 2 -subindices $sinks *]]
        say [format "%-34s %d to %d" "cells from the root to a sink" [lindex $levels 0] [lindex $levels end]]
    }
    if {![llength $sinks]} {
        fail "the clock $clock_name reaches no sink"
    }
    foreach pin $others {
        fail "the clock reaches $pin"
    }

    # Check that every macro clock pin is on the tree
    set reached {}
    foreach sink $macro_sinks {
        lappend reached [[lindex $sink 0] getId]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set master [[$inst getMaster] getName]
            set lib_pin [lindex [get_lib_pins -quiet */$master/[[$iterm getMTerm] getName]] 0]
            if {$lib_pin ne "" && [get_property $lib_pin is_register_clock] && [$iterm getId] ni $reached} {
                fail "macro clock pin [$inst getName]/[[$iterm getMTerm] getName] is not on the $clock_name tree"
            }
        }
    }

    # Extract where the tree is routed, else estimate from placement, and never mix the two
    step "Load wire parasitics"
    set routed 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    # Read the SPEF files that CLOCK_SPEF_SLOW and CLOCK_SPEF_FAST name in place of an own extraction
    set spef_files {}
    foreach corner {slow fast} {
        set variable CLOCK_SPEF_[string toupper $corner]
        if {[info exists ::env($variable)]} {
            dict set spef_files $corner [file normalize $::env($variable)]
        }
    }
    if {[dict size $spef_files] == 1} {
        error "set both CLOCK_SPEF_SLOW and CLOCK_SPEF_FAST, or neither"
    }
    if {[dict size $spef_files] && $routed != [llength $nets]} {
        error "$routed of [llength $nets] clock nets are routed, so the SPEF files cannot cover the tree"
    }
    if {[dict size $spef_files]} {
        dict for {corner spef_file} $spef_files {
            if {![file readable $spef_file]} {
                error "cannot read $spef_file"
            }
            read_spef -corner $corner $spef_file
        }
    } elseif {$routed == [llength $nets]} {
        set spef_prefix [file rootname $::env(CLOCK_REPORT)]
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
        write_spef ${spef_prefix}_typ.spef
        set in [open ${spef_prefix}_typ.spef]
        set text [read $in]
        close $in
        file delete ${spef_prefix}_typ.spef

        # Scale every capacitance by the SPEF's unit at each corner, as sign-off reads its parasitics
        set capacitance_scale {slow 1.12 fast 0.88}
        dict for {corner scale} $capacitance_scale {
            if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
                error "no *C_UNIT 1 PF line in the extracted SPEF"
            }
            set out [open ${spef_prefix}_$corner.spef w]
            puts -nonewline $out $scaled
            close $out
            read_spef -corner $corner ${spef_prefix}_$corner.spef
            file delete ${spef_prefix}_$corner.spef
        }
        unset text scaled
    }

    if {$routed == [llength $nets]} {
        # Check that the extraction covers every net of the tree
        # A partially annotated driver is followed by its loads without parasitics, indented by two spaces
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set listing [sta::redirect_string_end]
        set unannotated {}
        set partial ""
        set driver ""
        foreach line [split $listing \n] {
            if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line -> partial]} {
                set driver ""
            } elseif {[regexp {^ (\S+)$} $line -> driver]} {
                dict set unannotated $driver {}
            } elseif {[regexp {^  (\S+)$} $line -> load] && $partial ne "" && $driver ne ""} {
                dict lappend unannotated $driver $load
            } elseif {[string trim $line] ne ""} {
                error "cannot read '$line' in the annotation report"
            }
        }
        foreach net $nets {
            set drivers {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers [sta::get_full_name [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend drivers [$bterm getName]
            }
            foreach driver $drivers {
                if {![dict exists $unannotated $driver]} {
                    continue
                }
                set loads [dict get $unannotated $driver]
                if {[llength $loads]} {
                    fail "net [$net getName] from $driver has no extracted parasitics to [llength $loads] of its loads, [lindex $loads 0] first"
                } else {
                    fail "net [$net getName] from $driver has no extracted parasitics"
                }
            }
        }
        if {[dict size $spef_files]} {
            dict for {corner spef_file} $spef_files {
                say [format "%-34s %s" "parasitics at $corner" $spef_file]
            }
        } else {
            say [format "%-34s %s" "parasitics" "extracted from the routed wires (OpenRCX, nominal rules)"]
            say [format "%-34s %s" "wire capacitance" "times [dict get $capacitance_scale slow] at slow, [dict get $capacitance_scale fast] at fast, as sign-off scales it"]
        }
    } elseif {$routed == 0} {
        estimate_parasitics -placement
        say [format "%-34s %s" "parasitics" "estimated from placement (setRC.tcl)"]
    } else {
        error "$routed of [llength $nets] clock nets are routed, so neither extraction nor estimation covers the tree"
    }
    say [format "%-34s %s" "arrival" "latest arrival of the active edge, SDC derates applied"]
    say [format "%-34s %s" "midway arrival" "halfway between the earliest early and the latest late arrival"]

    step "Find the clock arrival at every sink"
    sta::worst_slack_cmd max
    set clock [sta::find_clock $clock_name]
    if {$clock eq "NULL"} {
        error "the constraints define no clock $clock_name"
    }
    set corners {slow fast}
    set names {}
    set missing 0
    foreach sink $sinks {
        lassign $sink iterm type level
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "the timer does not know $name"
        }
        set vertex [lindex [$pin vertices] 0]

        # Take the clock edge that the pin's setup checks use
        set active ""
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] in {setup "Reg Clk to Q"}} {
                set active [[lindex [$edge timing_arcs] 0] from_edge_name]
            }
        }
        $edges finish
        if {$active eq ""} {
            fail "$name has no setup check or clock-to-output arc"
            continue
        }

        # Keep the latest late arrival and the earliest early arrival
        foreach side {max min} {
            set paths [$vertex path_iterator $active $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (\w+)\)} [$path tag] -> corner path_clock mark mode]} {
                    error "cannot read the path tag '[$path tag]' at $name"
                }
                if {$path_clock ne $clock_name} {
                    continue
                }
                if {$mode ne "prop"} {
                    error "the clock $clock_name is not propagated at $name"
                }
                set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
                set latency [expr {([$path arrival] - [$clock time $source_edge]) * 1e9}]
                if {$side eq "max"} {
                    if {![info exists arrival($name,$corner)] || $latency > $arrival($name,$corner)} {
                        set arrival($name,$corner) $latency
                    }
                } elseif {![info exists early($name,$corner)] || $latency < $early($name,$corner)} {
                    set early($name,$corner) $latency
                }
            }
            $paths finish
        }
        foreach corner $corners {
            if {![info exists arrival($name,$corner)] || ![info exists early($name,$corner)]} {
                incr missing
                if {$missing <= 10} {
                    fail "no arrival of $clock_name at $name at the $corner corner"
                }
            }
        }
        lappend names [list $name $type]
    }
    if {$missing > 10} {
        fail "[expr {$missing - 10}] more sinks without an arrival"
    }

    step "Compare skew and insertion delay with the limits"
    foreach corner $corners {
        set times {}
        set register_times {}
        set register_midway {}
        foreach entry $names {
            lassign $entry name type
            if {[info exists arrival($name,$corner)] && [info exists early($name,$corner)]} {
                lappend times [list $name $arrival($name,$corner) $type]
                if {$type eq "register"} {
                    lappend register_times $arrival($name,$corner)
                    lappend register_midway [expr {($early($name,$corner) + $arrival($name,$corner)) / 2}]
                }
            }
        }
        if {![llength $times]} {
            fail "no sink has an arrival at the $corner corner"
            continue
        }
        set times [lsort -real -index 1 $times]
        set earliest [lindex $times 0 1]
        set latest [lindex $times end 1]
        set skew [expr {$latest - $earliest}]
        set corner_skew($corner) $skew
        if {![llength $register_times]} {
            fail "no register has an arrival at the $corner corner"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
        set register_skew($corner) [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]
        set midway_skew($corner) [expr {[tcl::mathfunc::max {*}$register_midway] - [tcl::mathfunc::min {*}$register_midway]}]

        say ""
        say "Corner $corner, [llength $times] sinks"
        say [format "  %-32s %7.3f ns" "earliest arrival" $earliest]
        say [format "  %-32s %7.3f ns" "latest arrival" $latest]
        say [format "  %-32s %7.3f ns" "mean register arrival" $mean]
        say [format "  %-32s %7.3f ns, limit %.1f" "skew" $skew $skew_limit]
        say [format "  %-32s %7.3f ns, limit %.1f" "insertion delay" $latest $insertion_limit]
        say [format "  %-32s %7.3f ns" "register skew, late arrival" $register_skew($corner)]
        say [format "  %-32s %7.3f ns" "register skew, midway arrival" $midway_skew($corner)]

        say "  Latest sinks"
        foreach entry [lrange [lreverse $times] 0 4] {
            say [format "    %7.3f  %s" [lindex $entry 1] [lindex $entry 0]]
        }
        say "  Earliest sinks"
        foreach entry [lrange $times 0 4] {
            say [format "    %7.3f  %s" [lindex $entry 1] [lindex $entry 0]]
        }
        say "  Macro clock pins, arrival and offset from the mean register arrival"
        foreach entry $times {
            if {[lindex $entry 2] eq "macro"} {
                say [format "    %7.3f  %+7.3f  %s" [lindex $entry 1] [expr {[lindex $entry 1] - $mean}] [lindex $entry 0]]
            }
        }

        if {$skew > $skew_limit} {
            fail [format "skew at the %s corner is %.3f ns, over %.1f ns" $corner $skew $skew_limit]
        }
        if {$latest > $insertion_limit} {
            fail [format "insertion delay at the %s corner is %.3f ns, over %.1f ns" $corner $latest $insertion_limit]
        }
    }

    # List every sink's early and late arrival on request
    if {[info exists ::env(CLOCK_SINKS)]} {
        set out [open $::env(CLOCK_SINKS) w]
        puts $out "sink\ttype\tcorner\tearly_ns\tlate_ns\tmidway_ns"
        foreach entry $names {
            lassign $entry name type
            foreach corner $corners {
                if {[info exists arrival($name,$corner)] && [info exists early($name,$corner)]} {
                    puts $out [format "%s\t%s\t%s\t%.6f\t%.6f\t%.6f" $name $type $corner $early($name,$corner) \
                        $arrival($name,$corner) [expr {($early($name,$corner) + $arrival($name,$corner)) / 2}]]
                }
            }
        }
        close $out
        say ""
        say "Sink arrivals listed in $::env(CLOCK_SINKS)"
    }

    # Sign-off's clock_skew_ns spans the register clock pins only, each at the midpoint of its early and late arrival.
    # The residual is taken on that definition, reported and not judged, and only against sign-off's report of the same database.
    step "Compare the skew with sign-off's"
    say ""
    if {![info exists ::env(CLOCK_SIGNOFF)]} {
        say "Sign-off skew not compared: CLOCK_SIGNOFF is not set"
    } elseif {[catch {exec python3 - [file normalize $::env(CLOCK_SIGNOFF)] $odb_file << {
import hashlib, json, sys
report = json.load(open(sys.argv[1]))
digest = hashlib.sha256()
with open(sys.argv[2], "rb") as database:
    for block in iter(lambda: database.read(1 << 20), b""):
        digest.update(block)
same = any(path.endswith(".odb") and value == digest.hexdigest() for path, value in report["inputs"].items())
print(report["figures"]["clock_skew_ns"], int(same))
}} answer] || ![regexp {^(\S+) ([01])$} $answer -> signoff_skew same] || ![string is double -strict $signoff_skew]} {
        fail "cannot read the clock skew from $::env(CLOCK_SIGNOFF): [lindex [split [string trim $answer] \n] end]"
    } elseif {!$same} {
        fail "$::env(CLOCK_SIGNOFF) is sign-off's report of another database"
    } else {
        set widest ""
        foreach corner $corners {
            if {[info exists midway_skew($corner)] && [info exists corner_skew($corner)] &&
                ($widest eq "" || $midway_skew($corner) > $midway_skew($widest))} {
                set widest $corner
            }
        }
        if {$widest eq ""} {
            fail "no skew to compare with sign-off's"
        } else {
            say "Skew against sign-off's, which is one figure for the block (clock_skew_ns in $::env(CLOCK_SIGNOFF))"
            say "over the register clock pins, each midway between its early and late arrival, at the $widest corner"
            say [format "  %-32s %7.3f ns" "sign-off" $signoff_skew]
            say [format "  %-32s %7.3f ns, residual %+.3f ns" "this report" $midway_skew($widest) [expr {$midway_skew($widest) - $signoff_skew}]]
            say "This report's own skew against the same figure"
            say [format "  %-32s %+7.3f ns" "late instead of midway arrival" [expr {$register_skew($widest) - $midway_skew($widest)}]]
            say [format "  %-32s %+7.3f ns" "macro clock pins included" [expr {$corner_skew($widest) - $register_skew($widest)}]]
            say [format "  %-32s %7.3f ns, %+.3f ns over sign-off's" "skew, $widest corner" $corner_skew($widest) [expr {$corner_skew($widest) - $signoff_skew}]]
        }
    }
} on error {message} {
    fail "cannot measure the tree: $message"
}
finish CLOCK_TREE CLOCK_REPORT
