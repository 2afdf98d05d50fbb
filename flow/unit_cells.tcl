# Cell boxes for the unit map

set odb_file $::env(UNITS_ODB)
set table_file $::env(UNITS_TABLE)
if {![file exists $odb_file]} {
    error "$odb_file does not exist"
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {box} {
    global dbu
    set values {}
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend values [format %.3f [expr {double($value) / $dbu}]]
    }
    return [join $values "\t"]
}

# Write the die, then each macro and cell with its signal nets
set table [open $table_file.new w]
puts $table "die\t[microns [$block getDieArea]]"
set cells 0
set macros 0
set skipped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        puts $table "macro\t[$inst getName]\t$master_name\t[microns [$inst getBBox]]"
        incr macros
        continue
    }

    # Leave out fill, decap and tap cells
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^sg13g2_(fill|decap)} $master_name]} {
        incr skipped
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend nets ">[$net getName]"
        } else {
            lappend nets [$net getName]
        }
    }
    puts $table "cell\t[$inst getName]\t$master_name\t[microns [$inst getBBox]]\t[join $nets { }]"
    incr cells
}
close $table
file rename -force $table_file.new $table_file
puts "units: $cells cells and $macros macros written to $table_file, $skipped fill, decap and tap cells left out"
if {$cells == 0 || $macros == 0} {
    error "no cells or no macros in $odb_file"
}
