# agc_top constants of the partition views

# Hold the partitions' constant outputs
# Each partition drives chz_gain_carrier[2:1] from tie cells, since two carriers
# need only bit 0. Its timing view has no arc for them, so without this they
# read as unclocked at the top.
set_case_analysis 0 [get_pins {u_chain*/chz_gain_carrier[1] u_chain*/chz_gain_carrier[2]}]
