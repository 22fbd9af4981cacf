# Join the gain-port ECO's new wires to the placed database

# gain_port_route.tcl routed the touched nets with every other net held and
# wrote their wires opcode by opcode. This session encodes them again in the
# placed database, where no other net's wire has changed, checks each copy
# shape by shape, checks antennas, and writes the flow variant's database.
set eco_results $::env(ECO_RESULTS)
read_db $eco_results/eco1_placed.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set nets {}
set new_vias [dict create]
proc eco_net {name ops shapes {branch 0}} {
    lappend ::nets [list $name $ops $shapes $branch]
}
proc eco_via {name boxes} {
    dict set ::new_vias $name $boxes
}
source $eco_results/eco1_wires.tcl

# Make the block vias that the placed database lacks
set made 0
dict for {name boxes} $new_vias {
    if {[$block findVia $name] ne "NULL"} {
        continue
    }
    set via [odb::dbVia_create $block $name]
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        odb::dbBox_create $via [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
    incr made
}
puts "gain_port_splice.tcl: [dict size $new_vias] block vias used, $made of them made here"

proc find_layer {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        error "gain_port_splice.tcl: no layer $name"
    }
    return $layer
}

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

# Encode each net's wire and compare its shapes with the route's
set encoder [odb::dbWireEncoder]
foreach entry $nets {
    lassign $entry name ops shapes branch
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "gain_port_splice.tcl: no net $name in the placed database"
    }
    # A branch is encoded on a scratch net and appended to the old wire.
    set old_shapes {}
    if {$branch} {
        if {[$net getWire] eq "NULL"} {
            error "gain_port_splice.tcl: $name has no old wire for its branch"
        }
        set old_shapes [shapes_of [$net getWire]]
        set target $net
        set net [odb::dbNet_create $block eco1_branch_scratch]
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    set ids [dict create]
    foreach op $ops {
        set args [lassign $op kind]
        switch -- $kind {
            path {
                lassign $args layer type
                $encoder newPath [find_layer $layer] $type
            }
            junction {
                lassign $args source type
                $encoder newPath [dict get $ids $source] $type
            }
            short {
                lassign $args source layer type
                $encoder newPathShort [dict get $ids $source] [find_layer $layer] $type
            }
            vwire {
                lassign $args source layer type
                $encoder newPathVirtualWire [dict get $ids $source] [find_layer $layer] $type
            }
            point {
                lassign $args x y source
                dict set ids $source [$encoder addPoint $x $y]
            }
            point_ext {
                lassign $args x y ext source
                dict set ids $source [$encoder addPoint $x $y $ext]
            }
            via {
                lassign $args via_name source
                dict set ids $source [$encoder addVia [$block findVia $via_name]]
            }
            tech_via {
                lassign $args via_name source
                set via [$tech findVia $via_name]
                if {$via eq "NULL"} {
                    error "gain_port_splice.tcl: no technology via $via_name"
                }
                dict set ids $source [$encoder addTechVia $via]
            }
            rect {
                $encoder addRect {*}$args
            }
            iterm {
                lassign $args inst_name pin
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL"} {
                    error "gain_port_splice.tcl: no instance $inst_name"
                }
                $encoder addITerm [$inst findITerm $pin]
            }
            bterm {
                # A branch's anchor pin stood on the old wire only in the
                # route session: the branch joins that wire there.
                if {[string match "eco1_anchor_*" [lindex $args 0]]} {
                    continue
                }
                $encoder addBTerm [$block findBTerm [lindex $args 0]]
            }
            default {
                error "gain_port_splice.tcl: unknown wire step $kind in $name"
            }
        }
    }
    $encoder end
    if {[shapes_of $wire] ne $shapes} {
        error "gain_port_splice.tcl: the copy of $name differs from the route's wire"
    }
    if {$branch} {
        [$target getWire] append $wire
        odb::dbWire_destroy $wire
        odb::dbNet_destroy $net
        if {[shapes_of [$target getWire]] ne [lsort [concat $old_shapes $shapes]]} {
            error "gain_port_splice.tcl: the old wire of $name with its branch differs from the two"
        }
    }
}
puts "gain_port_splice.tcl: [llength $nets] wires joined, each equal in shapes to the route's"

# Check the joined wires with the detailed router's checker
# The route session's markers cover only what that session sees. Here the
# checker reads the joined database over the box of every touched net, with
# 20 um around it, and any marker stops the stage. On run eco-3's first
# database, whose route had not seen the old wires of the nets that gain a
# load, it found 51 markers in the ECO's region.
set box {}
foreach entry $nets {
    set net [$block findNet [lindex $entry 0]]
    foreach shape [shapes_of [$net getWire]] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind name x0 y0
            set x1 $x0
            set y1 $y0
        } else {
            lassign $shape layer x0 y0 x1 y1
        }
        if {![llength $box]} {
            set box [list $x0 $y0 $x1 $y1]
        } else {
            lassign $box bx0 by0 bx1 by1
            set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
        }
    }
}
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
lassign $box bx0 by0 bx1 by1
set box [list [expr {$bx0 - $margin}] [expr {$by0 - $margin}] [expr {$bx1 + $margin}] [expr {$by1 + $margin}]]
set check_report $eco_results/eco1_splice_drc.rpt
drt::check_drc -box $box -output_file $check_report
if {![file exists $check_report]} {
    error "gain_port_splice.tcl: the checker wrote no report"
}
set markers 0
set channel [open $check_report]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $channel
set dbu [$block getDbUnitsPerMicron]
puts [format "gain_port_splice.tcl: %d markers from the router's checker in %.1f %.1f %.1f %.1f um" $markers \
    {*}[lmap value $box {expr {$value / double($dbu)}}]]
if {$markers} {
    error "gain_port_splice.tcl: $markers markers on the joined wires ($check_report)"
}

# Check antennas and write the variant
set antennas [check_antennas]
puts "gain_port_splice.tcl: $antennas antenna violations"
if {$antennas} {
    error "gain_port_splice.tcl: antenna violations on the new wires"
}
global_connect
write_db $eco_results/6_1_fill.odb
puts "gain_port_splice.tcl: wrote $eco_results/6_1_fill.odb"
