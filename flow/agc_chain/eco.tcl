# agc_chain ECO on the routed database

set root [file normalize [file join [file dirname [info script]] ../..]]
set results [expr {[info exists ::env(CHAIN_RESULTS)] ? $::env(CHAIN_RESULTS) : \
    "$root/build/agc_chain/results/ihp-sg13g2/agc_chain/base"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros $root/build/macros/lib
set eco_results [file join [file dirname $results] eco]
set views [file join [file dirname $results] views eco_$::env(ECO_MODE)]
file mkdir $views
set database [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$results/6_final.odb"}]

# Load both corners and the routed database
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty -corner slow $macros/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $macros/${macro}_fast_1p32V_m55C.lib
}
read_db $database
set block [ord::get_db_block]

# Read the constraints of one sign-off mode
# ECO_MODE names the mode, func or shift, so that setup is judged as sign-off
# judges it and not against the flow's budget on scan_en.
set ::env(SIGNOFF_MODE) $::env(ECO_MODE)
set ::clock_tree_built 1
read_sdc $root/constraints/agc_chain.sdc
set_propagated_clock [all_clocks]

# Extract both corners from the current wires
# The rules are nominal, and sign-off takes 12% more capacitance at the slow
# corner and 12% less at the fast one. The flow's setRC.tcl stores 2 ohm a cut,
# ten times too low, so the technology LEF's cut resistances are restored first.
proc extract_corners {name} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [$tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $name.raw
    set channel [open $name.raw]
    set text [read $channel]
    close $channel
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
        error "eco.tcl: $name.raw has no *C_UNIT 1 PF line"
    }
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set channel [open ${name}_$corner.spef w]
        puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
        close $channel
        read_spef -corner $corner ${name}_$corner.spef
    }
    file delete $name.raw
}
define_process_corner -ext_model_index 0 X

# Find ports that meet logic without a buffer
proc unbuffered_ports {} {
    set nets {}
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set iterms [$net getITerms]
        set buffered [expr {[llength $iterms] == 1}]
        foreach iterm $iterms {
            if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set buffered 0
            }
        }
        if {!$buffered} {
            lappend nets $net
        }
    }
    return $nets
}

# Count what is left to fix
proc count_violations {report} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    return [dict create \
        setup [sta::endpoint_violation_count max] \
        hold [sta::endpoint_violation_count min] \
        electrical [regexp -all -line {VIOLATED} $text] \
        ports [llength [unbuffered_ports]] \
        antenna [check_antennas]]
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
if {[info exists ::env(VIEW_DB)]} {
    set drc_report [lindex [lsort [glob -nocomplain [file dirname $views]/eco_func/route_drc_*.rpt]] end]
}

# Repair in rounds until nothing is left
# Each round extracts the wires it left behind, because rerouted nets and new
# buffers can break a slew or capacitance limit that the last round met.
set patched 0
for {set round 1} {$round <= 3} {incr round} {
    extract_corners $views/round$round
    set before [count_violations $views/round${round}_electrical.txt]
    set marked [marked_nets $drc_report]
    dict set before route [dict size $marked]
    puts "eco.tcl: $::env(ECO_MODE) mode, round $round, [dict get $before setup] setup,\
        [dict get $before hold] hold, [dict get $before electrical] slew, capacitance or fanout,\
        [dict get $before ports] unbuffered port and [dict get $before antenna] antenna violations,\
        [dict get $before route] nets at router markers"
    set total 0
    dict for {kind count} $before {
        incr total $count
    }
    if {$total == 0} {
        break
    }
    if {$round == 3} {
        puts "eco.tcl: $total violations left after two rounds"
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
    foreach net [unbuffered_ports] {
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
            -buffer_name eco_port_buffer_${round}_$count -net_name eco_port_net_${round}_$count
        incr count
    }
    if {[dict get $before electrical]} {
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
    global_route -end_incremental
    global_connect

    # Route the changed nets and mend the antennas
    set drc_report $views/route_drc_$round.rpt
    set route_args [list -output_drc $drc_report -verbose 1]
    detailed_route {*}$route_args
    for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
        repair_antennas
        detailed_route {*}$route_args
    }
    filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
    global_connect
    check_placement
    set patched 1
}

# Write the patched database for the final stage of the eco variant
if {$patched} {
    file mkdir $eco_results
    write_db $eco_results/6_1_fill.odb
    set sdc [file rootname $database].sdc
    if {[file normalize $sdc] ne [file normalize $eco_results/6_1_fill.sdc]} {
        file copy -force $sdc $eco_results/6_1_fill.sdc
    }
    puts "eco.tcl: wrote $eco_results/6_1_fill.odb, run the final stage of FLOW_VARIANT=eco next"
} else {
    puts "eco.tcl: nothing to fix, $database stands"
}
