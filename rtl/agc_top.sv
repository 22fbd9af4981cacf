// Didcot-AGC top level

module agc_top
  import agc_chain_pkg::*;
(
  input  logic                  dec0_valid,
  input  logic [SAMPLE_W-1:0]   dec0_i,
  input  logic [SAMPLE_W-1:0]   dec0_q,
  input  logic                  dec1_valid,
  input  logic [SAMPLE_W-1:0]   dec1_i,
  input  logic [SAMPLE_W-1:0]   dec1_q,
  input  logic                  dec2_valid,
  input  logic [SAMPLE_W-1:0]   dec2_i,
  input  logic [SAMPLE_W-1:0]   dec2_q,
  input  logic                  dec3_valid,
  input  logic [SAMPLE_W-1:0]   dec3_i,
  input  logic [SAMPLE_W-1:0]   dec3_q,
  output logic                  chz0_valid,
  output logic [SAMPLE_W-1:0]   chz0_i,
  output logic [SAMPLE_W-1:0]   chz0_q,
  output logic                  chz0_gain_valid,
  output logic [2:0]            chz0_gain_carrier,
  output logic [LOOP_W-1:0]     chz0_gain,
  output logic                  chz1_valid,
  output logic [SAMPLE_W-1:0]   chz1_i,
  output logic [SAMPLE_W-1:0]   chz1_q,
  output logic                  chz1_gain_valid,
  output logic [2:0]            chz1_gain_carrier,
  output logic [LOOP_W-1:0]     chz1_gain,
  output logic                  chz2_valid,
  output logic [SAMPLE_W-1:0]   chz2_i,
  output logic [SAMPLE_W-1:0]   chz2_q,
  output logic                  chz2_gain_valid,
  output logic [2:0]            chz2_gain_carrier,
  output logic [LOOP_W-1:0]     chz2_gain,
  output logic                  chz3_valid,
  output logic [SAMPLE_W-1:0]   chz3_i,
  output logic [SAMPLE_W-1:0]   chz3_q,
  output logic                  chz3_gain_valid,
  output logic [2:0]            chz3_gain_carrier,
  output logic [LOOP_W-1:0]     chz3_gain,
  input  logic                  rpt0_valid,
  input  logic [2:0]            rpt0_carrier,
  input  logic [POWER_W-1:0]    rpt0_power,
  input  logic                  rpt1_valid,
  input  logic [2:0]            rpt1_carrier,
  input  logic [POWER_W-1:0]    rpt1_power,
  input  logic                  rpt2_valid,
  input  logic [2:0]            rpt2_carrier,
  input  logic [POWER_W-1:0]    rpt2_power,
  input  logic                  rpt3_valid,
  input  logic [2:0]            rpt3_carrier,
  input  logic [POWER_W-1:0]    rpt3_power,
  output logic                  rf_strobe,
  output logic [15:0]           rf_atten,
  input  logic                  ring_in_frame,
  input  logic [7:0]            ring_in_data,
  output logic                  ring_out_frame,
  output logic [7:0]            ring_out_data,
  input  logic                  sample_clk,
  input  logic                  sample_rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [2:0]            scan_in,
  output logic [2:0]            scan_out
);

  localparam int HEADER_ERROR = 6;
  localparam int HEADER_DONE  = 5;

  logic                           sample_reset_n;
  logic                           ring_reset_n;
  logic [NUM_CHAINS*STATUS_W-1:0] west_status [NUM_CHAINS];
  logic [3*NOTICE_W-1:0]          east_step [NUM_CHAINS];
  logic                           ring_frame [NUM_CHAINS];
  logic [7:0]                     ring_data [NUM_CHAINS];
  logic                           return_frame [NUM_CHAINS];
  logic [7:0]                     return_data [NUM_CHAINS];
  logic [5:0]                     chain_scan_out [NUM_CHAINS];
  status_slot_t                   top_status [NUM_CHAINS];
  status_slot_t                   status0_q [3];
  status_slot_t                   status1_q [2];
  status_slot_t                   status2_q;
  logic [NUM_CHAINS*STATUS_W-1:0] aligned_status;
  notice_slot_t                   notice [NUM_CHAINS];
  notice_slot_t                   notice0_q [3];
  notice_slot_t                   notice1_q [2];
  notice_slot_t                   notice2_q;
  logic [NUM_CHAINS*NOTICE_W-1:0] notice_slots;
  logic [NUM_CHAINS*NOTICE_W-1:0] step_slots;
  logic                           node_out_frame;
  logic [7:0]                     node_out_data;
  logic                           reg_req;
  logic                           reg_write;
  logic [RING_ADDR_W-1:0]         reg_addr;
  logic [RING_DATA_W-1:0]         reg_wdata;
  logic                           reg_ack;
  logic [RING_DATA_W-1:0]         reg_rdata;
  logic                           linked_mode;
  logic [NUM_CHAINS-1:0]          link_mask;
  logic                           link_written;
  logic [DELAY_W-1:0]             delay;
  logic                           delay_written;
  logic [3:0]                     rssi_log2;
  logic                           rssi_restart;
  logic [(1<<CODE_W)*16-1:0]      atten_power;
  logic [NUM_CHAINS*22-1:0]       rssi;
  logic                           update_valid;
  logic                           update_recovery;
  logic                           update_linked;
  logic [NUM_CHAINS-1:0]          update_mask;
  logic [NUM_CHAINS*CODE_W-1:0]   update_codes;
  logic [8:0]                     log_ptr;
  logic                           log_wrapped;
  logic                           log_read_req;
  logic [9:0]                     log_read_addr;
  logic                           log_read_ack;
  logic [31:0]                    log_read_data;
  logic                           return_header;

  // Synchronize resets
  agc_reset_sync u_sample_reset_sync (
    .clk       (sample_clk),
    .rst_n_in  (sample_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (sample_reset_n)
  );

  agc_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_reset_n)
  );

  // Place the partitions
  agc_chain u_chain0 (
    .sample_clk         (sample_clk),
    .sample_rst_n       (sample_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            ({chain_scan_out[1][5:3], scan_in}),
    .scan_out           (chain_scan_out[0]),
    .dec_valid          (dec0_valid),
    .dec_i              (dec0_i),
    .dec_q              (dec0_q),
    .chz_valid          (chz0_valid),
    .chz_i              (chz0_i),
    .chz_q              (chz0_q),
    .chz_gain_valid     (chz0_gain_valid),
    .chz_gain_carrier   (chz0_gain_carrier),
    .chz_gain           (chz0_gain),
    .rpt_valid          (rpt0_valid),
    .rpt_carrier        (rpt0_carrier),
    .rpt_power          (rpt0_power),
    .east_status_in     (west_status[1][3*STATUS_W-1:0]),
    .west_status_out    (west_status[0]),
    .west_step_in       (step_slots),
    .east_step_out      (east_step[0]),
    .ring_in_frame      (node_out_frame),
    .ring_in_data       (node_out_data),
    .ring_out_frame     (ring_frame[0]),
    .ring_out_data      (ring_data[0]),
    .ring_ret_in_frame  (return_frame[1]),
    .ring_ret_in_data   (return_data[1]),
    .ring_ret_out_frame (return_frame[0]),
    .ring_ret_out_data  (return_data[0])
  );

  agc_chain u_chain1 (
    .sample_clk         (sample_clk),
    .sample_rst_n       (sample_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            ({chain_scan_out[2][5:3], chain_scan_out[0][2:0]}),
    .scan_out           (chain_scan_out[1]),
    .dec_valid          (dec1_valid),
    .dec_i              (dec1_i),
    .dec_q              (dec1_q),
    .chz_valid          (chz1_valid),
    .chz_i              (chz1_i),
    .chz_q              (chz1_q),
    .chz_gain_valid     (chz1_gain_valid),
    .chz_gain_carrier   (chz1_gain_carrier),
    .chz_gain           (chz1_gain),
    .rpt_valid          (rpt1_valid),
    .rpt_carrier        (rpt1_carrier),
    .rpt_power          (rpt1_power),
    .east_status_in     (west_status[2][3*STATUS_W-1:0]),
    .west_status_out    (west_status[1]),
    .west_step_in       ({{NOTICE_W{1'b0}}, east_step[0]}),
    .east_step_out      (east_step[1]),
    .ring_in_frame      (ring_frame[0]),
    .ring_in_data       (ring_data[0]),
    .ring_out_frame     (ring_frame[1]),
    .ring_out_data      (ring_data[1]),
    .ring_ret_in_frame  (return_frame[2]),
    .ring_ret_in_data   (return_data[2]),
    .ring_ret_out_frame (return_frame[1]),
    .ring_ret_out_data  (return_data[1])
  );

  agc_chain u_chain2 (
    .sample_clk         (sample_clk),
    .sample_rst_n       (sample_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            ({chain_scan_out[3][5:3], chain_scan_out[1][2:0]}),
    .scan_out           (chain_scan_out[2]),
    .dec_valid          (dec2_valid),
    .dec_i              (dec2_i),
    .dec_q              (dec2_q),
    .chz_valid          (chz2_valid),
    .chz_i              (chz2_i),
    .chz_q              (chz2_q),
    .chz_gain_valid     (chz2_gain_valid),
    .chz_gain_carrier   (chz2_gain_carrier),
    .chz_gain           (chz2_gain),
    .rpt_valid          (rpt2_valid),
    .rpt_carrier        (rpt2_carrier),
    .rpt_power          (rpt2_power),
    .east_status_in     (west_status[3][3*STATUS_W-1:0]),
    .west_status_out    (west_status[2]),
    .west_step_in       ({{NOTICE_W{1'b0}}, east_step[1]}),
    .east_step_out      (east_step[2]),
    .ring_in_frame      (ring_frame[1]),
    .ring_in_data       (ring_data[1]),
    .ring_out_frame     (ring_frame[2]),
    .ring_out_data      (ring_data[2]),
    .ring_ret_in_frame  (return_frame[3]),
    .ring_ret_in_data   (return_data[3]),
    .ring_ret_out_frame (return_frame[2]),
    .ring_ret_out_data  (return_data[2])
  );

  agc_chain u_chain3 (
    .sample_clk         (sample_clk),
    .sample_rst_n       (sample_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            ({chain_scan_out[3][2:0], chain_scan_out[2][2:0]}),
    .scan_out           (chain_scan_out[3]),
    .dec_valid          (dec3_valid),
    .dec_i              (dec3_i),
    .dec_q              (dec3_q),
    .chz_valid          (chz3_valid),
    .chz_i              (chz3_i),
    .chz_q              (chz3_q),
    .chz_gain_valid     (chz3_gain_valid),
    .chz_gain_carrier   (chz3_gain_carrier),
    .chz_gain           (chz3_gain),
    .rpt_valid          (rpt3_valid),
    .rpt_carrier        (rpt3_carrier),
    .rpt_power          (rpt3_power),
    .east_status_in     ('0),
    .west_status_out    (west_status[3]),
    .west_step_in       ({{NOTICE_W{1'b0}}, east_step[2]}),
    .east_step_out      (east_step[3]),
    .ring_in_frame      (ring_frame[2]),
    .ring_in_data       (ring_data[2]),
    .ring_out_frame     (ring_frame[3]),
    .ring_out_data      (ring_data[3]),
    .ring_ret_in_frame  (ring_frame[3]),
    .ring_ret_in_data   (ring_data[3]),
    .ring_ret_out_frame (return_frame[3]),
    .ring_ret_out_data  (return_data[3])
  );

  assign scan_out = chain_scan_out[0][5:3];

  // Align status slots on chain 3
  // Chain k's slot passes k partition registers on its way here, so chains 0 to 2 wait 3 - k cycles.
  for (genvar k = 0; k < NUM_CHAINS; k++) begin : gen_status
    assign top_status[k] = west_status[0][k*STATUS_W +: STATUS_W];
  end

  always_ff @(posedge sample_clk or negedge sample_reset_n) begin
    if (!sample_reset_n) begin
      status0_q[0] <= '0;
      status0_q[1] <= '0;
      status0_q[2] <= '0;
      status1_q[0] <= '0;
      status1_q[1] <= '0;
      status2_q    <= '0;
    end else begin
      status0_q[0] <= top_status[0];
      status0_q[1] <= status0_q[0];
      status0_q[2] <= status0_q[1];
      status1_q[0] <= top_status[1];
      status1_q[1] <= status1_q[0];
      status2_q    <= top_status[2];
    end
  end

  assign aligned_status = {top_status[3], status2_q, status1_q[1], status0_q[2]};

  // Coordinate steps
  agc_coordinator u_coordinator (
    .clk             (sample_clk),
    .rst_n           (sample_reset_n),
    .status_slots    (aligned_status),
    .linked_mode     (linked_mode),
    .link_mask       (link_mask),
    .link_written    (link_written),
    .delay           (delay),
    .delay_written   (delay_written),
    .rf_strobe       (rf_strobe),
    .rf_atten        (rf_atten),
    .update_valid    (update_valid),
    .update_recovery (update_recovery),
    .update_linked   (update_linked),
    .update_mask     (update_mask),
    .update_codes    (update_codes),
    .notice_slots    (notice_slots)
  );

  // Delay notices by 3 - k cycles
  // Chain k's notice passes k + 1 partition registers, and with this delay every chain takes it 4 cycles after rf_strobe.
  for (genvar k = 0; k < NUM_CHAINS; k++) begin : gen_notice
    assign notice[k] = notice_slots[k*NOTICE_W +: NOTICE_W];
  end

  always_ff @(posedge sample_clk or negedge sample_reset_n) begin
    if (!sample_reset_n) begin
      notice0_q[0] <= '0;
      notice0_q[1] <= '0;
      notice0_q[2] <= '0;
      notice1_q[0] <= '0;
      notice1_q[1] <= '0;
      notice2_q    <= '0;
    end else begin
      notice0_q[0] <= notice[0];
      notice0_q[1] <= notice0_q[0];
      notice0_q[2] <= notice0_q[1];
      notice1_q[0] <= notice[1];
      notice1_q[1] <= notice1_q[0];
      notice2_q    <= notice[2];
    end
  end

  assign step_slots = {notice[3], notice2_q, notice1_q[1], notice0_q[2]};

  // Accumulate RSSI
  agc_rssi u_rssi (
    .clk          (sample_clk),
    .rst_n        (sample_reset_n),
    .status_slots (aligned_status),
    .atten_power  (atten_power),
    .rssi_log2    (rssi_log2),
    .restart      (rssi_restart),
    .rssi         (rssi)
  );

  // Log updates
  agc_event_log u_event_log (
    .clk             (sample_clk),
    .rst_n           (sample_reset_n),
    .scan_en         (scan_en),
    .update_valid    (update_valid),
    .update_recovery (update_recovery),
    .update_linked   (update_linked),
    .update_mask     (update_mask),
    .update_codes    (update_codes),
    .read_req        (log_read_req),
    .read_addr       (log_read_addr),
    .read_ack        (log_read_ack),
    .read_data       (log_read_data),
    .log_ptr         (log_ptr),
    .log_wrapped     (log_wrapped)
  );

  // Serve the top registers over the ring
  agc_ring_node u_ring_node (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_reset_n),
    .sample_clk   (sample_clk),
    .sample_rst_n (sample_reset_n),
    .in_frame     (ring_in_frame),
    .in_data      (ring_in_data),
    .out_frame    (node_out_frame),
    .out_data     (node_out_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  agc_top_regs u_regs (
    .clk           (sample_clk),
    .rst_n         (sample_reset_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .linked_mode   (linked_mode),
    .link_mask     (link_mask),
    .link_written  (link_written),
    .delay         (delay),
    .delay_written (delay_written),
    .rssi_log2     (rssi_log2),
    .rssi_restart  (rssi_restart),
    .atten_power   (atten_power),
    .codes         (rf_atten),
    .update_valid  (update_valid),
    .rssi          (rssi),
    .log_ptr       (log_ptr),
    .log_wrapped   (log_wrapped),
    .log_read_req  (log_read_req),
    .log_read_addr (log_read_addr),
    .log_read_ack  (log_read_ack),
    .log_read_data (log_read_data)
  );

  // Flag frames that no node executed
  assign return_header = return_frame[0] & ~ring_out_frame;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_frame <= return_frame[0];
      ring_out_data  <= return_data[0];
      if (return_header && !return_data[0][HEADER_DONE]) begin
        ring_out_data[HEADER_ERROR] <= 1'b1;
      end
    end
  end

endmodule
