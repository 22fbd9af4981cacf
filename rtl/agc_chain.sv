// Antenna chain partition

module agc_chain
  import agc_chain_pkg::*;
(
  input  logic                       dec_valid,
  input  logic [SAMPLE_W-1:0]        dec_i,
  input  logic [SAMPLE_W-1:0]        dec_q,
  output logic                       chz_valid,
  output logic [SAMPLE_W-1:0]        chz_i,
  output logic [SAMPLE_W-1:0]        chz_q,
  output logic                       chz_gain_valid,
  output logic [2:0]                 chz_gain_carrier,
  output logic [LOOP_W-1:0]          chz_gain,
  input  logic                       rpt_valid,
  input  logic [2:0]                 rpt_carrier,
  input  logic [POWER_W-1:0]         rpt_power,
  input  logic [3*STATUS_W-1:0]      east_status_in,
  output logic [4*STATUS_W-1:0]      west_status_out,
  input  logic [4*NOTICE_W-1:0]      west_step_in,
  output logic [3*NOTICE_W-1:0]      east_step_out,
  input  logic                       ring_in_frame,
  input  logic [7:0]                 ring_in_data,
  output logic                       ring_out_frame,
  output logic [7:0]                 ring_out_data,
  input  logic                       ring_ret_in_frame,
  input  logic [7:0]                 ring_ret_in_data,
  output logic                       ring_ret_out_frame,
  output logic [7:0]                 ring_ret_out_data,
  input  logic                       sample_clk,
  input  logic                       sample_rst_n,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       scan_mode,
  input  logic                       scan_en,
  input  logic [5:0]                 scan_in,
  output logic [5:0]                 scan_out
);

  localparam int NUM_CODES = 1 << CODE_W;
  localparam int COUNT_W   = $clog2(QUEUE_DEPTH + 1);

  logic                                sample_rst_sync_n;
  logic                                ring_rst_sync_n;
  logic                                dec_valid_q;
  logic [SAMPLE_W-1:0]                 dec_i_q;
  logic [SAMPLE_W-1:0]                 dec_q_q;
  logic                                rpt_valid_q;
  logic [2:0]                          rpt_carrier_q;
  logic [POWER_W-1:0]                  rpt_power_q;
  logic [4*NOTICE_W-1:0]               notice_q;
  notice_slot_t                        notice;
  logic [3*STATUS_W-1:0]               east_status_q;
  status_slot_t                        own_status;
  logic                                ret_frame_q;
  logic [7:0]                          ret_data_q;
  logic                                delayed_valid;
  logic [SAMPLE_W-1:0]                 delayed_i;
  logic [SAMPLE_W-1:0]                 delayed_q;
  logic                                filled;
  logic [DELAY_W-1:0]                  delay;
  logic                                attack;
  logic [3:0]                          attack_size;
  logic                                loud;
  logic                                power_valid;
  logic [POWER_W-1:0]                  power;
  logic [CODE_W-1:0]                   power_code;
  logic [15:0]                         peak;
  logic [8:0]                          hist_ptr;
  logic                                hist_rd_req;
  logic [8:0]                          hist_rd_addr;
  logic                                hist_rd_ack;
  logic [15:0]                         hist_rd_data;
  logic                                window_restart;
  logic [CODE_W-1:0]                   code_at_input;
  logic                                gain_load;
  logic [GAIN_W-1:0]                   gain_value;
  logic                                hold_start;
  logic                                comp_ready;
  logic                                report_ready;
  logic [CODE_W-1:0]                   wanted;
  logic                                busy;
  logic [CODE_W-1:0]                   code_at_mult;
  logic [COUNT_W-1:0]                  queue_count;
  logic                                reg_req;
  logic                                reg_write;
  logic [RING_ADDR_W-1:0]              reg_addr;
  logic [RING_DATA_W-1:0]              reg_wdata;
  logic                                reg_ack;
  logic [RING_DATA_W-1:0]              reg_rdata;
  logic [15:0]                         thr_high;
  logic [15:0]                         thr_low;
  logic [15:0]                         attack_hold;
  logic [15:0]                         release_hold;
  logic [3:0]                          window_log2;
  logic [7:0]                          analog_latency;
  logic [15:0]                         loop_hold;
  logic [2:0]                          loop_shift;
  logic [NUM_CODES-1:0][GAIN_W-1:0]    comp_table;
  logic [NUM_CARRIERS-1:0][7:0]        loop_target;
  logic [NUM_CARRIERS-1:0][11:0]       loop_acc;
  logic                                report_valid;
  logic [NUM_CARRIERS-1:0]             loop_valid;
  logic [NUM_CARRIERS-1:0][LOOP_W-1:0] loop_gain;
  logic                                gain_valid_q;
  logic [2:0]                          gain_carrier_q;
  logic [LOOP_W-1:0]                   gain_q;
  logic [2:0]                          carrier_any;
  logic [LOOP_W-1:0]                   gain_any;

  // Synchronize the resets
  agc_reset_sync u_sample_reset (
    .clk       (sample_clk),
    .rst_n_in  (sample_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (sample_rst_sync_n)
  );

  agc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // Register the inputs at the pins
  always_ff @(posedge sample_clk or negedge sample_rst_sync_n) begin
    if (!sample_rst_sync_n) begin
      dec_valid_q   <= 1'b0;
      dec_i_q       <= '0;
      dec_q_q       <= '0;
      rpt_valid_q   <= 1'b0;
      rpt_carrier_q <= '0;
      rpt_power_q   <= '0;
    end else begin
      dec_valid_q   <= dec_valid;
      dec_i_q       <= dec_i;
      dec_q_q       <= dec_q;
      rpt_valid_q   <= rpt_valid;
      rpt_carrier_q <= rpt_carrier;
      rpt_power_q   <= rpt_power;
    end
  end

  // Register the neighbour links once
  always_ff @(posedge sample_clk or negedge sample_rst_sync_n) begin
    if (!sample_rst_sync_n) begin
      notice_q      <= '0;
      east_status_q <= '0;
    end else begin
      notice_q      <= west_step_in;
      east_status_q <= east_status_in;
    end
  end

  assign notice          = notice_q[NOTICE_W-1:0];
  assign east_step_out   = notice_q[4*NOTICE_W-1:NOTICE_W];
  assign west_status_out = {east_status_q, own_status};

  // Fill the own status slot from registers
  assign own_status.power_valid = power_valid;
  assign own_status.power_code  = power_code;
  assign own_status.power       = power;
  assign own_status.busy        = busy;
  assign own_status.wanted      = wanted;

  // Delay and scale the samples
  agc_delay_line u_delay_line (
    .clk         (sample_clk),
    .rst_n       (sample_rst_sync_n),
    .in_valid    (dec_valid_q),
    .in_i        (dec_i_q),
    .in_q        (dec_q_q),
    .delay_load  (notice.delay_valid),
    .delay_value (notice.delay),
    .out_valid   (delayed_valid),
    .out_i       (delayed_i),
    .out_q       (delayed_q),
    .filled      (filled),
    .delay       (delay)
  );

  agc_gain_mult u_gain_mult (
    .clk        (sample_clk),
    .rst_n      (sample_rst_sync_n),
    .in_valid   (delayed_valid && comp_ready),
    .in_i       (delayed_i),
    .in_q       (delayed_q),
    .gain_load  (gain_load),
    .gain_value (gain_value),
    .out_valid  (chz_valid),
    .out_i      (chz_i),
    .out_q      (chz_q),
    .gain       ()
  );

  // Detect levels and control the steps
  agc_detector u_detector (
    .clk            (sample_clk),
    .rst_n          (sample_rst_sync_n),
    .in_valid       (dec_valid_q),
    .in_i           (dec_i_q),
    .in_q           (dec_q_q),
    .thr_high       (thr_high),
    .thr_low        (thr_low),
    .window_log2    (window_log2),
    .window_restart (window_restart),
    .code_at_input  (code_at_input),
    .attack         (attack),
    .attack_size    (attack_size),
    .loud           (loud),
    .power_valid    (power_valid),
    .power          (power),
    .power_code     (power_code),
    .peak           (peak),
    .hist_ptr       (hist_ptr),
    .hist_rd_req    (hist_rd_req),
    .hist_rd_addr   (hist_rd_addr),
    .hist_rd_ack    (hist_rd_ack),
    .hist_rd_data   (hist_rd_data)
  );

  agc_step_ctrl u_step_ctrl (
    .clk            (sample_clk),
    .rst_n          (sample_rst_sync_n),
    .notice_valid   (notice.code_valid),
    .notice_code    (notice.code),
    .delay          (delay),
    .attack         (attack),
    .attack_size    (attack_size),
    .loud           (loud),
    .attack_hold    (attack_hold),
    .release_hold   (release_hold),
    .analog_latency (analog_latency),
    .mult_valid     (delayed_valid && comp_ready),
    .comp_table     (comp_table),
    .window_restart (window_restart),
    .code_at_input  (code_at_input),
    .gain_load      (gain_load),
    .gain_value     (gain_value),
    .hold_start     (hold_start),
    .comp_ready     (comp_ready),
    .report_ready   (report_ready),
    .wanted         (wanted),
    .busy           (busy),
    .code_at_mult   (code_at_mult),
    .queue_count    (queue_count)
  );

  // Run the carrier loops. Reports wait for the hold of the first apply
  // after reset, as the gain words stay invalid until then.
  assign report_valid = rpt_valid_q && report_ready;

  for (genvar n = 0; n < NUM_CARRIERS; n++) begin : g_loop
    agc_carrier_loop #(
      .CARRIER (n)
    ) u_loop (
      .clk         (sample_clk),
      .rst_n       (sample_rst_sync_n),
      .scan_en     (scan_en),
      .rpt_valid   (report_valid),
      .rpt_carrier (rpt_carrier_q),
      .rpt_power   (rpt_power_q),
      .hold_start  (hold_start),
      .hold_cycles (loop_hold),
      .target      (loop_target[n]),
      .shift       (loop_shift),
      .out_valid   (loop_valid[n]),
      .out_gain    (loop_gain[n]),
      .acc         (loop_acc[n])
    );
  end

  // Merge the loops into the gain-word register
  always_comb begin
    carrier_any = '0;
    gain_any    = '0;
    for (int n = 0; n < NUM_CARRIERS; n++) begin
      carrier_any = carrier_any | (loop_valid[n] ? 3'(n) : 3'd0);
      gain_any    = gain_any | loop_gain[n];
    end
  end

  always_ff @(posedge sample_clk or negedge sample_rst_sync_n) begin
    if (!sample_rst_sync_n) begin
      gain_valid_q   <= 1'b0;
      gain_carrier_q <= '0;
      gain_q         <= '0;
    end else begin
      gain_valid_q   <= |loop_valid;
      gain_carrier_q <= carrier_any;
      gain_q         <= gain_any;
    end
  end

  assign chz_gain_valid   = gain_valid_q;
  assign chz_gain_carrier = gain_carrier_q;
  assign chz_gain         = gain_q;

  // Connect the ring node to the registers
  agc_ring_node u_ring_node (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_sync_n),
    .sample_clk   (sample_clk),
    .sample_rst_n (sample_rst_sync_n),
    .in_frame     (ring_in_frame),
    .in_data      (ring_in_data),
    .out_frame    (ring_out_frame),
    .out_data     (ring_out_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  agc_chain_regs u_regs (
    .clk            (sample_clk),
    .rst_n          (sample_rst_sync_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .thr_high       (thr_high),
    .thr_low        (thr_low),
    .attack_hold    (attack_hold),
    .release_hold   (release_hold),
    .window_log2    (window_log2),
    .analog_latency (analog_latency),
    .loop_hold      (loop_hold),
    .loop_shift     (loop_shift),
    .comp_table     (comp_table),
    .loop_target    (loop_target),
    .code_at_mult   (code_at_mult),
    .code_at_input  (code_at_input),
    .wanted         (wanted),
    .queue_count    (queue_count),
    .busy           (busy),
    .comp_ready     (comp_ready),
    .filled         (filled),
    .peak           (peak),
    .power          (power),
    .power_code     (power_code),
    .delay          (delay),
    .hist_ptr       (hist_ptr),
    .loop_acc       (loop_acc),
    .hist_rd_req    (hist_rd_req),
    .hist_rd_addr   (hist_rd_addr),
    .hist_rd_ack    (hist_rd_ack),
    .hist_rd_data   (hist_rd_data)
  );

  // Register the ring return path
  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      ret_frame_q <= 1'b0;
      ret_data_q  <= '0;
    end else begin
      ret_frame_q <= ring_ret_in_frame;
      ret_data_q  <= ring_ret_in_data;
    end
  end

  assign ring_ret_out_frame = ret_frame_q;
  assign ring_ret_out_data  = ret_data_q;

  // Tie off scan, which the flow stitches
  assign scan_out = '0;

endmodule
