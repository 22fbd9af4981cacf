# agc_chain placement report

set root [file normalize [file join [file dirname [info script]] ../..]]
set results $root/build/agc_chain/results/ihp-sg13g2/agc_chain/base
set out $root/build/agc_chain/place_report
file mkdir $out
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros $root/build/macros/lib

# Load both corners and the placed database
define_corners slow fast
foreach lib [concat $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $macros/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
        $macros/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib] {
    read_liberty -corner slow $lib
}
foreach lib [concat $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $macros/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
        $macros/RM_IHPSG13_2P_512x16_c2_bm_bist_fast_1p32V_m55C.lib] {
    read_liberty -corner fast $lib
}
set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$results/3_6_place_repair_timing.odb"}]
read_db $database

# Read the func mode constraints
# Functional mode holds scan_en at 0, which is the mode the slack target is for.
set ::env(SIGNOFF_MODE) func
read_sdc $root/constraints/agc_chain.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
puts "report_place: $database in func mode"

# Report setup and hold at each corner
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -scenes $corner -path_delay $delay -sort_by_slack] 0]
        puts [format "report_place: %s %s WNS %.3f ns, %s to %s" $corner $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
report_tns -max -digits 3
report_tns -min -digits 3

# List the ten worst setup paths at the slow corner
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format end > $out/worst_endpoints.txt
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {input_pin slew cap fanout} -digits 3 > $out/worst_paths.txt
puts "report_place: worst paths in $out/worst_paths.txt"

# Report the macro read and write paths
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set outputs [get_pins -quiet "$name/*DOUT*"]
    set inputs [get_pins -quiet [list "$name/*ADDR*" "$name/*DIN*" "$name/*MEN" "$name/*WEN" "$name/*REN"]]
    foreach {label pins option} [list read $outputs -through write $inputs -to] {
        if {![llength $pins]} {
            continue
        }
        set path [find_timing_paths -scenes slow -path_delay max -sort_by_slack $option $pins]
        if {[llength $path]} {
            set path [lindex $path 0]
            puts [format "report_place: %s %s slack %.3f ns, %s to %s" $name $label [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}

# Measure the cell density in the delay-bank channel
source [file join [file dirname [info script]] geometry.tcl]
set channel_left [expr {$bank_x * $dbu}]
set channel_right [expr {$core_right * $dbu}]
set channel_low [expr {($channel_bottom + $halo) * $dbu}]
set channel_high [expr {($channel_top - $halo) * $dbu}]
set used 0.0
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $channel_left && $x < $channel_right && $y >= $channel_low && $y < $channel_high} {
        set master [$inst getMaster]
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        incr count
    }
}
set area [expr {double($channel_right - $channel_left) * ($channel_high - $channel_low)}]
puts [format "report_place: channel density %.1f%% (%d cells in %.0f um2 between the keep-outs)" \
    [expr {100.0 * $used / $area}] $count [expr {$area / $dbu / $dbu}]]

# Estimate congestion with a global route
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
puts "report_place: congestion report in $out/congestion.rpt"

# Write a DEF for the layout picture
write_def $out/placed.def
