# Stage checks

source [file join [file dirname [info script]] setup.tcl]

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set failures 0
proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}

step "Read $::env(CHECK_ODB) in $mode mode"
read_db $::env(CHECK_ODB)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Every name in the constraints must match something
step "Read the constraints"
sta::redirect_string_begin
read_sdc $sdc_file
set messages [string trim [sta::redirect_string_end]]
puts $messages
if {[regexp {WARNING|ERROR} $messages]} {
    fail "the constraints do not read cleanly in $mode mode"
}

step "Check for unconstrained paths"
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
    puts $messages
    fail "check_setup reports problems in $mode mode"
} else {
    puts "check_setup is clean"
}

step "Check the SRAMs"
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set site [expr {round(0.48 * $units)}]
set row [expr {round(3.78 * $units)}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIXED"} {
        fail "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fail "$name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {$x % $grid || $y % $grid || ($x - [$core xMin]) % $site || ($y - [$core yMin]) % $row} {
        fail "$name is off the placement grid"
    }
    foreach other $boxes {
        lassign $other other_name x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            fail "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts "$name: [$inst getOrient] at [expr {$x / double($units)}] [expr {$y / double($units)}]"
}
if {[llength $boxes] != [llength $sram_masters] + 1} {
    fail "found [llength $boxes] SRAMs"
}

step "Check the cell placement"
if {[catch {check_placement -verbose} message]} {
    fail "illegal placement: $message"
}

step "Check the supply pins"
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr open
            if {$open <= 10} {
                puts "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
}
if {$open} {
    fail "$open supply pins are not on their net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "$net grid: $message"
    }
}

if {$failures} {
    puts "CHECK FAILED: $failures problems in $mode mode"
    exit 1
}
puts "CHECK PASSED in $mode mode"
