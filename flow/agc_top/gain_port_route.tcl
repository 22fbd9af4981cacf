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
# loads) keeps that wire in this session as fixed special wires of the net
# itself, its old pins leave it, and it gets a pin of its own, eco1_anchor_NAME,
# on the old wire segment nearest to its new pins. The router then routes
# only the branch from the new pins to that pin, and the splice appends the
# branch to the old wire, which the anchor lies on. The global router skips a
# net with a wire or special wires, so the old wire is taken up before it runs
# and comes back as special wires of the net before the detailed route.
set branches [dict create]
set branch_shapes [dict create]
set anchor_reach [expr {10 * [$block getDbUnitsPerMicron]}]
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
        # The nearest straight segment of the old wire on Metal2 to Metal5
        set best {}
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    continue
                }
                set layer [$shape getTechLayer]
                if {[lsearch {Metal2 Metal3 Metal4 Metal5} [$layer getName]] < 0} {
                    continue
                }
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                set cost [distance_to_box $cx $cy $box]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $layer $box]
                }
            }
        }
        if {![llength $best]} {
            error "gain_port_route.tcl: $name has no wire segment on Metal2 to Metal5 for an anchor"
        }
        lassign $best cost layer box
        lassign $box x0 y0 x1 y1
        # The anchor is the part of the segment within 10 um of its point
        # nearest to the new pins.
        set px [expr {min(max($cx, $x0), $x1)}]
        set py [expr {min(max($cy, $y0), $y1)}]
        if {$x1 - $x0 > $y1 - $y0} {
            set x0 [expr {max($x0, $px - $anchor_reach)}]
            set x1 [expr {min($x1, $px + $anchor_reach)}]
        } else {
            set y0 [expr {max($y0, $py - $anchor_reach)}]
            set y1 [expr {min($y1, $py + $anchor_reach)}]
        }
        dict set branch_shapes $name [wire_shapes [$net getWire]]
        odb::dbWire_destroy [$net getWire]
        foreach iterm $old_pins {
            $iterm disconnect
        }
        set bterm [odb::dbBTerm_create $net "eco1_anchor_$name"]
        $bterm setIoType INPUT
        $bterm setSigType SIGNAL
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        $bpin setPlacementStatus FIRM
        dict set branches $name [list [$layer getName] $x0 $y0 $x1 $y1]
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
dict for {name shapes} $branch_shapes {
    make_swire [dict get $touched $name] $shapes
}
set drc_report $eco_results/eco1_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Count the router's markers
# A marker left means the touched nets found no clean route between the held
# wires, and the splice refuses to run.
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
    error "gain_port_route.tcl: $markers markers left"
}
