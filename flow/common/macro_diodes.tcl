# Antenna diodes at the SRAM macros
#
# An SRAM's own wire from a pin to its gates takes up to 41% of the kit's
# antenna limit (ANTENNAMAXAREACAR 82.4 against 200 on A_ADDR of the 512x16),
# and a driver outside the macro protects those gates only from the metal on
# which the router joins it. The router's check does not count the SRAM's
# own wire, so it leaves such gates over the limit in the GDS when the kit's
# deck counts a driver only from the metal that joins it. Every input of an
# SRAM that logic drives therefore gets an sg13g2_antennanp in the first free
# row beside its pin. Inputs tied by a tie cell are left out: the tie cell's
# diffusion joins them on Metal1.
#
# place_macro_diodes runs in the floorplan, before any cell is placed, and
# fixes the diodes (FIRM) so that the placer and the legalizer build round
# them. Each diode keeps the name of its pin in the property macro_pin.
# Buffers that later steps put at an SRAM input (hold delay cells, repair)
# leave the diode on the driver's side, and a clock pin's diode stays
# unjoined until the tree is built, so reconnect_macro_diodes joins each diode
# to the net of its pin before routing.

proc macro_diode_is_tie {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc macro_diode_driven {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}

# Place a diode beside every driven input of the macros whose master matches
# PATTERN, in the rows nearest the macro edge that holds the pin
proc place_macro_diodes {pattern} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set width [$master getWidth]
    set height [$master getHeight]
    set macros 0
    set count 0
    set tied 0
    set farthest 0
    set clocks 0
    # Occupied spans of each row, as lists of {x0 x1}
    set used [dict create]
    foreach inst [$block getInsts] {
        set macro [$inst getMaster]
        if {![$macro isBlock] || ![string match $pattern [$macro getName]]} {
            continue
        }
        incr macros
        set outline [$inst getBBox]
        # Pins in order along the edge, so that neighbours take neighbouring slots
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
                continue
            }
            if {[macro_diode_is_tie $net]} {
                incr tied
                continue
            }
            if {![macro_diode_driven $net]} {
                continue
            }
            set box [$iterm getBBox]
            lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
        }
        foreach pin [lsort -integer -index 0 $pins] {
            lassign $pin px py iterm
            set box [$iterm getBBox]
            if {[$box yMax] >= [$outline yMax]} {
                set side north
            } elseif {[$box yMin] <= [$outline yMin]} {
                set side south
            } else {
                error "macro_diodes.tcl: [$inst getName]/[[$iterm getMTerm] getName] is not on a north or south edge"
            }
            # The three nearest row heights on the pin's side whose rows run
            # under the pin (rows cut at the halo end short of it)
            set levels {}
            foreach row [$block getRows] {
                set rbox [$row getBBox]
                if {[$rbox xMin] > $px - $width || [$rbox xMax] < $px + $width} {
                    continue
                }
                if {$side eq "north" && [$rbox yMin] >= [$outline yMax]} {
                    lappend levels [list [expr {[$rbox yMin] - [$outline yMax]}] $row]
                } elseif {$side eq "south" && [$rbox yMax] <= [$outline yMin]} {
                    lappend levels [list [expr {[$outline yMin] - [$rbox yMax]}] $row]
                }
            }
            set levels [lsort -integer -index 0 $levels]
            set heights [lsort -integer -unique [lmap level $levels {lindex $level 0}]]
            set heights [lrange $heights 0 2]
            # The free slot nearest the pin
            set best {}
            foreach level $levels {
                lassign $level distance row
                if {[lsearch -exact $heights $distance] < 0} {
                    continue
                }
                set rbox [$row getBBox]
                set site [[$row getSite] getWidth]
                set key [$row getName]
                set spans [expr {[dict exists $used $key] ? [dict get $used $key] : {}}]
                set start [expr {[$rbox xMin] + round(double($px - $width / 2 - [$rbox xMin]) / $site) * $site}]
                for {set step 0} {$step < 400} {incr step} {
                    set found ""
                    foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                        if {$x < [$rbox xMin] || $x + $width > [$rbox xMax]} {
                            continue
                        }
                        set free 1
                        foreach span $spans {
                            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                                set free 0
                                break
                            }
                        }
                        if {$free} {
                            set found $x
                            break
                        }
                    }
                    if {$found ne ""} {
                        break
                    }
                }
                if {$found eq ""} {
                    continue
                }
                set cost [expr {abs($found + $width / 2 - $px) + $distance}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $row $found]
                }
            }
            if {![llength $best]} {
                error "macro_diodes.tcl: no free slot beside [$inst getName]/[[$iterm getMTerm] getName]"
            }
            lassign $best cost row x
            dict lappend used [$row getName] [list $x [expr {$x + $width}]]
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            set diode [odb::dbInst_create $block $master macro_diode_$count]
            if {$diode eq "NULL"} {
                error "macro_diodes.tcl: could not create macro_diode_$count"
            }
            $diode setOrient [$row getOrient]
            $diode setLocation $x [[$row getBBox] yMin]
            $diode setPlacementStatus FIRM
            # A clock pin's diode joins its net only once the tree is built:
            # the tree builder's latency balancer stops (signal 11) on a load
            # of a macro's clock net that is not a clock pin.
            if {![string match *_CLK [[$iterm getMTerm] getName]]} {
                [$diode findITerm A] connect [$iterm getNet]
            } else {
                incr clocks
            }
            odb::dbStringProperty_create $diode macro_pin $pin_name
            set farthest [expr {max($farthest, $cost)}]
            incr count
        }
    }
    if {$macros == 0} {
        error "macro_diodes.tcl: no macro matches $pattern"
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "macro_diodes.tcl: %d diodes beside the driven inputs of %d macros matching %s,\
        at most %.2f um from their pins' edge points, %d of them at clock pins and not yet joined;\
        %d tied inputs left out" $count $macros $pattern [expr {$farthest / double($dbu)}] $clocks $tied]
    return $count
}

# Join each diode to the net of its pin again
# Returns the nets that gained or lost a diode.
proc reconnect_macro_diodes {} {
    set block [ord::get_db_block]
    set diodes 0
    set moved 0
    set nets {}
    foreach inst [$block getInsts] {
        set property [odb::dbStringProperty_find $inst macro_pin]
        if {$property eq "NULL"} {
            continue
        }
        incr diodes
        set pin_name [$property getValue]
        set slash [string last "/" $pin_name]
        set macro [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$macro eq "NULL"} {
            error "macro_diodes.tcl: [$inst getName] names $pin_name, whose macro is gone"
        }
        set iterm [$macro findITerm [string range $pin_name [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "macro_diodes.tcl: $pin_name of [$inst getName] has no net"
        }
        set diode_pin [$inst findITerm A]
        set old [$diode_pin getNet]
        if {$old ne "NULL" && [$old getId] == [$net getId]} {
            continue
        }
        if {$old ne "NULL"} {
            $diode_pin disconnect
            lappend nets $old
        }
        $diode_pin connect $net
        lappend nets $net
        incr moved
    }
    puts "macro_diodes.tcl: $moved of $diodes SRAM diodes joined to their pins' nets again"
    return $nets
}
