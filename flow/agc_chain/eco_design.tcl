# agc_chain settings for the ECO and its extraction

set design agc_chain
set results [expr {[info exists ::env(CHAIN_RESULTS)] ? $::env(CHAIN_RESULTS) : \
    "$root/build/agc_chain/results/ihp-sg13g2/agc_chain/base"}]
set sdc $root/constraints/agc_chain.sdc
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set macro_dir [expr {[info exists ::env(MACRO_DIR)] ? $::env(MACRO_DIR) : "$root/build/macros"}]

# Read the macro views of one corner
proc read_design_views {corner macro_view} {
    foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
        read_liberty -corner $corner $::macro_dir/lib/${macro}_$macro_view.lib
    }
}
