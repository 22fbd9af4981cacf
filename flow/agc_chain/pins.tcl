# agc_chain pin placement

source [file join [file dirname [info script]] geometry.tcl]

set vertical_pitch 0.48
set horizontal_pitch 0.42

# Collect the ports by name
set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
}
proc ports_matching {ports pattern} {
    return [lsort -dictionary [lsearch -all -inline -regexp $ports $pattern]]
}

# Place a row of pins on the south or north edge from x onwards
proc place_row {names edge x pitch} {
    upvar die_bottom die_bottom die_top die_top vertical_pitch vertical_pitch
    set y [expr {$edge eq "south" ? $die_bottom : $die_top}]
    foreach name $names {
        set x [expr {round($x / $vertical_pitch) * $vertical_pitch}]
        place_pin -pin_name $name -layer Metal2 -location [list $x $y] \
            -pin_size {0.2 0.8} -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

# Put decimator samples below the input registers
set decimator [concat [ports_matching $ports {^dec_valid$}] [ports_matching $ports {^dec_i\[}] \
    [ports_matching $ports {^dec_q\[}]]
place_row $decimator south [expr {$core_left + 60.0}] 2.88

# Put clocks, resets and test controls at the centre of the south edge
set centre [expr {($die_left + $die_right) / 2.0}]
place_row {scan_mode sample_rst_n sample_clk} south [expr {$centre - 24.0}] 12.0
place_row {ring_clk ring_rst_n scan_en} south [expr {$centre + 12.0}] 12.0

# Put channelizer outputs and power reports on the north edge
set samples [concat [ports_matching $ports {^chz_valid$}] [ports_matching $ports {^chz_i\[}] \
    [ports_matching $ports {^chz_q\[}]]
set gains [concat [ports_matching $ports {^chz_gain_valid$}] [ports_matching $ports {^chz_gain_carrier\[}] \
    [ports_matching $ports {^chz_gain\[}]]
set reports [concat [ports_matching $ports {^rpt_valid$}] [ports_matching $ports {^rpt_carrier\[}] \
    [ports_matching $ports {^rpt_power\[}]]
place_row $reports north [expr {$core_left + 60.0}] 2.88
place_row $gains north [expr {$core_left + 140.0}] 2.88
place_row $samples north [expr {$bank_x - 180.0}] 2.88

# Pair the link pins across the partition
# A net between neighbours runs straight across the channel, so each west pin
# sits at the height of the east pin that it meets on the next partition.
set pairs {}
foreach west [ports_matching $ports {^west_status_out\[}] {
    set east [string map {west_status_out east_status_in} $west]
    lappend pairs [list $west [expr {$east in $ports ? $east : ""}]]
}
foreach west [ports_matching $ports {^west_step_in\[}] {
    set east [string map {west_step_in east_step_out} $west]
    lappend pairs [list $west [expr {$east in $ports ? $east : ""}]]
}
foreach west [concat ring_in_frame [ports_matching $ports {^ring_in_data\[}]] {
    lappend pairs [list $west [string map {ring_in ring_out} $west]]
}
foreach west [concat ring_ret_out_frame [ports_matching $ports {^ring_ret_out_data\[}]] {
    lappend pairs [list $west [string map {ring_ret_out ring_ret_in} $west]]
}
foreach chain {0 1 2} {
    lappend pairs [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    lappend pairs [list "scan_out\[[expr {$chain + 3}]\]" "scan_in\[[expr {$chain + 3}]\]"]
}

# Spread the pairs down the northern band
set pitch [expr {3 * $horizontal_pitch}]
set y [expr {$core_top - 20.0}]
foreach pair $pairs {
    lassign $pair west east
    set y [expr {round($y / $horizontal_pitch) * $horizontal_pitch}]
    if {$y < $band_bottom} {
        error "pins.tcl: the link pins reach below the northern band at $west"
    }
    place_pin -pin_name $west -layer Metal3 -location [list $die_left $y] \
        -pin_size {0.8 0.2} -force_to_die_boundary
    if {$east ne ""} {
        place_pin -pin_name $east -layer Metal3 -location [list $die_right $y] \
            -pin_size {0.8 0.2} -force_to_die_boundary
    }
    set y [expr {$y - $pitch}]
}

# Fail on any port left unplaced
set unplaced {}
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins.tcl: no place for [llength $unplaced] ports: [lrange $unplaced 0 9]"
}
puts "pins.tcl: [llength $ports] pins placed, links down to y [format %.2f $y]"
