// Ring node against its mutant

module ring_node_check
  import agc_chain_pkg::*;
#(
  parameter bit FUNCTIONAL = 1'b1
) (
  input logic                   ring_clk,
  input logic                   ring_rst_n,
  input logic                   sample_clk,
  input logic                   sample_rst_n,
  input logic                   scan_mode,
  input logic                   in_frame,
  input logic [7:0]             in_data,
  input logic                   reg_ack,
  input logic [RING_DATA_W-1:0] reg_rdata
);

  logic                   ring_reset_n;
  logic                   sample_reset_n;
  logic                   design_frame;
  logic [7:0]             design_data;
  logic                   design_req;
  logic                   design_write;
  logic [RING_ADDR_W-1:0] design_addr;
  logic [RING_DATA_W-1:0] design_wdata;
  logic                   mutant_frame;
  logic [7:0]             mutant_data;
  logic                   mutant_req;
  logic                   mutant_write;
  logic [RING_ADDR_W-1:0] mutant_addr;
  logic [RING_DATA_W-1:0] mutant_wdata;
  logic                   first_q = 1'b1;

  // Synchronize the resets as the chain does
  agc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_reset_n)
  );

  agc_reset_sync u_sample_reset (
    .clk       (sample_clk),
    .rst_n_in  (sample_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (sample_reset_n)
  );

  // Place the design and the mutant. sequential.sh mutates u_mutant after
  // elaboration.
  agc_ring_node u_design (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_reset_n),
    .sample_clk   (sample_clk),
    .sample_rst_n (sample_reset_n),
    .in_frame     (in_frame),
    .in_data      (in_data),
    .out_frame    (design_frame),
    .out_data     (design_data),
    .reg_req      (design_req),
    .reg_write    (design_write),
    .reg_addr     (design_addr),
    .reg_wdata    (design_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  agc_ring_node u_mutant (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_reset_n),
    .sample_clk   (sample_clk),
    .sample_rst_n (sample_reset_n),
    .in_frame     (in_frame),
    .in_data      (in_data),
    .out_frame    (mutant_frame),
    .out_data     (mutant_data),
    .reg_req      (mutant_req),
    .reg_write    (mutant_write),
    .reg_addr     (mutant_addr),
    .reg_wdata    (mutant_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // Start both nodes from one power-up state. sequential.sh writes the
  // register list and makes first_q a flop of the solver's own time step,
  // so it is high in the first step only, whatever the clocks do.
  always_ff @(posedge ring_clk) begin
    first_q <= 1'b0;
  end

  always_comb begin
    if (first_q) begin
      `include "initial_state.svh"
    end
  end

  // Keep scan mode off
  always_comb begin
    if (FUNCTIONAL) begin
      assume (!scan_mode);
    end
  end

  // Compare the outputs. The frame flag is compared outside the ring reset
  // only, because in u_chain3 its one reader, the chain's return register,
  // is held in reset by the same synchronizer.
  always_comb begin
    assert (!ring_reset_n || mutant_frame == design_frame);
    assert (mutant_data == design_data);
    assert (mutant_req == design_req);
    assert (mutant_write == design_write);
    assert (mutant_addr == design_addr);
    assert (mutant_wdata == design_wdata);
  end

endmodule
