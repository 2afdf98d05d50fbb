# Spare flip-flops for the tree report

set source [file normalize $::env(SPARE_SOURCE)]
set target [file normalize $::env(SPARE_TARGET)]
set count 105
if {[info exists ::env(SPARE_COUNT)]} {
    set count $::env(SPARE_COUNT)
}
set flop_master sg13g2_sdfrbpq_1

puts "==> Read $source"
read_db $source
set block [ord::get_db_block]
set db [ord::get_db]

# Follow clk through buffers and inverters only, so that no gated branch is reached
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no net on port clk"
}
set nets [list [$port getNet]]
set seen([[$port getNet] getName]) 1
set leaves {}
for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set flops 0
    set macros 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr macros
        } elseif {[string match sg13g2_*df* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr flops
        } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![info exists seen([$next getName])]} {
                    set seen([$next getName]) 1
                    lappend nets $next
                }
            }
        }
    }
    if {$flops && !$macros} {
        lappend leaves [list [$net getName] [llength [$net getITerms]] $net]
    }
}
if {[llength $leaves] < $count} {
    error "only [llength $leaves] ungated leaf nets of clk for $count spare flops"
}
puts "    [llength $leaves] ungated leaf nets of clk"

# Tie every spare's data and scan inputs low and its reset high, and leave its output open
set tie_low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_tie_low]
set tie_high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] spare_tie_high]
set low_net [odb::dbNet_create $block spare_low]
set high_net [odb::dbNet_create $block spare_high]
[$tie_low findITerm L_LO] connect $low_net
[$tie_high findITerm L_HI] connect $high_net

# Hang one spare on each of the least loaded leaf nets, placed at the net's driver
set master [$db findMaster $flop_master]
if {$master eq "NULL"} {
    error "no master $flop_master"
}
set chosen [lrange [lsort -integer -index 1 [lsort -index 0 $leaves]] 0 [expr {$count - 1}]]
set number 0
foreach leaf $chosen {
    set net [lindex $leaf 2]
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
        }
    }
    set flop [odb::dbInst_create $block $master spare_flop_$number]
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    [$flop findITerm CLK] connect $net
    foreach pin {D SCD SCE} {
        [$flop findITerm $pin] connect $low_net
    }
    [$flop findITerm RESET_B] connect $high_net
    if {$number == 0} {
        $tie_low setLocation $x $y
        $tie_low setPlacementStatus PLACED
        $tie_high setLocation $x $y
        $tie_high setPlacementStatus PLACED
    }
    incr number
}
puts "==> Put $number spare flops of $flop_master on the ungated clk branch"

puts "==> Write $target"
write_db $target
