# agc_chain final report for one corner

source [file join [file dirname [info script]] ../common/extract.tcl]
source [file join [file dirname [info script]] ../common/fanout.tcl]

# Read the func mode constraints
# Functional mode holds scan_en at 0, which is the mode the slack target is for.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $root/constraints/agc_chain.sdc
read_spef $spef
set_propagated_clock [all_clocks]
set out $root/build/chain_records
file mkdir $out

# Summarize setup and hold
set summary [open $out/timing_$corner.txt w]
foreach {check delay} {setup max hold min} {
    # Read the path before the totals, whose search frees it.
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set line [format "%s %s: WNS %.3f ns, TNS %.3f ns, %d failing endpoints, worst %s to %s" $corner $check \
        $slack [sta::total_negative_slack_cmd $delay] [sta::endpoint_violation_count $delay] $start $end]
    puts "report_final: $line"
    puts $summary $line
}
report_check_types -max_slew -max_capacitance -violators > $out/electrical_$corner.txt
set channel [open $out/electrical_$corner.txt]
set violations [regexp -all -line {VIOLATED} [read $channel]]
close $channel
set line "$corner electrical: $violations slew and capacitance violations"
puts "report_final: $line"
puts $summary $line

# Count fanout without the antenna diodes, as the ECO does
# STA's own list stands in fanout_$corner.txt.
set drivers [fanout_drivers $out/fanout_$corner.txt]
set line "$corner fanout: [llength $drivers] drivers over their limit without antenna diodes"
puts "report_final: $line"
puts $summary $line
close $summary

# List the five worst setup and hold paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $out/worst_setup_$corner.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $out/worst_hold_$corner.txt

# Count cells, area and antennas once
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    set counts [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set kind [expr {[[$inst getMaster] isBlock] ? "macro" : \
            [string match sg13g2_fill_* $master] ? "fill" : \
            [string match sg13g2_antennanp* $master] ? "diode" : \
            [regexp {^(hold|sram_delay_)} [$inst getName]] ? "hold" : "logic"}]
        dict incr counts $kind
    }
    set layout [open $out/layout.txt w]
    dict for {kind count} $counts {
        puts $layout "cells $kind: $count"
    }
    puts $layout "antenna violations: [check_antennas]"
    close $layout
    report_design_area
    sta::redirect_file_append_begin $out/layout.txt
    report_design_area
    sta::redirect_file_end
    puts "report_final: cells [dict get $counts logic] logic, [dict get $counts hold] hold"
}
