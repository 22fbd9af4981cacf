# Gain-port paths of a signed-off top

# Reads the netlist and parasitics that a signoff run of agc_top exported
# (layout/final.odb, parasitics/CORNER.spef) and prints the worst slack into
# the gain-port registers and ports, for the run records. PATHS_DIR names the
# signoff run's folder and PATHS_CORNER the corner (slow or fast).
set root [file normalize [file join [file dirname [info script]] ..]]
set run $::env(PATHS_DIR)
set corner $::env(PATHS_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C slow} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C fast}]
if {![dict exists $views $corner]} {
    error "gain_port_paths: unknown corner $corner"
}
lassign [dict get $views $corner] cell_view macro_view spef_name chain_view
foreach file [list $run/layout/final.odb $run/parasitics/$spef_name.spef] {
    if {![file exists $file]} {
        error "gain_port_paths: $file is missing"
    }
}

# Load the corner
read_liberty $platform/lib/$cell_view.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty $root/build/macros/lib/${macro}_$macro_view.lib
}
read_liberty $root/build/agc_chain/results/ihp-sg13g2/agc_chain/eco/agc_chain_$chain_view.lib
read_db $run/layout/final.odb
read_spef $run/parasitics/$spef_name.spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $root/constraints/agc_top.sdc
read_sdc $root/constraints/agc_top_views.sdc
set_propagated_clock [all_clocks]

# Report the worst path into each group, and out of the rf_strobe register
# The chz* ports are the other outputs with a port budget.
set code_valid {}
foreach pin [get_pins -hierarchical {u_coordinator.notice_slots*/D}] {
    if {[regexp {notice_slots\[(4|21|38|55)\]} [get_full_name $pin]]} {
        lappend code_valid $pin
    }
}
set groups [dict create \
    "rf_strobe D" [list -to [get_pins -hierarchical {u_coordinator.rf_strobe*/D}]] \
    "rf_atten D" [list -to [get_pins -hierarchical {u_coordinator.rf_atten*/D}]] \
    "code_valid D" [list -to $code_valid] \
    "entry_q D" [list -to [get_pins -hierarchical {u_coordinator.entry_q*/D}]] \
    "rf_* ports" [list -to [get_ports {rf_strobe rf_atten*}]] \
    "chz* ports" [list -to [get_ports chz*]] \
    "rf_strobe Q" [list -from [get_cells -hierarchical {u_coordinator.rf_strobe*}]]]
set kind [expr {$corner eq "slow" ? "max" : "min"}]
dict for {name selection} $groups {
    if {![llength [lindex $selection 1]]} {
        error "gain_port_paths: no pin in the group $name"
    }
    set path [lindex [find_timing_paths {*}$selection -path_delay $kind -group_path_count 1] 0]
    if {$path eq ""} {
        error "gain_port_paths: no $kind path to $name"
    }
    puts [format "gain_port_paths: %s %s %-12s slack %7.3f ns, %s to %s" $corner \
        [expr {$kind eq "max" ? "setup" : "hold"}] $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
