# agc_top floorplan geometry

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

source [file join [file dirname [info script]] sizes.tcl]

# Partition and event log sizes from their views
set chain_master [[ord::get_db] findMaster agc_chain]
set log_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set chain_width [expr {[$chain_master getWidth] / double($dbu)}]
set chain_height [expr {[$chain_master getHeight] / double($dbu)}]
set log_width [expr {[$log_master getWidth] / double($dbu)}]
set log_height [expr {[$log_master getHeight] / double($dbu)}]

# Line the partitions up from the east end of the core
set chain_y [expr {$core_bottom + $south_band}]
set chain_pitch [expr {$chain_width + $channel}]
set chain_x {}
for {set index 0} {$index < 4} {incr index} {
    lappend chain_x [expr {$core_right - $east_strip - $chain_width - (3 - $index) * $chain_pitch}]
}
set top_region_right [expr {[lindex $chain_x 0] - $halo}]

# Put the event log in the north-west corner with its pins facing south
set log_x [expr {ceil(($core_left + $log_west_margin) / $site_width) * $site_width}]
set log_y [expr {floor(($core_top - $log_north_margin - $log_height) / $row_height) * $row_height}]

# Pin position of a master's terminal inside an instance at x, y in R0
proc terminal_centre {master terminal x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[$master findMTerm $terminal] getBBox]
    return [list [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
