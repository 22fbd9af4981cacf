# Parasitics of one level at one corner

# Load the corner's cells, macros and the final database
# VIEW_CORNER names the corner, and each session loads only that one, so that
# no corner's clock-to-output leaks into another's view.
# ECO_DESIGN_TCL names the level's settings: design, results, sdc, fill_cells
# and read_design_views.
set root [file normalize [file join [file dirname [info script]] ../..]]
source $::env(ECO_DESIGN_TCL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(VIEW_CORNER)
set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.12}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C 1.0}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
if {![dict exists $corners $corner]} {
    error "extract.tcl: unknown corner $corner"
}
lassign [dict get $corners $corner] cell_view macro_view capacitance_scale
define_corners $corner
read_liberty -corner $corner $platform/lib/$cell_view.lib
read_design_views $corner $macro_view
set database [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$results/6_final.odb"}]
read_db $database

# Restore the cut resistances of the technology LEF
# The flow's setRC.tcl stores 2 ohm a cut in the database, ten times too low.
set tech [ord::get_db_tech]
dict for {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
}

# Extract with the kit's rules and spread the capacitance for the corner
# The rules are nominal. Sign-off takes 12% more capacitance at the slow
# corner and 12% less at the fast one, and so does this.
set spef_dir [file join [file dirname $results] views [file tail $results]]
if {[info exists ::env(EXTRACT_DIR)]} {
    set spef_dir $::env(EXTRACT_DIR)
}
file mkdir $spef_dir
set spef $spef_dir/${design}_$corner.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $spef.raw
    set channel [open $spef.raw]
    set text [read $channel]
    close $channel
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
        error "extract.tcl: $spef.raw has no *C_UNIT 1 PF line"
    }
    regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale PF" text
    set channel [open $spef w]
    puts -nonewline $channel $text
    close $channel
    file delete $spef.raw
    puts "extract.tcl: wrote $spef"
}
