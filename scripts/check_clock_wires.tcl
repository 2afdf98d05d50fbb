# Clock wire comparison

set before_odb $::env(CLOCK_WIRES_BEFORE)
set after_odb $::env(CLOCK_WIRES_AFTER)

# Every via and wire rectangle of a net, sorted, so that two encodings of one geometry agree
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set box "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            if {![$shape isVia]} {
                lappend shapes "[[$shape getTechLayer] getName] $box"
            } elseif {[$shape getTechVia] ne "NULL"} {
                lappend shapes "[[$shape getTechVia] getName] $box"
            } else {
                lappend shapes "[[$shape getVia] getName] $box"
            }
        }
    }
    $paths -delete
    return [lsort $shapes]
}

# Read the clock nets' shapes from one database
proc clock_wires {file} {
    if {![file exists $file]} {
        error "$file does not exist"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set wires [dict create]
    foreach net [[[$db getChip] getBlock] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            dict set wires [$net getName] [wire_shapes $net]
        }
    }
    odb::dbDatabase_destroy $db
    puts "[file tail $file]: [dict size $wires] clock nets"
    return $wires
}

set before [clock_wires $before_odb]
set after [clock_wires $after_odb]
if {![dict size $before]} {
    error "no clock nets in $before_odb"
}

# Compare net by net
set differ 0
set empty 0
dict for {name shapes} $before {
    if {![llength $shapes]} {
        incr empty
    }
    if {![dict exists $after $name]} {
        set reason "missing from [file tail $after_odb]"
    } elseif {[dict get $after $name] ne $shapes} {
        set reason [format "%d shapes against %d" [llength [dict get $after $name]] [llength $shapes]]
    } else {
        continue
    }
    incr differ
    if {$differ <= 20} {
        puts "clock net $name: $reason"
    }
}
dict for {name shapes} $after {
    if {![dict exists $before $name]} {
        incr differ
        puts "clock net $name: not in [file tail $before_odb]"
    }
}
if {$empty == [dict size $before]} {
    error "no clock net in $before_odb has wires"
}
if {$differ} {
    puts "FAIL clock wires: $differ of [dict size $before] clock nets differ"
    exit 1
}
puts "PASS clock wires: [dict size $before] clock nets, every shape as in [file tail $before_odb]"
