include = "signoff/agc_chain.limits.toml"
design = "designs/agc_chain.json"

[files]
synth = "build/agc_chain/results/ihp-sg13g2/agc_chain/base/1_2_yosys.v"
odb = "build/agc_chain/results/ihp-sg13g2/agc_chain/eco/6_final.odb"
gds = "build/agc_chain/results/ihp-sg13g2/agc_chain/eco/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/agc_chain.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agc_chain.sdc"]

[timing]
max_delay_ns = 8.0

# Port budgets derived from the top's, see the constraints document
[[timing.port]]
name = ["dec*"]
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = ["rpt*"]
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["chz*"]
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["east_status_in*", "west_step_in*"]
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = ["west_status_out*", "east_step_out*"]
modes = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# SRAMs from the run-time macro set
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

# Carrier number of the gain word
[[allow]]
what = "constant_output"
names = ["chz_gain_carrier[1]", "chz_gain_carrier[2]"]
reason = "the port carries a carrier number 0 to 7 as the interface fixes it, and with NUM_CARRIERS = 2 its upper bits are always 0"

# Clock crossings of the ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req_q", "u_ring_node.ack_q", "u_ring_node.armed_q"]
reason = "four-phase request and acknowledge of the ring access, and the ready flag"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_write", "u_ring_node.reg_addr", "u_ring_node.reg_wdata", "u_ring_node.rdata_hold_q"]
reason = "write flag, address, data and read data held while the synchronized request or acknowledge stands; synthesis names the first three registers (hold_write_q, hold_addr_q, hold_data_q in the RTL) after the outputs they drive"

# Resets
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

# Event-log SRAM of the top, which the chain's bench also simulates
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
