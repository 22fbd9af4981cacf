# agc_chain floorplan geometry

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

# Macro sizes from their views
set bank_master [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set history_master [[ord::get_db] findMaster RM_IHPSG13_2P_512x16_c2_bm_bist]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set history_width [expr {[$history_master getWidth] / double($dbu)}]
set history_height [expr {[$history_master getHeight] / double($dbu)}]

# Spacing around the macros
# The history pins face north into a 40 um gap under the lower bank, which has
# no pins on that side. The banks face each other across the 100 um channel.
set halo 10.0
set history_gap 40.0
set channel 100.0
set row_height 3.78
set site_width 0.48

# Stack the macros at the east side from the south edge
set history_x [expr {floor(($core_right - $history_width) / $site_width) * $site_width}]
set history_y $core_bottom
set bank_x [expr {floor(($core_right - $bank_width) / $site_width) * $site_width}]
set lower_bank_y [expr {$core_bottom + ceil(($history_height + $history_gap) / $row_height) * $row_height}]
set upper_bank_y [expr {$lower_bank_y + ceil(($bank_height + $channel) / $row_height) * $row_height}]
set channel_bottom [expr {$lower_bank_y + $bank_height}]
set channel_top $upper_bank_y

# Keep the link pins in the band north of the macros
set band_bottom [expr {$upper_bank_y + $bank_height + $halo}]
