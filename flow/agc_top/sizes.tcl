# agc_top margins and bands

set site_width 0.48
set row_height 3.78
set aspect 5.0

# Keep room for the supply ring between die and core
set margin_x 15.36
set margin_y 15.12

# Size the bands around the partition row
# The south band carries both clock trunks and the decimator port buffers,
# the north band the channelizer and report port buffers. The strip east of
# u_chain3 holds the tie-offs and antenna cells of its east edge.
set south_band [expr {9 * $row_height}]
set north_band [expr {6 * $row_height}]
set channel 38.40
set east_strip 38.40
set halo 4.80

# Keep the event log near the west edge
# The west pins all lie below it, and the room east of it carries u_chain0's
# west links, which turn south round it.
set log_west_margin 4.80
set log_north_margin 20.0
