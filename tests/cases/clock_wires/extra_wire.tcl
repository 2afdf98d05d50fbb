# Clock net with one extra wire

set in_odb $::env(CASE_IN)
set out_odb $::env(CASE_OUT)
set name $::env(CASE_NET)

read_db $in_odb
set net [[ord::get_db_block] findNet $name]
if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    error "$name is not a routed clock net in $in_odb"
}

# Append 1 um of Metal4 at the first point of the net's wire
set decoder [odb::dbWireDecoder]
$decoder begin [$net getWire]
while {[$decoder next] ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {}
lassign [$decoder getPoint] x y
$decoder -delete
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[ord::get_db_tech] findLayer Metal4] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 1000}]
$encoder end
$encoder -delete
puts "$name: 1 um of Metal4 added at $x $y"

write_db $out_odb
