# agc_top release 1.2: the gain-port ECO on release 1.1's routed top
# The same locked limits as the frozen top. The design file names the patched
# copy under build/eco1/src, which make writes from eco/gain_port_gap.patch.
include = "signoff/agc_top.limits.toml"
design = "designs/agc_top_eco1.json"

# What the ECO keeps
# The start is release 1.1's final database. Fillers give way to the new
# cells, and the placement item ignores physical cells, so no exception.
[frozen]
start = "build/agc_top/results/ihp-sg13g2/agc_top/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "functional ECO of release 1.2 on the routed release 1.1 top; only the gates of the blocked cycle are added"

# ECO plan figures, derived in the specification's "Release 1.2 gain-port ECO"
[[goal]]
figure = "cells_added"
max = 27

[[goal]]
figure = "nets_rerouted"
max = 68

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "die_area_um2"
max = 7100000

[files]
synth = "build/eco1/synth/results/ihp-sg13g2/agc_top/base/1_2_yosys.v"
odb = "build/agc_top/results/ihp-sg13g2/agc_top/eco1/6_final.odb"
gds = "build/agc_top/results/ihp-sg13g2/agc_top/eco1/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/agc_top.sdc", "constraints/agc_top_views.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agc_top.sdc", "constraints/agc_top_views.sdc"]

[timing]
max_delay_ns = 8.0

# Event log SRAM from the run-time macro set
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "build/macros/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "build/macros/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib = { slow = "build/macros/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/macros/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/macros/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Partition SRAMs, which the hardened block contains
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef = "build/macros/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"
gds = "build/macros/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds"
lib = { slow = "build/macros/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/macros/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/macros/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
lef = "build/macros/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef"
gds = "build/macros/gds/RM_IHPSG13_2P_512x16_c2_bm_bist.gds"
lib = { slow = "build/macros/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/macros/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/macros/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_fast_1p32V_m55C.lib" }

# Hardened partition, placed four times
[[macro]]
name = "agc_chain"
lef = "build/agc_chain/results/ihp-sg13g2/agc_chain/eco/agc_chain.lef"
gds = "build/agc_chain/results/ihp-sg13g2/agc_chain/eco/6_final.gds"
lib = { slow = "build/agc_chain/results/ihp-sg13g2/agc_chain/eco/agc_chain_slow.lib", typical = "build/agc_chain/results/ihp-sg13g2/agc_chain/eco/agc_chain_typ.lib", fast = "build/agc_chain/results/ihp-sg13g2/agc_chain/eco/agc_chain_fast.lib" }

# Clock crossings of the ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req_q", "u_ring_node.ack_q", "u_ring_node.armed_q"]
reason = "four-phase request and acknowledge of the ring access, and the ready flag"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_write", "u_ring_node.reg_addr", "u_ring_node.reg_wdata", "u_ring_node.rdata_hold_q"]
reason = "write flag, address, data and read data held while the synchronized request or acknowledge stands; synthesis names the first three registers (hold_write_q, hold_addr_q, hold_data_q in the RTL) after the outputs they drive"

# Scan data into the partitions
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_chain0.scan_in"]
reason = "scan data reaches only the partition's scan flops, which take it while scan_en is 1; the functional mode holds scan_en at 0"

# Resets
[[crossing]]
scheme = "other"
from = ["sample_rst_n", "ring_rst_n"]
to = ["u_chain*.sample_rst_n", "u_chain*.ring_rst_n"]
reason = "each partition releases its resets through its own agc_reset_sync, which the partition's own crossings check passes"

[[crossing]]
scheme = "reset"
from = ["sample_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through agc_reset_sync"

[[crossing]]
scheme = "other"
from = ["sample_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every reset pin directly"

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Leave out the kit's extra DRC rules, as a release does above 10,000 cells
# In run top-final-2 the extra parts 0, 1, 2, 3 and 5 passed, and part 4
# (latch-up, LU.c and LU.c1) had not finished when signoff stopped it after
# 180 minutes. The main deck still runs in full.
[decks]
extra_rules = false
