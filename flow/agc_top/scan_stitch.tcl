# agc_top scan stitching by location

source [file join [file dirname [info script]] .. common scan_util.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clocks $::env(SCAN_CHAIN_CLOCKS)

# Sort the top's scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni $clocks} {
        error "scan_stitch: [$inst getName] is clocked by '$root', which no chain takes"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $root [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Order a band of flops in 50 um columns from the west, snaking north and south
proc snake {members} {
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        set column [expr {int(floor($x / 50.0))}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set ordered {}
    foreach item [lsort -real -index 1 [lsort -integer -index 0 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Put each clock's flops at the tail of its partition chains
# Chain j leaves the partitions at u_chain0/scan_out[j + 3], which the RTL
# wires to scan_out[j]. The top's flops go in between, split into bands south
# to north when a clock has more than one chain. The partition's scan inputs
# stay as the RTL has them, so that the functional netlist still matches it.
dict for {root members} $flops {
    set chains {}
    for {set chain 0} {$chain < [llength $clocks]} {incr chain} {
        if {[lindex $clocks $chain] eq $root} {
            lappend chains $chain
        }
    }
    set members [lsort -real -index 2 $members]
    set total [llength $members]
    set index 0
    foreach chain $chains {
        set first [expr {$index * $total / [llength $chains]}]
        set last [expr {($index + 1) * $total / [llength $chains] - 1}]
        incr index
        set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set tail [[$block findInst u_chain0] findITerm "scan_out\[[expr {$chain + 3}]\]"]
        set tail_net [$tail getNet]

        # Follow forward through the buffers that timing-driven placement adds
        set sink $port_net
        while {$sink ne "NULL" && $sink ne $tail_net} {
            set driver [$sink getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                set sink NULL
                break
            }
            set sink [[[$driver getInst] findITerm A] getNet]
        }
        if {$port_net eq "NULL" || $sink ne $tail_net} {
            error "scan_stitch: u_chain0/scan_out\[[expr {$chain + 3}]\] does not reach scan_out\[$chain\]"
        }

        # Move the partition's output to a net of its own and thread the flops
        set net [odb::dbNet_create $block "scan_tail_$chain"]
        $tail disconnect
        $tail connect $net
        set ordered [snake [lrange $members $first $last]]
        foreach inst $ordered {
            set pin [$inst findITerm SCD]
            $pin disconnect
            $pin connect $net
            set output [$inst findITerm Q]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_[$inst getName]_q"]
                $output connect $net
            }
        }

        # Drive the old net, and with it the port, from the last flop
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_tail_buffer_$chain"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $tail_net
        $buffer setLocation {*}[[lindex $ordered end] getLocation]
        $buffer setPlacementStatus PLACED
        puts "scan_stitch: chain $chain on $root, [llength $ordered] top flops after u_chain0"
    }
}

# Connect the supplies of the port buffers from global placement
global_connect
