# agc_chain rows and keep-outs

source [file join [file dirname [info script]] geometry.tcl]

# Cut the rows under the macros and their halos
# The kit has no tap or end-cap cells, so the halo is the only keep-out.
# The delay-bank channel keeps its rows free of any blockage, since the
# placer treated a partial blockage there as a full one and pushed the
# capture registers 300 um north of their macro pins.
cut_rows -halo_width_x $halo -halo_width_y $halo
puts [format "tapcell.tcl: rows cut %.0f um around the macros, channel from y %.2f to %.2f" \
    $halo $channel_bottom $channel_top]
