# Fanout limit check without antenna diodes

# List the drivers over their Liberty fanout limit
# STA finds the drivers over the limit that their Liberty gives. Their loads
# are then counted again without the antenna diodes, which add capacitance but
# no fanout. A partition's outputs have no limit in its view.
proc fanout_drivers {report} {
    report_check_types -max_fanout -violators > $report
    set channel [open $report]
    set drivers {}
    foreach line [split [read $channel] "\n"] {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name limit fanout]} {
            continue
        }
        set pins [get_pins -quiet $name]
        set net [sta::sta_to_db_net [get_nets -of_objects [expr {[llength $pins] ? $pins : [get_ports $name]}]]]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                incr loads
            }
        }
        puts "fanout.tcl: $name has $loads loads besides antenna diodes, $fanout in STA, limit $limit"
        if {$loads > $limit} {
            lappend drivers $name
        }
    }
    close $channel
    return $drivers
}
