# agc_top power grid

source [file join [file dirname [info script]] geometry.tcl]

# Connect cell, macro and partition supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid
# Metal1 rails feed the rows of the top region, the bands and the channels.
# TopMetal1 strap pairs run at a sixteenth of the partition pitch, offset so
# that one pair lies in the middle of every channel. Those over a partition
# stop at its obstruction and feed the band rails from the ring. TopMetal2
# carries the grid across the partitions.
set strap_pitch [expr {$chain_pitch / 16.0}]
set strap_width 2.2
set strap_spacing 4.0
set channel_centre [expr {[lindex $chain_x 0] - $channel / 2.0}]
set strap_offset [expr {fmod($channel_centre - $core_left - $strap_width - $strap_spacing / 2.0, $strap_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 1.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 30.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the event log supply pins with Metal5
# Its VDD!, VDDARRAY! and VSS! pins run upright on Metal4.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.16 -offset 5.04
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Join the partition TopMetal1 supply pins from TopMetal2
define_pdn_grid -name partition -macro -cells agc_chain -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
puts [format "pdn.tcl: TopMetal1 straps every %.2f um from offset %.2f" $strap_pitch $strap_offset]
