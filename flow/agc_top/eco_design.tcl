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
