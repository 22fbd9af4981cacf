# Scan chain stitching by location

source [file join [file dirname [info script]] scan_util.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clocks $::env(SCAN_CHAIN_CLOCKS)
set chain_count $::env(SCAN_CHAINS)
if {[llength $clocks] != $chain_count} {
    error "scan_stitch: SCAN_CHAIN_CLOCKS names [llength $clocks] clocks for $chain_count chains"
}

# Sort the scan flops by clock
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

# Order a band of flops in 50 um columns, snaking north and south
proc snake {members eastward} {
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        set column [expr {int(floor($x / 50.0))}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list [expr {$eastward ? $column : -$column}] $along $inst]
    }
    set ordered {}
    foreach item [lsort -real -index 1 [lsort -integer -index 0 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Net on an output pin, created when the pin has none
proc output_net {block inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_q"]
        $pin connect $net
    }
    return $net
}

# Drive a scan output from the last flop of its chain
# The RTL ties scan_out low, possibly through a port buffer. The tie is
# replaced by the chain, and removed once it drives nothing.
proc drive_scan_output {block name net} {
    set bterm [$block findBTerm $name]
    set port_net [$bterm getNet]
    set load $bterm
    set old $port_net
    lassign [net_driver $port_net] kind driver
    if {$kind eq "pin" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set load [[$driver getInst] findITerm A]
        set old [$load getNet]
        lassign [net_driver $old] kind driver
    }
    if {$kind eq "pin" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set tie [$driver getInst]
    } elseif {$kind ne ""} {
        error "scan_stitch: $name is driven by logic, not by a tie"
    }
    $load disconnect
    $load connect $net
    if {[info exists tie] && [llength [$old getITerms]] <= 1 && ![llength [$old getBTerms]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
    }
}

# Split each clock's flops into bands, south to north, and stitch them
# Chains 0 to 2 run west to east and chains 3 to 5 east to west, which
# matches the scan pins on the partition's edges.
dict for {root members} $flops {
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        if {[lindex $clocks $chain] eq $root} {
            lappend chains $chain
        }
    }
    set members [lsort -real -index 2 $members]
    set total [llength $members]
    set bands [llength $chains]
    set index 0
    foreach chain $chains {
        set first [expr {$index * $total / $bands}]
        set last [expr {($index + 1) * $total / $bands - 1}]
        set band [lrange $members $first $last]
        incr index
        set ordered [snake $band [expr {$chain < $chain_count / 2}]]

        set input [$block findBTerm "scan_in\[$chain\]"]
        set net [$input getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_$chain"]
            $input connect $net
        }
        foreach inst $ordered {
            set pin [$inst findITerm SCD]
            $pin disconnect
            $pin connect $net
            set net [output_net $block $inst]
        }
        drive_scan_output $block "scan_out\[$chain\]" $net
        puts "scan_stitch: chain $chain on $root, [llength $ordered] flops"
    }
}

# Connect the supplies of the port buffers from global placement
global_connect
