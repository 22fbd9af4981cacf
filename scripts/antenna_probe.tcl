# Antenna checker on a routed top with a given partition abstract

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros [file normalize [file join [file dirname [info script]] ../build/macros/lef]]
set out $::env(PROBE_OUT)
file mkdir $out

# Read the kit, the event log and the partition abstract under test
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $macros/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $::env(PROBE_CHAIN_LEF)
read_def $::env(PROBE_DEF)
set block [ord::get_db_block]

# Remove the partition-edge diodes of antennas.tcl
set removed 0
foreach inst [$block getInsts] {
    if {[string match partition_antenna_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "antenna_probe: removed $removed partition-edge diodes"

# Check every net, then the nets under study in detail
check_antennas -report_file $out/all.rpt -report_violating_nets
foreach name [split $::env(PROBE_NETS)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "antenna_probe: FAIL net $name not found"
        exit 1
    }
    check_antennas -net $name -verbose -report_file $out/[string map {/ _ [ _ ] _} $name].rpt
}
