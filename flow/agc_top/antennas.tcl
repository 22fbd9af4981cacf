# agc_top antenna cells at the partition edges

# Reserve less of Metal2 and Metal3 than the common 0.3
# After timing repair a few gcells east of the event log overflowed by one
# track on Metal3 (GRT-0116), while the top as a whole used under 17% of it.
set_global_routing_layer_adjustment Metal2-Metal3 0.2

# Protect every net that crosses a partition edge
# The partition view carries no antenna figures, so check_antennas can't see
# the gates inside it. A diode goes beside each partition input, and beside
# each top gate that a partition output drives. Clock nets end in short
# stubs from the trunk and are left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set clearance [expr {round(6.0 * $dbu)}]

# Add a diode on a net near a point
proc add_diode {block master net x y} {
    set name "partition_antenna_[incr ::partition_antenna_count]"
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}

set ::partition_antenna_count 0
set inputs 0
set loads 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "agc_chain"} {
        continue
    }
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box yMin] <= [$outline yMin]} {
                set y [expr {[$outline yMin] - 2 * $clearance}]
            } elseif {[$box yMax] >= [$outline yMax]} {
                set y [expr {[$outline yMax] + $clearance}]
            } elseif {[$box xMin] <= [$outline xMin]} {
                set x [expr {[$outline xMin] - 2 * $clearance}]
            } else {
                set x [expr {[$outline xMax] + $clearance}]
            }
            add_diode $block $diode_master $net $x $y
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set gate [$load getInst]
                if {[$load isInputSignal] && [[$gate getMaster] getName] ne "agc_chain"} {
                    lassign [$gate getLocation] x y
                    add_diode $block $diode_master $net $x $y
                    incr loads
                }
            }
        }
    }
}
puts "antennas.tcl: $inputs diodes at partition inputs, $loads at gates that the partitions drive"

# Connect and legalize the diodes
global_connect
detailed_placement
check_placement -verbose
