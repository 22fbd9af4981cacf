# agc_top clock trunks

source [file join [file dirname [info script]] geometry.tcl]

# Share the geometry with the procedures below
# ORFS sources this hook inside a procedure, so the shared values live in ::trunk.
array set ::trunk [list block $block dbu $dbu core_bottom $core_bottom core_left $core_left \
    site_width $site_width row_height $row_height chain_master $chain_master \
    chain_x $chain_x chain_y $chain_y master [[ord::get_db] findMaster sg13g2_buf_8] spacing 700.0]

# Snap a cell location to the site grid of a south band row
proc band_location {x row} {
    set site $::trunk(site_width)
    return [list [expr {round($x / $site) * $site}] [expr {$::trunk(core_bottom) + $row * $::trunk(row_height)}]]
}

# Add a buffer at x on a row, driven by a net, and return its output net
proc add_buffer {name input x row} {
    set block $::trunk(block)
    set dbu $::trunk(dbu)
    set inst [odb::dbInst_create $block $::trunk(master) $name]
    lassign [band_location $x $row] cell_x cell_y
    $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($cell_y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

# Run a repeated wire from x_from to x_to on a row, and return its end net
# Every segment of one tree level gets the same number of repeaters, so that
# mirrored branches stay equal.
proc add_segment {prefix input x_from x_to row} {
    set count [expr {max(1, int(ceil(abs($x_to - $x_from) / $::trunk(spacing))))}]
    set net $input
    for {set step 1} {$step <= $count} {incr step} {
        set x [expr {$x_from + ($x_to - $x_from) * $step / double($count)}]
        set net [add_buffer "${prefix}_$step" $net $x $row]
    }
    return $net
}

# Build one clock's trunk to the four partitions
# The trunk is a binary tree along the south band: a feed from the west pin
# to the midpoint between u_chain1 and u_chain2, one level out to the middle
# of each pair, and one to each partition clock pin. Each level has its own
# row, so that the feed and its branches never share a track. The partition
# pins leave the port net, and the top's own sinks move behind a tap buffer
# at the root, whose net the tree builder is given.
proc build_trunk {clock first_row} {
    set block $::trunk(block)
    set port_net [[$block findBTerm $clock] getNet]
    set pins {}
    foreach index {0 1 2 3} {
        lassign [terminal_centre $::trunk(chain_master) $clock [lindex $::trunk(chain_x) $index] $::trunk(chain_y)] x
        lappend pins $x
    }
    lassign $pins pin0 pin1 pin2 pin3

    set sinks {}
    foreach iterm [$port_net getITerms] {
        lappend sinks $iterm
    }
    set root_x [expr {$::trunk(core_left) + 4.0}]
    set root [add_buffer "${clock}_trunk_root" $port_net $root_x $first_row]
    set top_net [add_buffer "${clock}_top_tap" $root [expr {$root_x + 4.0}] [expr {$first_row + 1}]]

    set middle [expr {($pin1 + $pin2) / 2.0}]
    set west_pair [expr {($pin0 + $pin1) / 2.0}]
    set east_pair [expr {($pin2 + $pin3) / 2.0}]
    set feed [add_segment "${clock}_trunk_feed" $root $root_x $middle $first_row]
    set west [add_segment "${clock}_trunk_west" $feed $middle $west_pair [expr {$first_row + 1}]]
    set east [add_segment "${clock}_trunk_east" $feed $middle $east_pair [expr {$first_row + 1}]]
    set leaves [list \
        [add_segment "${clock}_trunk_leaf0" $west $west_pair $pin0 [expr {$first_row + 2}]] \
        [add_segment "${clock}_trunk_leaf1" $west $west_pair $pin1 [expr {$first_row + 2}]] \
        [add_segment "${clock}_trunk_leaf2" $east $east_pair $pin2 [expr {$first_row + 2}]] \
        [add_segment "${clock}_trunk_leaf3" $east $east_pair $pin3 [expr {$first_row + 2}]]]

    set moved 0
    foreach iterm $sinks {
        set inst [$iterm getInst]
        $iterm disconnect
        if {[[$inst getMaster] getName] eq "agc_chain"} {
            set index [string range [$inst getName] end end]
            $iterm connect [lindex $leaves $index]
        } else {
            $iterm connect $top_net
            incr moved
        }
    }
    puts [format "clock_trunks: %s trunk from x %.2f, split at %.2f, pairs at %.2f and %.2f, %d top sinks behind the tap" \
        $clock $root_x $middle $west_pair $east_pair $moved]
    return [$top_net getName]
}

# Build both trunks on their own rows
set clock_nets [list [build_trunk sample_clk 1] [build_trunk ring_clk 5]]

# List the gated clock nets for the tree builder
# With -clk_nets, a net behind a clock gate gets a tree only if it is named.
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend clock_nets [$net getName]
        }
    }
}

# Hand the top's own nets to the tree builder
# CTS_ARGS replaces the stock arguments, so the fanout limit of 8 is repeated.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -clk_nets $clock_nets]
puts "clock_trunks: tree builder takes [llength $clock_nets] nets: $clock_nets"
