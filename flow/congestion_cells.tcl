# Global route usage by gcell

set odb_file $::env(CONGESTION_ODB)
set table_file $::env(CONGESTION_TABLE)
if {![file exists $odb_file]} {
    error "$odb_file does not exist"
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "$odb_file holds no gcell grid, so it has no global routes"
}
set dbu [$block getDbUnitsPerMicron]
set layers {Metal2 Metal3 Metal4 Metal5}

proc microns {args} {
    global dbu
    set values {}
    foreach value $args {
        lappend values [format %.3f [expr {double($value) / $dbu}]]
    }
    return [join $values "\t"]
}

# Write the die and the macros
set table [open $table_file.new w]
set die [$block getDieArea]
puts $table "die\t[microns [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"
puts $table "layers\t[join $layers \t]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $table "macro\t[$inst getName]\t[microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
    }
}

# Find the gcell edges, the last gcell ending at the die edge
set edges_x [concat [$grid getGridX] [$die xMax]]
set edges_y [concat [$grid getGridY] [$die yMax]]
set columns [expr {[llength $edges_x] - 1}]
set rows [expr {[llength $edges_y] - 1}]
if {$columns < 1 || $rows < 1} {
    error "the gcell grid of $odb_file is empty"
}

# Write capacity and usage of each layer in each gcell
foreach name $layers {
    set layer_object($name) [$tech findLayer $name]
    if {$layer_object($name) eq "NULL"} {
        error "no layer $name in the technology"
    }
    set capacity_total($name) 0
    set usage_total($name) 0
    set overflow_total($name) 0
}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set values {}
        foreach name $layers {
            set capacity [expr {int([$grid getCapacity $layer_object($name) $column $row])}]
            set usage [expr {int([$grid getUsage $layer_object($name) $column $row])}]
            incr capacity_total($name) $capacity
            incr usage_total($name) $usage
            if {$usage > $capacity} {
                incr overflow_total($name) [expr {$usage - $capacity}]
            }
            lappend values $capacity $usage
        }
        set box [microns [lindex $edges_x $column] [lindex $edges_y $row] [lindex $edges_x $column+1] [lindex $edges_y $row+1]]
        puts $table "gcell\t$box\t[join $values \t]"
    }
}
close $table
file rename -force $table_file.new $table_file

# Report the totals
puts "congestion: $columns x $rows gcells written to $table_file"
foreach name $layers {
    puts [format "congestion: %-7s capacity %8d usage %8d overflow %6d" $name $capacity_total($name) $usage_total($name) $overflow_total($name)]
}
