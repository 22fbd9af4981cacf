# Die size from the partition view

source [file join [file dirname [info script]] sizes.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_master [[ord::get_db] findMaster agc_chain]
if {$chain_master eq "NULL"} {
    error "size_die: no agc_chain master, check CHAIN_LEF"
}
set chain_width [expr {[$chain_master getWidth] / double($dbu)}]
set chain_height [expr {[$chain_master getHeight] / double($dbu)}]

# Fit the core height to the partition and its bands
# The small offset keeps a sum that is already on the row grid from rounding
# up by a whole row.
set core_height [expr {ceil(($south_band + $chain_height + $north_band) / $row_height - 1e-6) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]

# Set the width by the 5:1 outline
# The top region takes whatever the partition row leaves at the west.
set die_width [expr {ceil($aspect * $die_height / $site_width - 1e-6) * $site_width}]
set core_width [expr {$die_width - 2 * $margin_x}]
set row_width [expr {4 * $chain_width + 3 * $channel + $east_strip}]
set top_region [expr {$core_width - $row_width - $halo}]

# Leave room for the event log and a channel east of it
# u_chain0's west links turn south round the event log, so they get the width
# of a channel between partitions.
set log_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
if {$log_master eq "NULL"} {
    error "size_die: no event log master, check ADDITIONAL_LEFS"
}
set log_width [expr {[$log_master getWidth] / double($dbu)}]
set region_need [expr {$log_west_margin + $log_width + $channel}]
if {$top_region < $region_need} {
    error [format "size_die: only %.2f um left for the top region, the event log needs %.2f" \
        $top_region $region_need]
}

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "size_die: partition %.2f x %.2f um, die %.2f x %.2f um, top region %.2f um wide, %.2f needed" \
    $chain_width $chain_height $die_width $die_height $top_region $region_need]
