# agc_chain constraints

# Pick the mode
# signoff sets SIGNOFF_MODE to func or shift. The flow leaves it unset and
# gets the func clocks with scan_en and scan_mode free, so that shift paths
# also get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "agc_chain.sdc: unknown mode $mode"
}

# Create the clocks
if {$mode eq "shift"} {
    set sample_period 40.0
} else {
    set sample_period 8.680
}
create_clock -name sample_clk -period $sample_period [get_ports sample_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold the test controls
# Functional mode runs with scan off and the reset synchronizers in use.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}
# Shift mode bypasses the reset synchronizers and selects the scan path of every flop.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# Set drivers and loads
# The timing views are written with SKIP_INPUT_DRIVERS set, because
# write_timing_model would count the driver into every arc that the top
# then times with its own.
if {![info exists ::env(SKIP_INPUT_DRIVERS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Apply the on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Set the port budgets
# Shift mode runs every port at the 40 ns shift period, with 20 ns outside.
set budget [dict create dec 3.8 rpt 4.2 chz 3.8 link 4.3]
if {$mode eq "shift"} {
    dict for {interface value} $budget {
        dict set budget $interface 20.0
    }
}

source /opt/signoff/sdc.tcl
set sample [at_mean_arrival sample_clk]
set ring [at_mean_arrival ring_clk]

# Decimator and channelizer ports
set_input_delay {*}$sample -max [dict get $budget dec] [get_ports {dec_valid dec_i[*] dec_q[*]}]
set_input_delay {*}$sample -min 0.0 [get_ports {dec_valid dec_i[*] dec_q[*]}]
set_input_delay {*}$sample -max [dict get $budget rpt] [get_ports {rpt_valid rpt_carrier[*] rpt_power[*]}]
set_input_delay {*}$sample -min 0.0 [get_ports {rpt_valid rpt_carrier[*] rpt_power[*]}]
set_output_delay {*}$sample -max [dict get $budget chz] [get_ports {chz_*}]
set_output_delay {*}$sample -min 0.0 [get_ports {chz_*}]

# Neighbour links on sample_clk
set_input_delay {*}$sample -max [dict get $budget link] [get_ports {east_status_in[*] west_step_in[*]}]
set_input_delay {*}$sample -min 0.0 [get_ports {east_status_in[*] west_step_in[*]}]
set_output_delay {*}$sample -max [dict get $budget link] [get_ports {west_status_out[*] east_step_out[*]}]
set_output_delay {*}$sample -min 0.0 [get_ports {west_status_out[*] east_step_out[*]}]

# Register ring on ring_clk
set ring_inputs [get_ports {ring_in_frame ring_in_data[*] ring_ret_in_frame ring_ret_in_data[*]}]
set ring_outputs [get_ports {ring_out_frame ring_out_data[*] ring_ret_out_frame ring_ret_out_data[*]}]
set_input_delay {*}$ring -max 20.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 20.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Scan chains by clock
# Chains 0, 1, 3 and 4 hold sample_clk flops, chains 2 and 5 ring_clk flops.
set sample_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4]}]
set sample_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4]}]
set ring_scan_inputs [get_ports {scan_in[2] scan_in[5]}]
set ring_scan_outputs [get_ports {scan_out[2] scan_out[5]}]
set_input_delay {*}$sample -max 20.0 $sample_scan_inputs
set_input_delay {*}$sample -min 0.0 $sample_scan_inputs
set_output_delay {*}$sample -max 20.0 $sample_scan_outputs
set_output_delay {*}$sample -min 0.0 $sample_scan_outputs
set_input_delay {*}$ring -max 20.0 $ring_scan_inputs
set_input_delay {*}$ring -min 0.0 $ring_scan_inputs
set_output_delay {*}$ring -max 20.0 $ring_scan_outputs
set_output_delay {*}$ring -min 0.0 $ring_scan_outputs

# Test controls in the flow
# The flow leaves scan_en free so that shift paths get hold repair. Give it a
# link budget so that its fanout tree is built within the sample period.
if {$mode eq "flow"} {
    set_input_delay {*}$sample -max 4.3 [get_ports {scan_en scan_mode}]
    set_input_delay {*}$sample -min 0.0 [get_ports {scan_en scan_mode}]
}

# Scan ports outside shift mode
if {$mode ne "shift"} {
    # The scan ports of the sample_clk chains carry data only while scan_en is 1,
    # which happens in shift mode alone, where both clocks run at 40 ns and the
    # 20 ns budgets hold. At 8.68 ns their setup check is false, and hold stays.
    set_false_path -setup -from $sample_scan_inputs
    # The last flop of a sample_clk chain drives its scan_out for the tester only
    # in shift mode, so setup against the 8.68 ns clock is false. Hold stays.
    set_false_path -setup -to $sample_scan_outputs
}

# Asynchronous resets
# Both resets are asserted asynchronously and released through a synchronizer,
# which in shift mode is bypassed to every flop. Bound the raw reset within one
# sample period, and drop hold because no clock launches it.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports {sample_rst_n ring_rst_n}]
# Drop hold on the reset ports, which no clock launches.
set_false_path -hold -from [get_ports {sample_rst_n ring_rst_n}]

# Ring handshake and reset crossings
# The request, the held address and data, the acknowledge, the read data and
# the reset status cross between the clocks only through two-flop synchronizers
# or registers that the synchronized request enables. Bound each crossing to
# one sample period less margin, so the held bits settle before the request is
# seen, and drop hold, which has no meaning between asynchronous clocks.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks ring_clk] -to [get_clocks sample_clk]
# Hold is dropped because ring_clk and sample_clk have no phase relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks sample_clk]
# The acknowledge, the read data and the sample-domain reset status go back to
# the ring node through synchronizers or enabled registers. Bound them alike.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks sample_clk] -to [get_clocks ring_clk]
# Hold is dropped because sample_clk and ring_clk have no phase relation.
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks ring_clk]
