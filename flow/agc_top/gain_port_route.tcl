# Route of the gain-port ECO's touched nets, with every other net held

# The detailed router starts again from the guides of every net it routes, so
# in the ECO's own session it re-emits neighbours and clock trunks that the
# change does not touch. This session reads the placed ECO database as DEF,
# turns every other routed net into special wires, which the router keeps as
# they are, and routes only the touched nets. Read from the database instead
# of DEF, the held design stopped OpenROAD (malloc_consolidate). The touched
# nets' wires and the vias they use go to a file that gain_port_splice.tcl
# reads into the placed database.
set eco_results $::env(ECO_RESULTS)
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $eco_results/eco1_placed.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set channel [open $eco_results/eco1_touched.txt]
set touched [dict create]
foreach name [read $channel] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "gain_port_route.tcl: no touched net $name in the placed DEF"
    }
    dict set touched $name $net
}
close $channel

# Hold a net: its wire becomes special wires of the same shapes
# The min-area patches of a wire (RECT steps), which the path iterator leaves
# out: each is a box on the path's layer, relative to the last point.
proc wire_patches {wire} {
    set patches {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set x 0
    set y 0
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
                  || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set layer [$decoder getLayer]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            if {$op == $odb::dbWireDecoder_VIA} {
                set via [$decoder getVia]
            } else {
                set via [$decoder getTechVia]
            }
            if {[[$via getBottomLayer] getName] eq [$layer getName]} {
                set layer [$via getTopLayer]
            } else {
                set layer [$via getBottomLayer]
            }
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            # The binding can't return the deltas, so they come from the
            # wire's own data: the rect step and its three operands.
            set index [$decoder getJunctionId]
            lassign [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}] dx0 dy0 dx1 dy1
            lappend patches [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
        }
    }
    return $patches
}

proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list via $via {*}[$shape getViaXY]]
            } else {
                lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach patch [wire_patches $wire] {
        lappend shapes [list rect {*}$patch]
    }
    return $shapes
}

proc make_swire {net shapes} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            lassign $shape kind layer x0 y0 x1 y1
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
        }
    }
}

proc hold_net {net} {
    set wire [$net getWire]
    make_swire $net [wire_shapes $wire]
    odb::dbWire_destroy $wire
    $net setSpecial
}

# Route only the new branches of the nets that gain a load, when asked
# With ECO_BRANCHES set, a touched net that kept its wire (it only gains
# loads) gets a pin of its own, eco1_anchor_NAME, on a window of its old wire
# near its new pins (below). The rest of the old wire goes, with the old pins,
# to a special net of its own, eco1_hold_NAME, which every net sees. The router
# then routes only the branch from the new pins to the window, and the splice
# appends the branch to the old wire, which the window is part of. Kept as
# special wires of the net itself, the old wire was not seen by the router at
# all, and a window that abuts the holder's shapes is a short to the router
# (run eco-3).
set branches [dict create]
set dbu [$block getDbUnitsPerMicron]
set anchor_reach [expr {2 * $dbu}]
set anchor_end [expr {int(0.3 * $dbu)}]
set anchor_setback [expr {int(0.8 * $dbu)}]
set anchor_gap [expr {int(0.4 * $dbu)}]
set anchor_min [expr {int(0.2 * $dbu)}]
# Whether a box of the list meets the span a0..a1 along a segment and b0..b1
# across it
proc hits_along {boxes horizontal a0 a1 b0 b1} {
    if {$horizontal} {
        lassign [list $a0 $b0 $a1 $b1] x0 y0 x1 y1
    } else {
        lassign [list $b0 $a0 $b1 $a1] x0 y0 x1 y1
    }
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $x1 && $x0 <= $bx1 && $by0 <= $y1 && $y0 <= $by1} {
            return 1
        }
    }
    return 0
}
proc distance_to_box {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    return [expr {$dx + $dy}]
}
if {[info exists ::env(ECO_BRANCHES)]} {
    dict for {name net} $touched {
        if {[$net getWire] eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            error "gain_port_route.tcl: $name kept its wire and has a port, which the branch form does not handle"
        }
        set new_pins {}
        set old_pins {}
        foreach iterm [$net getITerms] {
            if {[string match "eco1_*" [[$iterm getInst] getName]]} {
                lappend new_pins $iterm
            } else {
                lappend old_pins $iterm
            }
        }
        if {![llength $new_pins]} {
            error "gain_port_route.tcl: $name kept its wire but has no new pin"
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $new_pins {
            set box [[$iterm getInst] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set cx [expr {$sum_x / [llength $new_pins]}]
        set cy [expr {$sum_y / [llength $new_pins]}]
        # The window: a piece of a straight segment of the old wire on Metal2
        # to Metal5, within 2 um of the point nearest to the new pins, at
        # least 0.8 um from an end where other shapes of the wire join, and
        # 0.4 um clear of every other shape of the wire on its layer. The
        # holder keeps the segment's parts beyond those 0.4 um: a gap that
        # passes the layer's spacing but is too narrow for any wire or via of
        # another net to cross.
        set shapes [wire_shapes [$net getWire]]
        set layer_boxes {}
        set index 0
        foreach shape $shapes {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind via vx vy
                foreach via_box [$via getBoxes] {
                    lappend layer_boxes [list $index [[$via_box getTechLayer] getName] \
                        [expr {$vx + [$via_box xMin]}] [expr {$vy + [$via_box yMin]}] \
                        [expr {$vx + [$via_box xMax]}] [expr {$vy + [$via_box yMax]}]]
                }
            } else {
                lassign $shape kind layer x0 y0 x1 y1
                lappend layer_boxes [list $index [$layer getName] $x0 $y0 $x1 $y1]
            }
            incr index
        }
        set best {}
        set index 0
        foreach shape $shapes {
            set this $index
            incr index
            if {[lindex $shape 0] ne "rect"} {
                continue
            }
            lassign $shape kind layer x0 y0 x1 y1
            set layer_name [$layer getName]
            if {[lsearch {Metal2 Metal3 Metal4 Metal5} $layer_name] < 0} {
                continue
            }
            set others {}
            foreach entry $layer_boxes {
                if {[lindex $entry 0] != $this && [lindex $entry 1] eq $layer_name} {
                    lappend others [lrange $entry 2 5]
                }
            }
            set horizontal [expr {$x1 - $x0 > $y1 - $y0}]
            # Along the segment: a0 to a1; across it: b0 to b1
            if {$horizontal} {
                lassign [list $x0 $x1 $y0 $y1 $cx] a0 a1 b0 b1 c
            } else {
                lassign [list $y0 $y1 $x0 $x1 $cy] a0 a1 b0 b1 c
            }
            set lo $a0
            set hi $a1
            if {[hits_along $others $horizontal $a0 [expr {$a0 + $anchor_end}] $b0 $b1]} {
                set lo [expr {$a0 + $anchor_setback}]
            }
            if {[hits_along $others $horizontal [expr {$a1 - $anchor_end}] $a1 $b0 $b1]} {
                set hi [expr {$a1 - $anchor_setback}]
            }
            if {$hi - $lo < $anchor_min} {
                continue
            }
            set p [expr {min(max($c, $lo), $hi)}]
            set w0 [expr {max($lo, $p - $anchor_reach)}]
            set w1 [expr {min($hi, $p + $anchor_reach)}]
            if {$w1 - $w0 < $anchor_min} {
                continue
            }
            if {[hits_along $others $horizontal [expr {$w0 - $anchor_gap}] [expr {$w1 + $anchor_gap}] \
                    [expr {$b0 - $anchor_gap}] [expr {$b1 + $anchor_gap}]]} {
                continue
            }
            set gaps {}
            if {$horizontal} {
                set window [list $w0 $y0 $w1 $y1]
                set pieces {}
                if {$w0 > $x0} { lappend gaps [list [expr {max($x0, $w0 - $anchor_gap)}] $y0 $w0 $y1] }
                if {$w1 < $x1} { lappend gaps [list $w1 $y0 [expr {min($x1, $w1 + $anchor_gap)}] $y1] }
                if {$w0 - $anchor_gap > $x0} { lappend pieces [list $x0 $y0 [expr {$w0 - $anchor_gap}] $y1] }
                if {$w1 + $anchor_gap < $x1} { lappend pieces [list [expr {$w1 + $anchor_gap}] $y0 $x1 $y1] }
            } else {
                set window [list $x0 $w0 $x1 $w1]
                set pieces {}
                if {$w0 > $y0} { lappend gaps [list $x0 [expr {max($y0, $w0 - $anchor_gap)}] $x1 $w0] }
                if {$w1 < $y1} { lappend gaps [list $x0 $w1 $x1 [expr {min($y1, $w1 + $anchor_gap)}]] }
                if {$w0 - $anchor_gap > $y0} { lappend pieces [list $x0 $y0 $x1 [expr {$w0 - $anchor_gap}]] }
                if {$w1 + $anchor_gap < $y1} { lappend pieces [list $x0 [expr {$w1 + $anchor_gap}] $x1 $y1] }
            }
            set cost [distance_to_box $cx $cy $window]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $this $layer $window $pieces $gaps]
            }
        }
        if {![llength $best]} {
            error "gain_port_route.tcl: $name has no segment on Metal2 to Metal5 with room for an anchor"
        }
        lassign $best cost chosen layer window pieces gaps
        foreach gap $gaps {
            odb::dbObstruction_create $block $layer {*}$gap
        }
        set held_shapes {}
        set index 0
        foreach shape $shapes {
            if {$index == $chosen} {
                foreach piece $pieces {
                    lappend held_shapes [list rect $layer {*}$piece]
                }
            } else {
                lappend held_shapes $shape
            }
            incr index
        }
        odb::dbWire_destroy [$net getWire]
        set holder [odb::dbNet_create $block "eco1_hold_$name"]
        $holder setSpecial
        make_swire $holder $held_shapes
        foreach iterm $old_pins {
            $iterm disconnect
            $iterm connect $holder
        }
        set bterm [odb::dbBTerm_create $net "eco1_anchor_$name"]
        $bterm setIoType INPUT
        $bterm setSigType SIGNAL
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$window
        $bpin setPlacementStatus FIRM
        dict set branches $name [list [$layer getName] {*}$window]
    }
    puts "gain_port_route.tcl: [dict size $branches] nets get a branch to an anchor on their old wire: $branches"
}

set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    hold_net $net
    incr held
}
puts "gain_port_route.tcl: $held nets held as special wires, [dict size $touched] to route"

# Route with the flow's global-route settings
source $::env(FASTROUTE_TCL)
global_route -verbose
set drc_report $eco_results/eco1_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Count the router's markers
# This session holds the other nets as special wires, which the router's
# rules read otherwise than regular wires: at the rf_atten[15] register's D
# pin it marked a spacing that the same shapes of release 1.1 pass as regular
# wires (run eco-3). So markers here don't stop the stage; the splice checks
# the joined database, where every wire is regular again, and stops on any
# marker there.
set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $channel
}
puts "gain_port_route.tcl: $markers markers after the route"

# Write the touched nets' wires
# Each net's wire goes out opcode by opcode, with the source junction ids, so
# that the splice can encode it again, and with its shapes, so that the splice
# can check the copy.
proc shapes_of {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                lappend shapes [list via [$via getName] $x $y]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach patch [wire_patches $wire] {
        lassign $patch layer x0 y0 x1 y1
        lappend shapes [list [$layer getName] $x0 $y0 $x1 $y1]
    }
    return [lsort $shapes]
}

set decoder [odb::dbWireDecoder]
set out [open $eco_results/eco1_wires.tcl w]
puts $out "# Generated by flow/agc_top/gain_port_route.tcl: the touched nets' wires of the gain-port ECO"
set vias [dict create]
set unrouted {}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        continue
    }
    set ops {}
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$op == $odb::dbWireDecoder_PATH} {
            lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
        } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
            lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]]
        } elseif {$op == $odb::dbWireDecoder_SHORT} {
            lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
        } elseif {$op == $odb::dbWireDecoder_VWIRE} {
            lappend ops [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lappend ops [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lappend ops [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set via [$decoder getVia]
            dict set vias [$via getName] $via
            lappend ops [list via [$via getName] [$decoder getJunctionId]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lappend ops [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            # The binding can't return the deltas, so they come from the
            # wire's own data: the rect step and its three operands.
            set index [$decoder getJunctionId]
            set deltas {}
            for {set step 0} {$step < 4} {incr step} {
                lappend deltas [$wire getData [expr {$index + $step}]]
            }
            lappend ops [list rect {*}$deltas]
        } elseif {$op == $odb::dbWireDecoder_ITERM} {
            set iterm [$decoder getITerm]
            lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        } elseif {$op == $odb::dbWireDecoder_BTERM} {
            lappend ops [list bterm [[$decoder getBTerm] getName]]
        } else {
            error "gain_port_route.tcl: opcode $op in the wire of $name is not copied"
        }
    }
    puts $out [list eco_net $name $ops [shapes_of $wire] [dict exists $branches $name]]
}
dict for {name via} $vias {
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts $out [list eco_via $name $boxes]
}
close $out
if {[llength $unrouted]} {
    error "gain_port_route.tcl: [llength $unrouted] touched nets have no wire: $unrouted"
}
puts "gain_port_route.tcl: wrote [dict size $touched] wires and [dict size $vias] block vias to $eco_results/eco1_wires.tcl"
if {$markers} {
    puts "gain_port_route.tcl: the splice judges the $markers markers on the joined database"
}
