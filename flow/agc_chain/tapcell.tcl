# agc_chain rows and keep-outs

source [file join [file dirname [info script]] geometry.tcl]

# Cut the rows under the macros and their halos
# The kit has no tap or end-cap cells, so the halo is the only keep-out.
cut_rows -halo_width_x $halo -halo_width_y $halo
puts [format "tapcell.tcl: rows cut %.0f um around the macros, channel from y %.2f to %.2f" \
    $halo $channel_bottom $channel_top]

# Keep the middle of the delay-bank channel free of cells
# Logic placed there reaches the north band only round the upper bank's west
# end, since the bank blocks Metal2 to Metal4. In run outline-1 such nets ran
# 900 to 1,100 um and broke slew and the ring read path. Five rows along each
# bank's pin edge stay open for the write, capture and select registers and
# the tie-offs. A partial blockage over the whole channel had pushed the
# capture registers away from their pins, so this one is hard and leaves the
# pin rows alone.
set strip [expr {5 * $row_height}]
set keepout_bottom [expr {$core_bottom + ceil(($channel_bottom + $halo + $strip - $core_bottom) / $row_height - 1e-6) * $row_height}]
set keepout_top [expr {$core_bottom + floor(($channel_top - $halo - $strip - $core_bottom) / $row_height + 1e-6) * $row_height}]
odb::dbBlockage_create $block [expr {round($bank_x * $dbu)}] [expr {round($keepout_bottom * $dbu)}] \
    [expr {round($core_right * $dbu)}] [expr {round($keepout_top * $dbu)}]
puts [format "tapcell.tcl: channel kept free from x %.2f, y %.2f to %.2f" $bank_x $keepout_bottom $keepout_top]

# Antenna diodes beside the SRAMs' driven inputs, fixed before placement
source [file join [file dirname [info script]] ../common/macro_diodes.tcl]
place_macro_diodes RM_IHPSG13_*
