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

# Check antennas and write the variant
set antennas [check_antennas]
puts "gain_port_splice.tcl: $antennas antenna violations"
if {$antennas} {
    error "gain_port_splice.tcl: antenna violations on the new wires"
}
global_connect
write_db $eco_results/6_1_fill.odb
puts "gain_port_splice.tcl: wrote $eco_results/6_1_fill.odb"
