# agc_top tree balance and timing repair

# Read the constraints against the built tree
# The port budgets count from the mean arrival at the registers, which the
# tree has just set.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Latest slow-corner arrival at the partition clock pins, in ns
proc partition_arrival {clock} {
    set latest 0.0
    foreach index {0 1 2 3} {
        set vertex [lindex [[get_pins u_chain$index/$clock] vertices] 0]
        set times [::clock_arrival::at_vertex $vertex rise]
        if {![dict exists $times $clock slow]} {
            error "post_cts: no slow arrival of $clock at u_chain$index"
        }
        set latest [expr {max($latest, [sta::time_sta_ui [dict get $times $clock slow]])}]
    }
    return $latest
}

# Partition insertion delay of a clock from its slow Liberty view, in ns
proc partition_insertion {clock} {
    set channel [open $::env(CHAIN_SLOW_LIB)]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$clock\")" $text]
    set end [string first "pin(" $text [expr {$start + 4}]]
    set pin [string range $text $start $end]
    if {$start < 0 || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $pin -> delay]} {
        error "post_cts: no max_clock_tree_path for $clock in $::env(CHAIN_SLOW_LIB)"
    }
    return $delay
}

# Add a delay buffer after the tap, behind the one added before
proc add_delay_stage {clock net index x y} {
    set block [ord::get_db_block]
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "${clock}_top_delay_$index"]
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${clock}_top_delay_${index}_net"]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$stage findITerm A] connect $net
    [$stage findITerm X] connect $output
    return $output
}

# Delay the top's own tree to the latency of the partition registers
# A partition register sees the trunk plus the partition's own insertion
# delay, which its view gives as max_clock_tree_path. One buffer goes in
# after the tap, then as many as its delay suggests, then single ones until
# the mean of the top's registers at the slow corner is within 30 ps. Clock
# wires are estimated as Metal5 here, because the platform's clock wire
# estimate put the routed trunk 1.2 ns late and the top's tree was delayed
# by that much too far.
set_wire_rc -clock -layer Metal5
estimate_parasitics -placement
foreach clock {sample_clk ring_clk} {
    set tap [$block findInst "${clock}_top_tap"]
    set net [[$tap findITerm X] getNet]
    lassign [$tap getLocation] tap_x tap_y
    set before [mean_clock_arrival $clock slow]
    set target [expr {[partition_arrival $clock] + [partition_insertion $clock]}]
    set mean $before
    set added 0
    while {$mean < $target - 0.03 && $added < 80} {
        set batch 1
        if {$added == 1} {
            set step [expr {max(0.02, $mean - $before)}]
            set batch [expr {max(1, int(($target - $mean) / $step) - 1)}]
        }
        for {set count 0} {$count < $batch} {incr count} {
            set x [expr {$tap_x + ($added % 20) * round(4.8 * $dbu)}]
            set y [expr {$tap_y + ($added / 20 + 1) * round(3.78 * $dbu)}]
            set net [add_delay_stage $clock $net $added $x $y]
            incr added
        }
        estimate_parasitics -placement
        set mean [mean_clock_arrival $clock slow]
    }
    puts [format "post_cts: %s target %.3f ns, top mean %.3f ns before and %.3f ns after %d delay buffers" \
        $clock $target $before $mean $added]
}
source $::env(PLATFORM_DIR)/setRC.tcl
global_connect

# Legalize the delay buffers
detailed_placement
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
