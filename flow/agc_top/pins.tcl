# agc_top pin placement

source [file join [file dirname [info script]] geometry.tcl]

set horizontal_pitch 0.42

# Put each sample and report pin straight below or above its partition pin
# A decimator or channelizer net is then one vertical Metal2 wire across the
# band, with the port buffer on its way.
set placed 0
for {set index 0} {$index < 4} {incr index} {
    set x [lindex $chain_x $index]
    foreach mterm [$chain_master getMTerms] {
        set name [$mterm getName]
        if {![regexp {^(dec|chz|rpt)_(.*)$} $name -> interface rest]} {
            continue
        }
        set port "${interface}${index}_$rest"
        if {[$block findBTerm $port] eq "NULL"} {
            error "pins.tcl: partition pin $name has no port $port"
        }
        lassign [terminal_centre $chain_master $name $x $chain_y] pin_x
        set edge_y [expr {$interface eq "dec" ? $die_bottom : $die_top}]
        place_pin -pin_name $port -layer Metal2 -location [list $pin_x $edge_y] \
            -pin_size {0.2 0.8} -force_to_die_boundary
        incr placed
    }
}

# Put a group of pins on the west edge from y upwards
proc place_west {names y pitch} {
    upvar die_left die_left horizontal_pitch horizontal_pitch
    foreach name $names {
        set y [expr {round($y / $horizontal_pitch) * $horizontal_pitch}]
        place_pin -pin_name $name -layer Metal3 -location [list $die_left $y] \
            -pin_size {0.8 0.2} -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
    return $y
}

# Collect the west ports by name
set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
}
proc ports_matching {ports pattern} {
    return [lsort -dictionary [lsearch -all -inline -regexp $ports $pattern]]
}

# Bring the clocks in at the heights of their trunks
# clock_trunks.tcl starts the trunks on rows 1 and 5 of the south band.
place_west sample_clk [expr {$core_bottom + 1.5 * $row_height}] 0
place_west ring_clk [expr {$core_bottom + 5.5 * $row_height}] 0

# Put resets, test controls, scan, the ring and the gain port above the band
set y [expr {$chain_y + 20.0}]
set y [place_west {sample_rst_n ring_rst_n scan_mode scan_en} $y 6.3]
set scan [concat [ports_matching $ports {^scan_in\[}] [ports_matching $ports {^scan_out\[}]]
set y [place_west $scan [expr {$y + 20.0}] 2.52]
set ring [concat ring_in_frame [ports_matching $ports {^ring_in_data\[}] \
    ring_out_frame [ports_matching $ports {^ring_out_data\[}]]
set y [place_west $ring [expr {$y + 20.0}] 2.52]
set gain [concat rf_strobe [ports_matching $ports {^rf_atten\[}]]
set y [place_west $gain [expr {($chain_y + $core_top) / 2.0 - 40.0}] 2.52]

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
puts "pins.tcl: $placed partition pins mirrored on the south and north edges, west pins up to y [format %.2f $y]"
