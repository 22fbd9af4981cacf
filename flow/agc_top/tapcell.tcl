# agc_top rows and keep-outs

source [file join [file dirname [info script]] geometry.tcl]

# Cut the rows under the partitions, the event log and their halos
# The kit has no tap or end-cap cells, so the halo is the only keep-out.
cut_rows -halo_width_x $halo -halo_width_y $halo
puts [format "tapcell.tcl: rows cut %.2f um around the macros" $halo]

# Antenna diodes beside the driven inputs of the event log's SRAM, fixed before placement
source [file join [file dirname [info script]] ../common/macro_diodes.tcl]
place_macro_diodes RM_IHPSG13_*
