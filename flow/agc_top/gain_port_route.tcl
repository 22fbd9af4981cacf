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
# The wire of a net that is to be routed still (a branch, below) goes to a
# special net of its own, since the global router skips a net with special
# wires.
proc hold_net {net {special 1}} {
    set wire [$net getWire]
    set holder $net
    if {!$special} {
        set holder [odb::dbNet_create $::block "eco1_hold_[$net getName]"]
        $holder setSpecial
    }
    set swire [odb::dbSWire_create $holder ROUTED]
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
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
    }
    odb::dbWire_destroy $wire
    if {$special} {
        $net setSpecial
    }
}

# Route only the new branches of the nets that gain a load, when asked
# With ECO_BRANCHES set, a touched net that kept its wire (it only gains
# loads) keeps that wire as fixed shapes, and only its new pins and
# the old pin nearest to them stay on it in this session, so that the router
# adds a branch from that pin and leaves the old wire as it is. The splice
# appends the branch to the old wire.
set branches [dict create]
if {[info exists ::env(ECO_BRANCHES)]} {
    dict for {name net} $touched {
        if {[$net getWire] eq "NULL"} {
            continue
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
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set cx [expr {$sum_x / [llength $new_pins]}]
        set cy [expr {$sum_y / [llength $new_pins]}]
        set best {}
        foreach iterm $old_pins {
            lassign [[$iterm getInst] getLocation] x y
            set cost [expr {abs($x - $cx) + abs($y - $cy)}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $iterm]
            }
        }
        if {![llength $best]} {
            error "gain_port_route.tcl: $name has no old pin to branch from"
        }
        set anchor [lindex $best 1]
        hold_net $net 0
        foreach iterm $old_pins {
            if {$iterm ne $anchor} {
                $iterm disconnect
            }
        }
        dict set branches $name [list [[$anchor getInst] getName] [[$anchor getMTerm] getName]]
    }
    puts "gain_port_route.tcl: [dict size $branches] nets get a branch from an old pin: $branches"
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
