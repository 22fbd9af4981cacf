// Reset X testbench

`timescale 1ns / 1ps

module reset_x_tb;

  import agc_chain_pkg::*;

  localparam real SAMPLE_PERIOD_NS = 8.68;
  localparam real RING_PERIOD_NS   = 40.0;
  localparam real RESET_NS         = 4.0 * RING_PERIOD_NS;
  localparam int  CHECK_CYCLES     = 2000;

  // Clocks and resets
  // Start the resets high and let them fall, so that the reset reaches every
  // flop as an event. A flop behind a closed clock gate gets no clock edge
  // that would evaluate its reset otherwise.
  logic sample_clk   = 1'b0;
  logic ring_clk     = 1'b0;
  logic sample_rst_n = 1'b1;
  logic ring_rst_n   = 1'b1;
  bit   checking     = 1'b0;

  always #(SAMPLE_PERIOD_NS / 2.0) sample_clk = ~sample_clk;

  initial begin
    #3.1;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

`ifdef TOP_LEVEL

  // Top ports
  localparam int CONTROLS = 2 * NUM_CHAINS + 2;

  logic        dec_valid [NUM_CHAINS];
  logic [15:0] dec_i [NUM_CHAINS];
  logic [15:0] dec_q [NUM_CHAINS];
  logic        rpt_valid [NUM_CHAINS];
  logic [2:0]  rpt_carrier [NUM_CHAINS];
  logic [15:0] rpt_power [NUM_CHAINS];
  logic        chz_valid [NUM_CHAINS];
  logic [15:0] chz_i [NUM_CHAINS];
  logic [15:0] chz_q [NUM_CHAINS];
  logic        gain_valid [NUM_CHAINS];
  logic [2:0]  gain_carrier [NUM_CHAINS];
  logic [15:0] gain_word [NUM_CHAINS];
  logic        rf_strobe;
  logic [15:0] rf_atten;
  logic        ring_out_frame;
  logic [7:0]  ring_out_data;
  logic [2:0]  scan_out;

  agc_top dut (
    .dec0_valid        (dec_valid[0]),
    .dec0_i            (dec_i[0]),
    .dec0_q            (dec_q[0]),
    .dec1_valid        (dec_valid[1]),
    .dec1_i            (dec_i[1]),
    .dec1_q            (dec_q[1]),
    .dec2_valid        (dec_valid[2]),
    .dec2_i            (dec_i[2]),
    .dec2_q            (dec_q[2]),
    .dec3_valid        (dec_valid[3]),
    .dec3_i            (dec_i[3]),
    .dec3_q            (dec_q[3]),
    .chz0_valid        (chz_valid[0]),
    .chz0_i            (chz_i[0]),
    .chz0_q            (chz_q[0]),
    .chz0_gain_valid   (gain_valid[0]),
    .chz0_gain_carrier (gain_carrier[0]),
    .chz0_gain         (gain_word[0]),
    .chz1_valid        (chz_valid[1]),
    .chz1_i            (chz_i[1]),
    .chz1_q            (chz_q[1]),
    .chz1_gain_valid   (gain_valid[1]),
    .chz1_gain_carrier (gain_carrier[1]),
    .chz1_gain         (gain_word[1]),
    .chz2_valid        (chz_valid[2]),
    .chz2_i            (chz_i[2]),
    .chz2_q            (chz_q[2]),
    .chz2_gain_valid   (gain_valid[2]),
    .chz2_gain_carrier (gain_carrier[2]),
    .chz2_gain         (gain_word[2]),
    .chz3_valid        (chz_valid[3]),
    .chz3_i            (chz_i[3]),
    .chz3_q            (chz_q[3]),
    .chz3_gain_valid   (gain_valid[3]),
    .chz3_gain_carrier (gain_carrier[3]),
    .chz3_gain         (gain_word[3]),
    .rpt0_valid        (rpt_valid[0]),
    .rpt0_carrier      (rpt_carrier[0]),
    .rpt0_power        (rpt_power[0]),
    .rpt1_valid        (rpt_valid[1]),
    .rpt1_carrier      (rpt_carrier[1]),
    .rpt1_power        (rpt_power[1]),
    .rpt2_valid        (rpt_valid[2]),
    .rpt2_carrier      (rpt_carrier[2]),
    .rpt2_power        (rpt_power[2]),
    .rpt3_valid        (rpt_valid[3]),
    .rpt3_carrier      (rpt_carrier[3]),
    .rpt3_power        (rpt_power[3]),
    .rf_strobe         (rf_strobe),
    .rf_atten          (rf_atten),
    .ring_in_frame     (1'b0),
    .ring_in_data      (8'h00),
    .ring_out_frame    (ring_out_frame),
    .ring_out_data     (ring_out_data),
    .sample_clk        (sample_clk),
    .sample_rst_n      (sample_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (3'b000),
    .scan_out          (scan_out)
  );

  // Gather the control outputs
  logic [CONTROLS-1:0] controls;
  string control_names [CONTROLS];

  for (genvar chain = 0; chain < NUM_CHAINS; chain++) begin : g_chain
    assign controls[2 * chain]     = chz_valid[chain];
    assign controls[2 * chain + 1] = gain_valid[chain];
  end
  assign controls[2 * NUM_CHAINS]     = rf_strobe;
  assign controls[2 * NUM_CHAINS + 1] = ring_out_frame;

  initial begin
    for (int chain = 0; chain < NUM_CHAINS; chain++) begin
      control_names[2 * chain]     = $sformatf("chz%0d_valid", chain);
      control_names[2 * chain + 1] = $sformatf("chz%0d_gain_valid", chain);
    end
    control_names[2 * NUM_CHAINS]     = "rf_strobe";
    control_names[2 * NUM_CHAINS + 1] = "ring_out_frame";
  end

  // Drive samples and reports
  always @(posedge sample_clk) begin
    #0.5;
    for (int chain = 0; chain < NUM_CHAINS; chain++) begin
      dec_valid[chain]   = 1'b1;
      dec_i[chain]       = 16'($urandom);
      dec_q[chain]       = 16'($urandom);
      rpt_valid[chain]   = ($urandom % 8) == 0;
      rpt_carrier[chain] = 3'($urandom % NUM_CARRIERS);
      rpt_power[chain]   = 16'($urandom);
    end
  end

  initial begin
    for (int chain = 0; chain < NUM_CHAINS; chain++) begin
      dec_valid[chain]   = 1'b0;
      dec_i[chain]       = '0;
      dec_q[chain]       = '0;
      rpt_valid[chain]   = 1'b0;
      rpt_carrier[chain] = '0;
      rpt_power[chain]   = '0;
    end
  end

`else

  // Partition ports
  localparam int CONTROLS = 4 + 4 + 2 * 3;

  logic                    dec_valid = 1'b0;
  logic [15:0]             dec_i = '0;
  logic [15:0]             dec_q = '0;
  logic                    rpt_valid = 1'b0;
  logic [2:0]              rpt_carrier = '0;
  logic [15:0]             rpt_power = '0;
  logic                    chz_valid;
  logic [15:0]             chz_i;
  logic [15:0]             chz_q;
  logic                    chz_gain_valid;
  logic [2:0]              chz_gain_carrier;
  logic [LOOP_W-1:0]       chz_gain;
  logic [4*STATUS_W-1:0]   west_status_out;
  logic [3*NOTICE_W-1:0]   east_step_out;
  logic                    ring_out_frame;
  logic [7:0]              ring_out_data;
  logic                    ring_ret_out_frame;
  logic [7:0]              ring_ret_out_data;
  logic [5:0]              scan_out;

  agc_chain dut (
    .dec_valid          (dec_valid),
    .dec_i              (dec_i),
    .dec_q              (dec_q),
    .chz_valid          (chz_valid),
    .chz_i              (chz_i),
    .chz_q              (chz_q),
    .chz_gain_valid     (chz_gain_valid),
    .chz_gain_carrier   (chz_gain_carrier),
    .chz_gain           (chz_gain),
    .rpt_valid          (rpt_valid),
    .rpt_carrier        (rpt_carrier),
    .rpt_power          (rpt_power),
    .east_status_in     ({(3 * STATUS_W){1'b0}}),
    .west_status_out    (west_status_out),
    .west_step_in       ({(4 * NOTICE_W){1'b0}}),
    .east_step_out      (east_step_out),
    .ring_in_frame      (1'b0),
    .ring_in_data       (8'h00),
    .ring_out_frame     (ring_out_frame),
    .ring_out_data      (ring_out_data),
    .ring_ret_in_frame  (1'b0),
    .ring_ret_in_data   (8'h00),
    .ring_ret_out_frame (ring_ret_out_frame),
    .ring_ret_out_data  (ring_ret_out_data),
    .sample_clk         (sample_clk),
    .sample_rst_n       (sample_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (6'b000000),
    .scan_out           (scan_out)
  );

  // Gather the control outputs
  logic [CONTROLS-1:0] controls;
  string control_names [CONTROLS];

  assign controls[0] = chz_valid;
  assign controls[1] = chz_gain_valid;
  assign controls[2] = ring_out_frame;
  assign controls[3] = ring_ret_out_frame;

  for (genvar slot = 0; slot < 4; slot++) begin : g_status
    status_slot_t status_slot;
    assign status_slot = west_status_out[slot * STATUS_W +: STATUS_W];
    assign controls[4 + slot] = status_slot.power_valid;
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_notice
    notice_slot_t notice_slot;
    assign notice_slot = east_step_out[slot * NOTICE_W +: NOTICE_W];
    assign controls[8 + 2 * slot]     = notice_slot.delay_valid;
    assign controls[8 + 2 * slot + 1] = notice_slot.code_valid;
  end

  initial begin
    control_names[0] = "chz_valid";
    control_names[1] = "chz_gain_valid";
    control_names[2] = "ring_out_frame";
    control_names[3] = "ring_ret_out_frame";
    for (int slot = 0; slot < 4; slot++)
      control_names[4 + slot] = $sformatf("west_status_out[%0d].power_valid", slot);
    for (int slot = 0; slot < 3; slot++) begin
      control_names[8 + 2 * slot]     = $sformatf("east_step_out[%0d].delay_valid", slot);
      control_names[8 + 2 * slot + 1] = $sformatf("east_step_out[%0d].code_valid", slot);
    end
  end

  // Drive samples and reports
  always @(posedge sample_clk) begin
    #0.5;
    dec_valid   = 1'b1;
    dec_i       = 16'($urandom);
    dec_q       = 16'($urandom);
    rpt_valid   = ($urandom % 8) == 0;
    rpt_carrier = 3'($urandom % NUM_CARRIERS);
    rpt_power   = 16'($urandom);
  end

`endif

  // Check every control output on both clocks
  int failures = 0;
  int checks = 0;
  int high_checks [CONTROLS];

  task automatic check_controls(string clock_name);
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        failures++;
        if (failures <= 10)
          $display("reset_x: FAIL %s is %b at %0.2f ns (%s edge)",
                   control_names[index], controls[index], $realtime, clock_name);
      end
    end
    for (int index = 0; index < CONTROLS; index++)
      if (controls[index] === 1'b1) high_checks[index]++;
    checks++;
  endtask

  always @(negedge sample_clk) if (checking) check_controls("sample_clk");
  always @(negedge ring_clk) if (checking) check_controls("ring_clk");

  // Count the unknown outputs before reset
  function automatic int count_unknown();
    int unknown = 0;
    for (int index = 0; index < CONTROLS; index++)
      if ($isunknown(controls[index])) unknown++;
    return unknown;
  endfunction

  // Apply both resets for their minimum and release them
  initial begin
    #10.0;
    $display("reset_x: %0d of %0d control outputs unknown before reset", count_unknown(), CONTROLS);
    #0.3;
    sample_rst_n = 1'b0;
    ring_rst_n   = 1'b0;
    #(RESET_NS);
    sample_rst_n = 1'b1;
    ring_rst_n   = 1'b1;
    checking = 1'b1;
    $display("reset_x: resets released at %0.2f ns", $realtime);

    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge sample_clk);
      if (cycle % 500 == 0)
        $display("reset_x: %0d sample_clk cycles checked, %0d unknown values", cycle, failures);
    end
    @(negedge sample_clk);
    checking = 1'b0;

    for (int index = 0; index < CONTROLS; index++)
      if (high_checks[index] > 0)
        $display("reset_x: %s high in %0d of %0d checks", control_names[index], high_checks[index], checks);
    if (failures == 0 && checks > CHECK_CYCLES)
      $display("RESET_X PASS %0d checks of %0d outputs", checks, CONTROLS);
    else
      $display("RESET_X FAIL %0d unknown values in %0d checks", failures, checks);
    $finish;
  end

endmodule
