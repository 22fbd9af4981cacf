# agc_top antenna ECO on the routed database

# The event log SRAM's LEF gives its outputs no diffusion, and the kit's
# antenna deck counts a driver that only a higher metal joins. The stricter
# deck found A_DOUT[54] routed on Metal5 and TopMetal1 to a flop at a ratio
# of 286, so every gate that the SRAM drives gets a diode beside it.
set database $::env(ANTENNA_DB)
set out_dir $::env(ANTENNA_RESULTS)
set report_dir $::env(ANTENNA_REPORTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $database
set block [ord::get_db_block]
file mkdir $out_dir $report_dir

# Take the fillers out and hold every placed cell
remove_fillers
source $platform/setRC.tcl
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# Add a diode beside each gate on an SRAM output
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
set nets {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "agc_chain"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            set gate [$load getInst]
            if {![$load isInputSignal] || [[$gate getMaster] isBlock] ||
                [[$gate getMaster] getName] eq "sg13g2_antennanp"} {
                continue
            }
            set diode [odb::dbInst_create $block $diode_master sram_antenna_$count]
            lassign [$gate getLocation] x y
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            dict set nets [$net getName] $net
            incr count
        }
    }
}
puts "antenna_eco.tcl: $count diodes on [dict size $nets] SRAM output nets"
if {$count == 0} {
    error "antenna_eco.tcl: no SRAM output net found"
}

# Legalize the diodes alone and reroute their nets
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
global_connect
detailed_route -output_drc $report_dir/antenna_eco_drc.rpt -verbose 1
set channel [open $report_dir/antenna_eco_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
if {$markers} {
    error "antenna_eco.tcl: detailed routing left $markers markers"
}
set violations [check_antennas]
puts "antenna_eco.tcl: check_antennas reports $violations nets"
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement

# Write the database for the final stage of the antenna variant
write_db $out_dir/6_1_fill.odb
file copy -force [file rootname $database].sdc $out_dir/6_1_fill.sdc
puts "antenna_eco.tcl: wrote $out_dir/6_1_fill.odb"
