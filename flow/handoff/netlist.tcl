# Hand-off netlists of one level

read_db $::env(HANDOFF_DB)
set design [[ord::get_db_block] getName]
set out $::env(HANDOFF_DIR)

# Find the cells without signal pins
# Fill, decap and tap cells stay in the supply netlist for LVS and leave the
# logic netlist, as in the flow's own 6_final.v.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}

# Write both netlists
write_verilog -remove_cells $physical $out/$design.v
puts "netlist.tcl: wrote $out/$design.v"
write_verilog -include_pwr_gnd $out/${design}_pg.v
puts "netlist.tcl: wrote $out/${design}_pg.v"
