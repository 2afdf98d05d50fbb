# Deliberate test bug: one flip-flop outside the register block moves ten sites

set odb build/eco1/flow/6_final.odb
set start_odb build/flow/6_final.odb
read_db $odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set start [odb::dbDatabase_create]
odb::read_db $start $start_odb
set start_block [[$start getChip] getBlock]

# Take the first flip-flop of the trellis, far from the register block, that the start
# database holds at the same place. Logic cells carry no unit in their names.
set moved NULL
foreach inst [$block getInsts] {
    if {![regexp {^u_trellis\.} [$inst getName]] || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
        || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set old [$start_block findInst [$inst getName]]
    if {$old ne "NULL" && [$old getLocation] eq [$inst getLocation]} {
        set moved $inst
        break
    }
}
if {$moved eq "NULL"} {
    error "no placed trellis flip-flop in $odb is where $start_odb has it"
}
odb::dbDatabase_destroy $start

# Move it ten sites east, or west where the core ends
lassign [$moved getLocation] x y
set step [expr {10 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
if {$x + [[$moved getMaster] getWidth] + $step > [[$block getCoreArea] xMax]} {
    set step [expr {-$step}]
}
$moved setLocation [expr {$x + $step}] $y
puts [format "moved %s (%s) from %.2f %.2f by %+.2f um" [$moved getName] [[$moved getMaster] getName] \
    [expr {$x / double($units)}] [expr {$y / double($units)}] [expr {$step / double($units)}]]

write_db $odb
