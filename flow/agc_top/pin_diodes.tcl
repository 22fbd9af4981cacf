# Antenna diodes on the Metal2 tracks of marked partition input pins
#
# openroad -exit flow/agc_top/pin_diodes.tcl, with PIN_DIODE_DB naming the
# top's routed ECO database, which the step writes back.
#
# The top's database carries the partition's router view, whose gate area is
# scaled by what the partition's own wire leaves of the antenna limit. Where
# that wire takes most of the limit (197.44 of 200 at dec_i[11] in run
# antenna-2), a short piece of top metal at the pin is over the limit unless
# a diode joins the pin on the pin's own layer. A diode placed just outside
# the partition edge and left to the legalizer is moved off the pin's track
# and joined on Metal3, which leaves the pin's Metal2 unprotected.
#
# This step runs OpenROAD's antenna checker on the routed database. For each
# marked input pin of a partition on its north or south edge, it places an
# sg13g2_antennanp in the nearest free row outside the partition's halo with
# the diode's pin under the partition pin's Metal2 track, locks it there, and
# routes the net again, so that the router joins the two with a straight
# Metal2 drop. Cells in the diode's way move; every other cell is held. Other
# nets whose Metal2 or vias lie on the track between the two pins are routed
# again with it. A pin on an east or west edge, a row slot that a fixed cell
# blocks in all of the three nearest rows, or a pin still marked after the
# route stops the step with an error, and the database is then left as it
# was. Each diode keeps its pin's name in the property partition_pin.

set root [file normalize [file join [file dirname [info script]] ../..]]
source [file join $root flow/agc_top/eco_design.tcl]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set database $::env(PIN_DIODE_DB)
set out_dir [file dirname $database]

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Marked pins from the checker's report
# The report gives each net, then each gate pin under it with its layers; a
# pin counts as marked when one of its layers reads VIOLATED.
proc marked_pins {report} {
    check_antennas -report_file $report
    if {![file exists $report]} {
        error "pin_diodes.tcl: check_antennas wrote no report $report"
    }
    set channel [open $report]
    set pins {}
    set pin ""
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*Net:} $line]} {
            set pin ""
        } elseif {[string match *VIOLATED* $line]} {
            if {$pin eq ""} {
                error "pin_diodes.tcl: a violation in $report has no pin: $line"
            }
            lappend pins $pin
        }
    }
    close $channel
    return [lsort -unique $pins]
}

# Instances whose boxes overlap the box x0 y0 x1 y1
proc overlapping {x0 y0 x1 y1} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend found $inst
        }
    }
    return $found
}

# Nets other than NET_ID with Metal2, Via1 or Via2 in the box x0 y0 x1 y1
# Their wire would keep the router off the straight Metal2 drop from the
# partition pin to its diode: in run antenna-3 a horizontal Metal2 jog of
# another net across the track sent the drop round on Metal3, which left the
# pin marked.
proc column_blockers {net_id x0 y0 x1 y1} {
    set found {}
    foreach net [$::block getNets] {
        if {[$net getId] == $net_id || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set layer ""
        set point {}
        set hit 0
        # Opcodes of dbWireDecoder: 0 to 3 start a path, 4 and 5 are points,
        # 6 and 7 vias, 8 a patch, 12 the end
        while {!$hit} {
            set op [$decoder next]
            if {$op == 12} {
                break
            }
            if {$op <= 3} {
                set layer [[$decoder getLayer] getName]
                set point {}
            } elseif {$op == 4 || $op == 5} {
                set next [lrange [expr {$op == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                if {$layer eq "Metal2" && [llength $point]} {
                    lassign $point ax ay
                    lassign $next bx by
                    if {min($ax, $bx) - 100 < $x1 && max($ax, $bx) + 100 > $x0 \
                            && min($ay, $by) - 100 < $y1 && max($ay, $by) + 100 > $y0} {
                        set hit 1
                    }
                }
                set point $next
            } elseif {$op == 6 || $op == 7} {
                set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
                set bottom [[$via getBottomLayer] getName]
                set top [[$via getTopLayer] getName]
                lassign $point px py
                if {($bottom eq "Metal2" || $top eq "Metal2") && $px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
                    set hit 1
                }
                set layer [expr {$layer eq $bottom ? $top : $bottom}]
            } elseif {$op == 8 && $layer eq "Metal2"} {
                lassign $point px py
                if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
                    set hit 1
                }
            }
        }
        if {$hit} {
            lappend found $net
        }
    }
    return $found
}

# Place one diode under the Metal2 track of a partition pin
# Returns the movable cells in its way and the nets whose wires cross the
# track between the two pins.
proc place_track_diode {pin_name name} {
    set slash [string last "/" $pin_name]
    set inst [$::block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set outline [$inst getBBox]
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] <= [$outline yMin]} {
        set side south
    } elseif {[$box yMax] >= [$outline yMax]} {
        set side north
    } else {
        error "pin_diodes.tcl: $pin_name is on an east or west edge, which this step does not serve"
    }
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set width [$master getWidth]
    set height [$master getHeight]
    # Rows on the pin's side that run under the pin, nearest first
    set levels {}
    foreach row [$::block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] > $px - $width || [$rbox xMax] < $px + $width} {
            continue
        }
        if {$side eq "south" && [$rbox yMax] <= [$outline yMin]} {
            lappend levels [list [expr {[$outline yMin] - [$rbox yMax]}] $row]
        } elseif {$side eq "north" && [$rbox yMin] >= [$outline yMax]} {
            lappend levels [list [expr {[$rbox yMin] - [$outline yMax]}] $row]
        }
    }
    foreach level [lrange [lsort -integer -index 0 $levels] 0 2] {
        set row [lindex $level 1]
        set rbox [$row getBBox]
        set site [[$row getSite] getWidth]
        # The diode's pin spans 0.38 to 0.98 um of its width at the top of
        # the cell and 0.405 to 1.05 um at the bottom: put the track between
        # 0.5 and 0.98 um from the diode's origin, on the site grid.
        set x [expr {[$rbox xMin] + (($px - round(0.5 * $::dbu) - [$rbox xMin]) / $site) * $site}]
        set y [$rbox yMin]
        set movable {}
        set blocked 0
        foreach other [overlapping $x $y [expr {$x + $width}] [expr {$y + $height}]] {
            if {[$other getPlacementStatus] ne "PLACED" || [[$other getMaster] isBlock]} {
                set blocked 1
                break
            }
            lappend movable $other
        }
        if {$blocked} {
            continue
        }
        set diode [odb::dbInst_create $::block $master $name]
        if {$diode eq "NULL"} {
            error "pin_diodes.tcl: could not create $name"
        }
        $diode setOrient [$row getOrient]
        $diode setLocation $x $y
        $diode setPlacementStatus LOCKED
        [$diode findITerm A] connect [$iterm getNet]
        odb::dbStringProperty_create $diode partition_pin $pin_name
        # The track between the two pins, a Metal2 pitch to either side
        set pitch [expr {round(0.48 * $::dbu)}]
        if {$side eq "south"} {
            set blockers [column_blockers [[$iterm getNet] getId] [expr {$px - $pitch}] $y \
                [expr {$px + $pitch}] [$box yMax]]
        } else {
            set blockers [column_blockers [[$iterm getNet] getId] [expr {$px - $pitch}] [$box yMin] \
                [expr {$px + $pitch}] [expr {$y + $height}]]
        }
        puts [format "pin_diodes.tcl: %s at (%.2f, %.2f) under %s at x %.2f, %d cells in its way, %d other nets on the track: %s" \
            $name [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $pin_name [expr {$px / double($::dbu)}] \
            [llength $movable] [llength $blockers] [join [lmap net $blockers {$net getName}] {, }]]
        return [list $movable $blockers]
    }
    error "pin_diodes.tcl: fixed cells block the three nearest rows under $pin_name"
}

set pins {}
foreach pin [marked_pins $out_dir/pin_diodes_before.rpt] {
    set slash [string last "/" $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "pin_diodes.tcl: no instance for the marked pin $pin"
    }
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
        lappend pins $pin
    } else {
        puts "pin_diodes.tcl: $pin is marked and is not a partition pin; left to the ECO's repair"
    }
}
puts "pin_diodes.tcl: [llength $pins] marked partition input pins: [join $pins {, }]"
if {![llength $pins]} {
    puts "pin_diodes.tcl: nothing to place, $database stands"
    exit 0
}

# Place the diodes and legalize the cells in their way
remove_fillers
source $platform/setRC.tcl
global_route -start_incremental
set movable {}
set blockers {}
set count 0
foreach pin $pins {
    lassign [place_track_diode $pin pin_diode_$count] cells nets
    lappend movable {*}$cells
    lappend blockers {*}$nets
    incr count
}
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movable $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Route again the diodes' nets and those of every cell that moved
set touched [dict create]
foreach inst [$block getInsts] {
    if {[odb::dbStringProperty_find $inst partition_pin] ne "NULL" || [lsearch -exact $movable $inst] >= 0} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
foreach net $blockers {
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "pin_diodes.tcl: [llength $movable] cells moved, [dict size $touched] nets to route again"
global_route -end_incremental
global_connect
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement

set left {}
foreach pin [marked_pins $out_dir/pin_diodes_after.rpt] {
    if {[lsearch -exact $pins $pin] >= 0} {
        lappend left $pin
    }
}
if {[llength $left]} {
    write_db $out_dir/pin_diodes_failed.odb
    error "pin_diodes.tcl: still marked after the route: [join $left {, }]; see $out_dir/pin_diodes_after.rpt\
        and $out_dir/pin_diodes_failed.odb"
}
write_db $database
puts "pin_diodes.tcl: wrote $database, none of the [llength $pins] pins marked after the route"
