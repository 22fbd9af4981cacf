# ECO on a routed database

# ECO_DESIGN_TCL names the level's settings: design, results, sdc, fill_cells
# and read_design_views.
set root [file normalize [file join [file dirname [info script]] ../..]]
source $::env(ECO_DESIGN_TCL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set eco_results [file join [file dirname $results] eco]
set database [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$results/6_final.odb"}]

# Take the parasitics that extract.tcl wrote from this database
# Extraction runs in sessions of its own, because the router rejects some wire
# pieces that an extraction in the same session leaves behind (DRT-1010).
set views $::env(ECO_SPEF_DIR)
foreach corner {slow typ fast} {
    set spef $views/${design}_$corner.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
        error "eco.tcl: $spef is missing or older than $database, run extract.tcl first"
    }
}

# Load the three corners and the routed database
# The typical corner is there for the clock slew limit, which holds there.
define_corners slow typ fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner typ $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach {corner macro_view} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} {
    read_design_views $corner $macro_view
}
read_db $database
set block [ord::get_db_block]

# Read the constraints of one sign-off mode
# ECO_MODE names the mode, func or shift, so that setup is judged as sign-off
# judges it and not against the flow's budget on scan_en.
set ::env(SIGNOFF_MODE) $::env(ECO_MODE)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

foreach corner {slow typ fast} {
    read_spef -corner $corner $views/${design}_$corner.spef
}

source [file join [file dirname [info script]] fanout.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]

# Find ports that meet logic without a buffer
proc unbuffered_ports {} {
    set ports {}
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set cells {}
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {$master ne "sg13g2_antennanp"} {
                lappend cells $master
            }
        }
        if {[llength $cells] != 1 || ![regexp {^sg13g2_(buf_|dlygate|tielo|tiehi)} [lindex $cells 0]]} {
            lappend ports $bterm
        }
    }
    return $ports
}

# Put a buffer between a port and its net, beside the pin
# The port keeps its net, whose name the netlist gives the port, and every
# cell but the antenna diodes moves to a new net behind the buffer.
proc buffer_port {bterm name} {
    set net [$bterm getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    set inner [odb::dbNet_create $::block ${name}_net]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            $iterm disconnect
            $iterm connect $inner
        }
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $inner
    } else {
        [$inst findITerm A] connect $inner
        [$inst findITerm X] connect $net
    }
    set box [$bterm getBBox]
    set core [$::block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Find register clock pins over 140 ps at the typical corner
# Sign-off allows 150 ps there. A cluster of the tree that spans the core can
# leave its farthest registers over it.
proc slow_clock_pins {} {
    set scene [list [sta::find_scene typ]]
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set worst 0.0
        foreach edge {rise fall} {
            set slew [$vertex slew_scenes_string $edge $scene max 0 3]
            if {[string is double -strict $slew] && $slew > $worst} {
                set worst $slew
            }
        }
        if {$worst > 0.140} {
            lappend pins $pin
        }
    }
    return $pins
}

# List the pins over their slew and capacitance limits
proc electrical_pins {report} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set channel [open $report]
    set section ""
    set pins [dict create slew {} capacitance {}]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^max (slew|capacitance)} $line -> kind]} {
            set section $kind
        } elseif {$section ne "" && [regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
            dict lappend pins $section $name
        }
    }
    close $channel
    return $pins
}

# Find the gates over their joined antenna ratio
# Only a level with partitions sets joined_lef. The check reads a database
# file, so the session's database is written out first.
proc joined_antenna_pins {} {
    if {![info exists ::joined_lef]} {
        return {}
    }
    set database $::views/joined.odb
    write_db $database
    set list $::views/joined.txt
    file delete $list
    catch {exec env ANTENNA_LIST=$list openroad -python -exit $::root/scripts/antenna_joined.py \
        $database $::joined_lef > $::views/joined.log 2>@1}
    if {![file exists $list]} {
        error "eco.tcl: the joined antenna check wrote no list, see $::views/joined.log"
    }
    set channel [open $list]
    set pins [lsort -unique [split [string trim [read $channel]] "\n"]]
    close $channel
    file delete $database
    return [lsearch -all -inline -not $pins ""]
}

# Put a diode beside a gate on its net
# A partition input gets its diode just outside the partition's edge, next
# to the pin, the way release 1.2 placed them.
proc add_joined_diode {pin name} {
    set slash [string last "/" $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set term_name [string range $pin [expr {$slash + 1}] end]
    set inst [$::block findInst $inst_name]
    set iterm [$inst findITerm $term_name]
    set net [$iterm getNet]
    set diode [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_antennanp] $name]
    set dbu [$::block getDbUnitsPerMicron]
    set clearance [expr {round(6.0 * $dbu)}]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$inst getMaster] isBlock]} {
        set outline [$inst getBBox]
        if {[$box yMin] <= [$outline yMin]} {
            set y [expr {[$outline yMin] - 2 * $clearance}]
        } elseif {[$box yMax] >= [$outline yMax]} {
            set y [expr {[$outline yMax] + $clearance}]
        } elseif {[$box xMin] <= [$outline xMin]} {
            set x [expr {[$outline xMin] - 2 * $clearance}]
        } else {
            set x [expr {[$outline xMax] + $clearance}]
        }
    }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    return $net
}

# Count the SRAM diodes that are off the net of their pin
# flow/common/macro_diodes.tcl places them; repair after their last joining
# (global route) can put a buffer between a diode and its pin.
proc detached_macro_diodes {} {
    set count 0
    foreach inst [$::block getInsts] {
        set property [odb::dbStringProperty_find $inst macro_pin]
        if {$property eq "NULL"} {
            continue
        }
        set pin_name [$property getValue]
        set slash [string last "/" $pin_name]
        set iterm [[$::block findInst [string range $pin_name 0 [expr {$slash - 1}]]] \
            findITerm [string range $pin_name [expr {$slash + 1}] end]]
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || [$net getId] != [[$iterm getNet] getId]} {
            incr count
        }
    }
    return $count
}

# Count what is left to fix
proc count_violations {report} {
    set pins [electrical_pins $report]
    return [dict create \
        setup [sta::endpoint_violation_count max] \
        hold [sta::endpoint_violation_count min] \
        slew [llength [dict get $pins slew]] \
        capacitance [llength [dict get $pins capacitance]] \
        fanout [llength [fanout_drivers [file rootname $report]_fanout.txt]] \
        ports [llength [unbuffered_ports]] \
        clock [llength [slow_clock_pins]] \
        antenna [check_antennas] \
        joined [llength [joined_antenna_pins]] \
        diodes [detached_macro_diodes]]
}

# Give a cell the next drive strength of its kind
proc upsize {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_([0-9]+)$} $master -> base drive]} {
        return 0
    }
    foreach next {2 4 8 16} {
        if {$next > $drive} {
            set bigger [[ord::get_db] findMaster ${base}_$next]
            if {$bigger ne "NULL"} {
                $inst swapMaster $bigger
                return 1
            }
        }
    }
    return 0
}

# Collect the signal nets of the router's last markers
# A marker between two wires of which one is a supply names the signal net
# alone, which is rerouted without its non-default rule.
proc marked_nets {report} {
    set marked [dict create]
    if {![file exists $report]} {
        return $marked
    }
    set channel [open $report]
    foreach {all names} [regexp -all -inline -line {srcs: (.*)$} [read $channel]] {
        foreach source [split $names " "] {
            if {[regexp {^net:(.*)$} $source -> name]} {
                set net [$::block findNet $name]
                if {$net eq "NULL"} {
                    set net [$::block findNet [string map {\\ ""} $name]]
                }
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set marked [$net getName] $net
                }
            }
        }
    }
    close $channel
    return $marked
}
set drc_report [string map {/results/ /reports/} $results]/5_route_drc.rpt
if {[file normalize [file dirname $database]] eq [file normalize $eco_results]} {
    set drc_report $eco_results/route_drc.rpt
}

# Repair one round
# The Makefile runs rounds until nothing is left, with a fresh extraction for
# each, because rerouted nets and new buffers can break a limit that the last
# round met.
set round $::env(ECO_ROUND)
set patched 0
while {!$patched} {
    set before [count_violations $views/electrical.txt]
    set marked [marked_nets $drc_report]
    dict set before route [dict size $marked]
    puts "eco.tcl: $::env(ECO_MODE) mode, round $round, [dict get $before setup] setup,\
        [dict get $before hold] hold, [dict get $before slew] slew, [dict get $before capacitance] capacitance,\
        [dict get $before fanout] fanout,\
        [dict get $before ports] unbuffered port, [dict get $before clock] clock slew,\
        [dict get $before antenna] antenna and [dict get $before joined] joined antenna violations,\
        [dict get $before diodes] SRAM diodes off their pins' nets,\
        [dict get $before route] nets at router markers"
    set total 0
    dict for {kind count} $before {
        incr total $count
    }
    if {$total == 0} {
        break
    }

    # Repair on the routed cells
    # Fillers come out first to make room. Cells that the repair leaves alone
    # are locked in legalization, so that only new and resized cells move, and
    # the wires of every net on a moved cell are taken up for the router.
    remove_fillers
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    source $platform/setRC.tcl
    global_route -start_incremental
    set count 0
    set joined_nets {}
    foreach pin [joined_antenna_pins] {
        lappend joined_nets [add_joined_diode $pin eco_joined_diode_${round}_$count]
        puts "eco.tcl: round $round, eco_joined_diode_${round}_$count beside $pin"
        incr count
    }
    set count 0
    foreach bterm [unbuffered_ports] {
        buffer_port $bterm eco_port_buffer_${round}_$count
        incr count
    }

    # Drive the slow clock pins of each net from buffers among them
    # Pins of one net within 150 um of the first in a group share a buffer.
    set groups [dict create]
    set seeds [dict create]
    foreach pin [slow_clock_pins] {
        set net [get_full_name [get_nets -of_objects $pin]]
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
        set key ""
        set known {}
        if {[dict exists $seeds $net]} {
            set known [dict get $seeds $net]
        }
        foreach {candidate seed} $known {
            lassign $seed sx sy
            if {abs($px - $sx) + abs($py - $sy) <= 150 * [$block getDbUnitsPerMicron]} {
                set key $candidate
                break
            }
        }
        if {$key eq ""} {
            set key "$net [dict size $groups]"
            dict lappend seeds $net $key [list $px $py]
        }
        dict lappend groups $key $pin
    }
    set count 0
    dict for {key pins} $groups {
        set name [lindex $key 0]
        set x 0.0
        set y 0.0
        foreach pin $pins {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
            set x [expr {$x + $px / double([$block getDbUnitsPerMicron]) / [llength $pins]}]
            set y [expr {$y + $py / double([$block getDbUnitsPerMicron]) / [llength $pins]}]
        }
        set net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
            -buffer_name eco_clock_buffer_${round}_$count -net_name eco_clock_net_${round}_$count
        puts "eco.tcl: round $round, [llength $pins] clock pins of $name behind eco_clock_buffer_${round}_$count"
        incr count
    }
    # Mend what repair_design leaves, which estimates wires rather than read them
    # A driver over its capacitance limit gets the next size, and an input
    # over its slew limit a buffer right ahead of it. An SRAM output can't be
    # resized, so it gets a buffer at its pin that drives the whole net.
    set pins [electrical_pins $views/electrical.txt]
    set count 0
    foreach name [dict get $pins capacitance] {
        set pin [get_pins $name]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[upsize $inst]} {
            puts "eco.tcl: round $round, [$inst getName] now [[$inst getMaster] getName] for the load on $name"
        } elseif {[[$inst getMaster] isBlock] && [get_property $pin direction] eq "output"} {
            set net [get_nets -of_objects $pin]
            set loads [get_pins -of_objects $net -filter "direction == input"]
            set db_net [sta::sta_to_db_net $net]
            if {[$db_net getWire] ne "NULL"} {
                odb::dbWire_destroy [$db_net getWire]
            }
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set dbu [$block getDbUnitsPerMicron]
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads \
                -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
                -buffer_name eco_macro_buffer_${round}_$count -net_name eco_macro_net_${round}_$count
            puts "eco.tcl: round $round, $name drives [llength $loads] loads through eco_macro_buffer_${round}_$count"
            incr count
        }
    }
    set count 0
    foreach name [dict get $pins slew] {
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -location [list [expr {$px / double($dbu)}] \
            [expr {$py / double($dbu)}]] -buffer_name eco_slew_buffer_${round}_$count \
            -net_name eco_slew_net_${round}_$count
        puts "eco.tcl: round $round, $name behind eco_slew_buffer_${round}_$count"
        incr count
    }
    if {[dict get $before slew] || [dict get $before capacitance] || [dict get $before fanout]} {
        repair_design
    }
    if {[dict get $before setup] || [dict get $before hold]} {
        repair_timing -setup_margin 0.0 -hold_margin 0.03 -repair_tns 100
    }
    set held {}
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set touched $marked
    dict for {name net} $marked {
        $net setNonDefaultRule NULL
    }
    foreach net $joined_nets {
        dict set touched [$net getName] $net
    }
    # Repair buffers at an SRAM input leave its diode on the driver's side
    set diode_nets [reconnect_macro_diodes]
    foreach net $diode_nets {
        dict set touched [$net getName] $net
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco.tcl: round $round, [llength $changed] new or resized cells, [dict size $touched] nets to reroute"
    if {![llength $changed] && ![dict size $marked] && ![llength $diode_nets]} {
        puts "eco.tcl: round $round changed nothing, the database stands"
        break
    }
    global_route -end_incremental
    global_connect

    # Route the changed nets and mend the antennas
    set route_args [list -output_drc $views/route_drc.rpt -verbose 1]
    detailed_route {*}$route_args
    for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
        repair_antennas
        detailed_route {*}$route_args
    }
    filler_placement $fill_cells
    global_connect
    check_placement
    set patched 1
}

# Write the patched database for the final stage of the eco variant
if {$patched} {
    file mkdir $eco_results
    write_db $eco_results/6_1_fill.odb
    file copy -force $views/route_drc.rpt $eco_results/route_drc.rpt
    set sdc [file rootname $database].sdc
    if {[file normalize $sdc] ne [file normalize $eco_results/6_1_fill.sdc]} {
        file copy -force $sdc $eco_results/6_1_fill.sdc
    }
    puts "eco.tcl: wrote $eco_results/6_1_fill.odb, run the final stage of FLOW_VARIANT=eco next"
} else {
    puts "eco.tcl: nothing to fix, $database stands"
}
