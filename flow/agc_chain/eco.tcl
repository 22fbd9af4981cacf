# agc_chain ECO on the routed database

set root [file normalize [file join [file dirname [info script]] ../..]]
set results [expr {[info exists ::env(CHAIN_RESULTS)] ? $::env(CHAIN_RESULTS) : \
    "$root/build/agc_chain/results/ihp-sg13g2/agc_chain/base"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros $root/build/macros/lib
set views [file join [file dirname $results] views]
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

# Read the constraints of one sign-off mode and the extracted parasitics
# ECO_MODE names the mode, func or shift, so that setup is judged as sign-off
# judges it and not against the flow's budget on scan_en. extract.tcl writes
# each corner's SPEF beforehand, one session a corner.
set ::env(SIGNOFF_MODE) $::env(ECO_MODE)
set ::clock_tree_built 1
read_sdc $root/constraints/agc_chain.sdc
foreach corner {slow fast} {
    set spef $views/agc_chain_$corner.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
        error "eco.tcl: $spef is missing or older than $database, run extract.tcl first"
    }
    read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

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
        antenna [check_antennas]]
}
set before [count_violations $views/eco_electrical.txt]

# Collect the signal nets of the router's last markers
# A marker between two wires of which one is a supply names the signal net
# alone, which is rerouted without its non-default rule.
set block [ord::get_db_block]
set drc_report [string map {/results/ /reports/} $results]/5_route_drc.rpt
set marked [dict create]
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach {all names} [regexp -all -inline -line {srcs: (.*)$} [read $channel]] {
        foreach source [split $names " "] {
            if {[regexp {^net:(.*)$} $source -> name]} {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set net [$block findNet [string map {\\ ""} $name]]
                }
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set marked [$net getName] $net
                }
            }
        }
    }
    close $channel
}
dict set before route [dict size $marked]
puts "eco.tcl: $::env(ECO_MODE) mode, [dict get $before setup] setup, [dict get $before hold] hold,\
    [dict get $before electrical] slew, capacitance or fanout and [dict get $before antenna] antenna violations,\
    [dict get $before route] nets at router markers"
set total 0
dict for {kind count} $before {
    incr total $count
}
if {$total == 0} {
    puts "eco.tcl: nothing to fix, $database stands"
    exit 0
}

# Repair on the routed cells
# Fillers come out first to make room. Cells that the repair leaves alone are
# locked in legalization, so that only new and resized cells move, and the
# wires of every net on a moved cell are taken up for the router.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
source $platform/setRC.tcl
global_route -start_incremental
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
puts "eco.tcl: [llength $changed] new or resized cells, [dict size $touched] nets to reroute"
global_route -end_incremental
global_connect

# Route the changed nets and mend the antennas
set route_args [list -output_drc $views/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement

# Write the patched database for the final stage of the eco variant
set eco_results [file join [file dirname $results] eco]
file mkdir $eco_results
write_db $eco_results/6_1_fill.odb
write_sdc $eco_results/6_1_fill.sdc
puts "eco.tcl: wrote $eco_results/6_1_fill.odb, run the final stage of FLOW_VARIANT=eco next"
