# agc_top settings for the ECO and its extraction

set design agc_top
set results [expr {[info exists ::env(TOP_RESULTS)] ? $::env(TOP_RESULTS) : \
    "$root/build/agc_top/results/ihp-sg13g2/agc_top/base"}]
set sdc $root/constraints/agc_top.sdc
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set chain_views [expr {[info exists ::env(CHAIN_VIEWS)] ? $::env(CHAIN_VIEWS) : \
    "$root/build/agc_chain/results/ihp-sg13g2/agc_chain/eco"}]
set joined_lef $chain_views/agc_chain.lef

# Read the macro and partition views of one corner
proc read_design_views {corner macro_view} {
    read_liberty -corner $corner $::root/build/macros/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$macro_view.lib
    read_liberty -corner $corner $::chain_views/agc_chain_$corner.lib
}

# Report the partition and macro outputs over their capacitance limit too
# In this OpenSTA, report_check_types -violators lists no capacitance
# violator, while a check of the one net shows it (run respin-1: an output of
# the event log at 64.94 fF against 64, which signoff failed). The wrapper
# appends the check of every net that a macro or partition output drives.
if {[info commands report_check_types_sta] eq ""} {
    rename report_check_types report_check_types_sta
}
proc report_check_types {args} {
    set file ""
    set index [lsearch -exact $args ">"]
    if {$index >= 0} {
        set file [lindex $args [expr {$index + 1}]]
        set args [lreplace $args $index [expr {$index + 1}]]
    }
    if {$file ne ""} {
        sta::redirect_file_begin $file
    }
    report_check_types_sta {*}$args
    if {"-violators" in $args && "-max_capacitance" in $args} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    report_check_types_sta -max_capacitance -net [get_nets [[$iterm getNet] getName]] -format end
                }
            }
        }
    }
    if {$file ne ""} {
        sta::redirect_file_end
    }
}
