# Gain-port ECO of release 1.2

# A cycle in which rf_strobe is high makes no update. The gates go in at the
# D pins of rf_strobe, rf_atten, the four notice code_valid registers and the
# linked-entry register, below their resets and ahead of recovery:
#   rf_strobe    D = D1 & !strobe
#   rf_atten     D = (strobe & rst_n) ? Q : D1
#   code_valid   D = D1 & !strobe
#   entry_q      D = D1 | (strobe & (entry_q | link_written))
# D1 is the release 1.1 next state. rf_atten resets synchronously, so its hold
# select also takes rst_n. No register is added and no existing cell moves.
set root [file normalize [file join [file dirname [info script]] ../..]]
source $::env(ECO_DESIGN_TCL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set start $::env(ECO_START_DB)
set eco_results $::env(ECO_RESULTS)

# Load the slow corner and the start database
define_corners slow
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_design_views slow slow_1p08V_125C
read_db $start
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find one register and the nets on its pins
proc find_register {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [$inst getName]] && [string match "sg13g2_*df*" [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "gain_port_eco.tcl: [llength $found] registers match $pattern, expected 1"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "gain_port_eco.tcl: [$inst getName]/$pin has no net"
    }
    return $net
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Find the gated registers
set strobe_reg [find_register {^u_coordinator\.rf_strobe\$}]
set entry_reg [find_register {^u_coordinator\.entry_q\$}]
set atten_regs {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend atten_regs [find_register "^u_coordinator\\.rf_atten\\\\\\\[$bit\\\\\\\]\\\$"]
}
set notice_width 17
set code_width 4
set notice_regs {}
for {set chain 0} {$chain < 4} {incr chain} {
    set bit [expr {$chain * $notice_width + $code_width}]
    lappend notice_regs [find_register "^u_coordinator\\.notice_slots\\\\\\\[$bit\\\\\\\]\\\$"]
}
set strobe_net [pin_net $strobe_reg Q]
puts "gain_port_eco.tcl: rf_strobe is [$strobe_reg getName], Q net [$strobe_net getName] with [load_count $strobe_net] loads"

# Find the complement of the linked entry
# Synthesis forms !(entry_q | link_written) in one NOR gate, and the entry gate
# takes it from there.
set entry_net [pin_net $entry_reg Q]
set written_net [$block findNet link_written]
if {$written_net eq "NULL"} {
    error "gain_port_eco.tcl: no net link_written"
}
set entry_nor {}
foreach iterm [$entry_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_nor2_1" && [$iterm isInputSignal]} {
        set inputs [list [[$inst findITerm A] getNet] [[$inst findITerm B] getNet]]
        if {[lsearch $inputs $written_net] >= 0} {
            lappend entry_nor $inst
        }
    }
}
if {[llength $entry_nor] != 1} {
    error "gain_port_eco.tcl: [llength $entry_nor] NOR gates of entry_q and link_written, expected 1"
}
set no_entry_net [pin_net [lindex $entry_nor 0] Y]
puts "gain_port_eco.tcl: linked entry complement on [$no_entry_net getName] from [[lindex $entry_nor 0] getName]"

# Take rst_n from the reset net of the first notice register
set reset_net [pin_net [lindex $notice_regs 0] RESET_B]
if {[load_count $reset_net] > 6} {
    error "gain_port_eco.tcl: reset net [$reset_net getName] has [load_count $reset_net] loads, no room for two more"
}
puts "gain_port_eco.tcl: rst_n from [$reset_net getName] with [load_count $reset_net] loads"

# Find the box of a net's pins
proc net_box {net} {
    set box {}
    foreach iterm [$net getITerms] {
        set inst_box [[$iterm getInst] getBBox]
        set x0 [$inst_box xMin]
        set y0 [$inst_box yMin]
        set x1 [$inst_box xMax]
        set y1 [$inst_box yMax]
        if {![llength $box]} {
            set box [list $x0 $y0 $x1 $y1]
        } else {
            lassign $box bx0 by0 bx1 by1
            set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach pin_box [$pin getBoxes] {
                set x0 [$pin_box xMin]
                set y0 [$pin_box yMin]
                set x1 [$pin_box xMax]
                set y1 [$pin_box yMax]
                if {![llength $box]} {
                    set box [list $x0 $y0 $x1 $y1]
                } else {
                    lassign $box bx0 by0 bx1 by1
                    set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
                }
            }
        }
    }
    return $box
}

# Make room and start the incremental route
remove_fillers
source $platform/setRC.tcl
global_route -start_incremental
set added {}
set gated {}
set touched [dict create]
set cut [dict create]

# Add a cell beside a location
proc add_cell {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "gain_port_eco.tcl: could not create $name"
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
    dict set ::touched [$net getName] $net
}

# Move a register's D pin behind a new gate output
proc gate_d {register gate gate_pin} {
    set old [pin_net $register D]
    set iterm [$register findITerm D]
    $iterm disconnect
    dict set ::touched [$old getName] $old
    dict set ::cut [$old getName] $old
    connect $gate $gate_pin $old
    set new [odb::dbNet_create $::block "[$gate getName]_d"]
    connect $gate [gate_output $gate] $new
    $iterm connect $new
    lappend ::gated [list $register $old $new]
}

proc gate_output {gate} {
    foreach mterm [[$gate getMaster] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            return [$mterm getName]
        }
    }
}

# Buffer the strobe beside its register
# The Q net, which also feeds the rf_strobe port buffer, gains one load.
lassign [$strobe_reg getLocation] x y
set strobe_buffer [add_cell sg13g2_buf_2 eco1_strobe_buffer $x $y]
set select_net [odb::dbNet_create $block eco1_strobe_net]
connect $strobe_buffer A $strobe_net
connect $strobe_buffer X $select_net

# Gate rf_strobe
set gate [add_cell sg13g2_nor2b_1 eco1_strobe_gate $x $y]
connect $gate A $select_net
gate_d $strobe_reg $gate B_N

# Gate the notice code_valid bits
set chain 0
foreach register $notice_regs {
    lassign [$register getLocation] x y
    set gate [add_cell sg13g2_nor2b_1 eco1_notice_gate_$chain $x $y]
    connect $gate A $select_net
    gate_d $register $gate B_N
    incr chain
}

# Gate the linked-entry register
lassign [$entry_reg getLocation] x y
set hold [add_cell sg13g2_nor2b_1 eco1_entry_hold $x $y]
connect $hold A $no_entry_net
connect $hold B_N $select_net
set hold_net [odb::dbNet_create $block eco1_entry_hold_net]
connect $hold Y $hold_net
set gate [add_cell sg13g2_or2_1 eco1_entry_gate $x $y]
connect $gate B $hold_net
gate_d $entry_reg $gate A

# Hold rf_atten in two groups of eight, each behind its own select gate
# Sorting by x gives each select gate a compact group.
set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $atten_regs]
foreach group {0 1} {
    set members [lrange $sorted [expr {$group * 8}] [expr {$group * 8 + 7}]]
    set sum_x 0
    set sum_y 0
    foreach register $members {
        lassign [$register getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set select [add_cell sg13g2_and2_1 eco1_hold_select_$group [expr {$sum_x / 8}] [expr {$sum_y / 8}]]
    connect $select A $select_net
    connect $select B $reset_net
    set hold_select [odb::dbNet_create $block eco1_hold_select_net_$group]
    connect $select X $hold_select
    foreach register $members {
        regexp {rf_atten\\\[([0-9]+)\\\]} [$register getName] -> bit
        lassign [$register getLocation] x y
        set gate [add_cell sg13g2_mux2_1 eco1_atten_gate_$bit $x $y]
        connect $gate S $hold_select
        set q_net [pin_net $register Q]
        if {[load_count $q_net] < 8} {
            connect $gate A1 $q_net
        } else {
            # Share a buffer with the scan data load
            # The Q net is at the fanout limit, so the next scan cell's
            # SCD pin and the hold input go behind a new buffer.
            set scan_pins {}
            foreach iterm [$q_net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend scan_pins $iterm
                }
            }
            if {[llength $scan_pins] != 1} {
                error "gain_port_eco.tcl: [$q_net getName] is at the fanout limit and has [llength $scan_pins] scan data loads"
            }
            set buffer [add_cell sg13g2_buf_1 eco1_atten_buffer_$bit $x $y]
            set buffered [odb::dbNet_create $block eco1_atten_q_net_$bit]
            connect $buffer A $q_net
            connect $buffer X $buffered
            set scan_pin [lindex $scan_pins 0]
            $scan_pin disconnect
            $scan_pin connect $buffered
            dict set cut [$q_net getName] $q_net
            connect $gate A1 $buffered
            puts "gain_port_eco.tcl: [$q_net getName] has 8 loads, its scan data load and the hold input of bit $bit take eco1_atten_buffer_$bit"
        }
        gate_d $register $gate A0
    }
}
puts "gain_port_eco.tcl: eco1_strobe_net drives [load_count $select_net] loads,\
    [$reset_net getName] [load_count $reset_net]"

# Place the new cells in free sites beside their loads
# A site is free when no cell takes it and no other net's wire runs over it
# on Metal1, Via1 or Metal2, so that the router reaches the new pins without
# moving a neighbour. The nearest such site to the target wins.
set region {}
foreach inst $added {
    lassign [$inst getLocation] x y
    if {![llength $region]} {
        set region [list $x $y $x $y]
    } else {
        lassign $region rx0 ry0 rx1 ry1
        set region [list [expr {min($rx0, $x)}] [expr {min($ry0, $y)}] [expr {max($rx1, $x)}] [expr {max($ry1, $y)}]]
    }
}
set reach [expr {80 * $dbu}]
lassign $region rx0 ry0 rx1 ry1
set region [list [expr {$rx0 - $reach}] [expr {$ry0 - $reach}] [expr {$rx1 + $reach}] [expr {$ry1 + $reach}]]
lassign $region rx0 ry0 rx1 ry1

# Collect the cells and the low wires in the search region
set taken {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $rx0 && [$box xMin] < $rx1 && [$box yMax] > $ry0 && [$box yMin] < $ry1} {
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set clearance [expr {int(0.3 * $dbu)}]
set wires {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
        continue
    }
    set box [net_box $net]
    if {![llength $box]} {
        continue
    }
    lassign $box x0 y0 x1 y1
    if {$x1 < $rx0 || $x0 > $rx1 || $y1 < $ry0 || $y0 > $ry1} {
        continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1" && [[$via getBottomLayer] getName] ne "Metal2"} {
                    continue
                }
            } elseif {[lsearch {Metal1 Metal2} [[$shape getTechLayer] getName]] < 0} {
                continue
            }
            lappend wires [list [expr {[$shape xMin] - $clearance}] [expr {[$shape yMin] - $clearance}] \
                [expr {[$shape xMax] + $clearance}] [expr {[$shape yMax] + $clearance}]]
        }
    }
}
puts "gain_port_eco.tcl: [llength $taken] cells and [llength $wires] low wire shapes in the search region"

proc overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 1
        }
    }
    return 0
}

foreach inst $added {
    lassign [$inst getLocation] tx ty
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set near_taken {}
    foreach box $taken {
        lassign $box x0 y0 x1 y1
        if {$x1 > $tx - $reach && $x0 < $tx + $reach + $width && $y1 > $ty - $reach && $y0 < $ty + $reach + $height} {
            lappend near_taken $box
        }
    }
    set near_wires {}
    foreach box $wires {
        lassign $box x0 y0 x1 y1
        if {$x1 > $tx - $reach && $x0 < $tx + $reach + $width && $y1 > $ty - $reach && $y0 < $ty + $reach + $height} {
            lappend near_wires $box
        }
    }
    set candidates {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] ox oy
        if {abs($oy - $ty) > $reach} {
            continue
        }
        set site_width [[$row getSite] getWidth]
        set first [expr {max(0, ($tx - $reach - $ox) / $site_width)}]
        set last [expr {min([$row getSiteCount] - $width / $site_width, ($tx + $reach - $ox) / $site_width)}]
        for {set site $first} {$site <= $last} {incr site} {
            set x [expr {$ox + $site * $site_width}]
            lappend candidates [list [expr {abs($x - $tx) + abs($oy - $ty)}] $x $oy [$row getOrient]]
        }
    }
    set best {}
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate cost x y orient
        set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        if {![overlaps {*}$box $near_taken] && ![overlaps {*}$box $near_wires]} {
            set best $candidate
            break
        }
    }
    if {![llength $best]} {
        error "gain_port_eco.tcl: no free site within 80 um of [$inst getName]"
    }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "gain_port_eco.tcl: added %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Keep a gated register's D pin access, when asked
# In the held route, the router's own access to the D pins of the rf_strobe
# and rf_atten[15] registers met a held neighbour: the SCD pin's wire beside
# the first, an rf_atten Q wire at the second (run eco-3). For each register
# whose name matches a pattern of ECO_KEEP_ACCESS, the new D net starts with
# the old D net's Via1 on the pin and the Metal2 segment on it, which were
# clean in release 1.1, and the route adds the branch from the gate to that
# segment.
proc keep_access {register old new} {
    set pin_box [[$register findITerm D] getBBox]
    set via_point {}
    set segment {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set shapes {}
    $paths begin [$old getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal1"} {
                    lassign [$shape getViaXY] x y
                    if {$x >= [$pin_box xMin] && $x <= [$pin_box xMax] && $y >= [$pin_box yMin] && $y <= [$pin_box yMax]} {
                        lappend via_point [list $via $x $y]
                    }
                }
            } elseif {[[$shape getTechLayer] getName] eq "Metal2"} {
                lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    if {[llength $via_point] != 1} {
        error "gain_port_eco.tcl: [llength $via_point] Via1 on the D pin of [$register getName], expected 1"
    }
    lassign [lindex $via_point 0] via x y
    foreach box $shapes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            lappend segment $box
        }
    }
    if {[llength $segment] != 1} {
        error "gain_port_eco.tcl: [llength $segment] Metal2 segments on the D pin's Via1 of [$register getName], expected 1"
    }
    lassign [lindex $segment 0] x0 y0 x1 y1
    set half [expr {min($x1 - $x0, $y1 - $y0) / 2}]
    if {$x1 - $x0 > $y1 - $y0} {
        set end_x [expr {abs($x0 + $half - $x) > abs($x1 - $half - $x) ? $x0 + $half : $x1 - $half}]
        set end_y $y
    } else {
        set end_x $x
        set end_y [expr {abs($y0 + $half - $y) > abs($y1 - $half - $y) ? $y0 + $half : $y1 - $half}]
    }
    set tech [$::db getTech]
    set wire [odb::dbWire_create $new]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer Metal1] ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia $via
    $encoder addPoint $end_x $end_y
    $encoder end
    puts [format "gain_port_eco.tcl: %s keeps the D pin access of %s: %s at %.3f %.3f, Metal2 to %.3f %.3f" \
        [$new getName] [$old getName] [$via getName] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] \
        [expr {$end_x / double($::dbu)}] [expr {$end_y / double($::dbu)}]]
}
if {[info exists ::env(ECO_KEEP_ACCESS)]} {
    foreach entry $gated {
        lassign $entry register old new
        foreach pattern $::env(ECO_KEEP_ACCESS) {
            if {[regexp $pattern [$register getName]]} {
                keep_access $register $old $new
                break
            }
        }
    }
}

# Take up the wires of the nets that lost a pin
# A net that only gains a load keeps its wire, and the router adds the branch.
dict for {name net} $cut {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "gain_port_eco.tcl: [llength $added] cells added, [dict size $touched] nets to route,\
    [dict size $cut] of the existing ones from scratch"

# Write the placed database for the held route, when asked
# make eco1 (the release flow, run eco-3) routes the touched nets in a session
# of their own with every other net held (gain_port_route.tcl) and joins their
# wires to this database (gain_port_splice.tcl). Without ECO_HELD_ROUTE, the
# script goes on with run eco-1's route in this session, which moved 11 other
# nets; the release flow no longer takes that path.
if {[info exists ::env(ECO_HELD_ROUTE)]} {
    filler_placement $fill_cells
    global_connect
    check_placement
    file mkdir $eco_results
    write_db $eco_results/eco1_placed.odb
    write_def $eco_results/eco1_placed.def
    set channel [open $eco_results/eco1_touched.txt w]
    puts $channel [lsort [dict keys $touched]]
    close $channel
    puts "gain_port_eco.tcl: wrote $eco_results/eco1_placed.odb and the list of [dict size $touched] touched nets"
    exit
}
global_route -end_incremental
global_connect

# Keep a copy of every other net's wire
# The detailed router starts again from the guides of every net and can
# re-emit a neighbour, clock trunks among them, with a small change. Each
# such net gets its own wire back after the route.
set copies [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set copies [$net getName] [list $net $copy]
}
puts "gain_port_eco.tcl: wires of [dict size $copies] other nets kept"

# Route the touched nets and mend their antennas
file mkdir $eco_results
set route_args [list -output_drc $eco_results/route_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    repair_antennas
    detailed_route {*}$route_args
}
puts "gain_port_eco.tcl: [check_antennas] antenna violations after routing"

# Give the other nets their own wires back where no new wire is near
# A neighbour that the router moved to make room for a new wire keeps its new
# route, since its old one would cross the new wire.
proc same_wire {first second} {
    if {[$first count] != [$second count]} {
        return 0
    }
    for {set index 0} {$index < [$first count]} {incr index} {
        if {[$first getOpcode $index] != [$second getOpcode $index] || [$first getData $index] != [$second getData $index]} {
            return 0
        }
    }
    return 1
}

proc wire_boxes {wire clearance} {
    set boxes {}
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
                    set via [[$shape getVia] getTechVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer $layers {
                lappend boxes [list $layer [expr {[$shape xMin] - $clearance}] [expr {[$shape yMin] - $clearance}] \
                    [expr {[$shape xMax] + $clearance}] [expr {[$shape yMax] + $clearance}]]
            }
        }
    }
    return $boxes
}

set new_boxes {}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        lappend new_boxes {*}[wire_boxes [$net getWire] [expr {$dbu / 2}]]
    }
}
set restored {}
set moved {}
dict for {name kept} $copies {
    lassign $kept net copy
    set wire [$net getWire]
    if {$wire ne "NULL" && [same_wire $wire $copy]} {
        odb::dbWire_destroy $copy
        continue
    }
    set clear 1
    foreach box [wire_boxes $copy 0] {
        lassign $box layer x0 y0 x1 y1
        foreach new $new_boxes {
            lassign $new new_layer nx0 ny0 nx1 ny1
            if {$layer eq $new_layer && $x0 < $nx1 && $nx0 < $x1 && $y0 < $ny1 && $ny0 < $y1} {
                set clear 0
                break
            }
        }
        if {!$clear} {
            break
        }
    }
    if {$clear} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        set wire [odb::dbWire_create $net]
        $wire append $copy
        lappend restored $name
    } else {
        lappend moved $name
    }
    odb::dbWire_destroy $copy
}
puts "gain_port_eco.tcl: [llength $restored] other nets given their own wires back: [lsort $restored]"
puts "gain_port_eco.tcl: [llength $moved] other nets keep the route that makes room for a new wire: [lsort $moved]"

# Fill and write the variant's database
filler_placement $fill_cells
global_connect
check_placement
write_db $eco_results/6_1_fill.odb
puts "gain_port_eco.tcl: wrote $eco_results/6_1_fill.odb"
