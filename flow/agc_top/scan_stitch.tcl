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

# Put each clock's flops at the head of its partition chains
# Chain j enters at scan_in[j], which the RTL wires straight to
# u_chain0/scan_in[j]. The top's flops go in between, split into bands south
# to north when a clock has more than one chain.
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
        set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set head [[$block findInst u_chain0] findITerm "scan_in\[$chain\]"]
        set net [$head getNet]

        # Follow back through the buffers that timing-driven placement adds
        set source $net
        while {$source ne "NULL" && $source ne $port_net} {
            set driver [$source getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                set source NULL
                break
            }
            set source [[[$driver getInst] findITerm A] getNet]
        }
        if {$port_net eq "NULL" || $source ne $port_net} {
            error "scan_stitch: scan_in\[$chain\] does not reach u_chain0"
        }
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
        $head disconnect
        $head connect $net
        puts "scan_stitch: chain $chain on $root, [llength $ordered] top flops ahead of u_chain0"
    }
}

# Connect the supplies of the port buffers from global placement
global_connect
