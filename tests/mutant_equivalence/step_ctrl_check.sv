// Step controller and multiplier against their mutant

module step_path
  import agc_chain_pkg::*;
#(
  localparam int NUM_CODES = 1 << CODE_W,
  localparam int COUNT_W   = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             notice_valid,
  input  logic [CODE_W-1:0]                notice_code,
  input  logic [DELAY_W-1:0]               delay,
  input  logic                             attack,
  input  logic [3:0]                       attack_size,
  input  logic                             loud,
  input  logic [15:0]                      attack_hold,
  input  logic [15:0]                      release_hold,
  input  logic [7:0]                       analog_latency,
  input  logic [NUM_CODES-1:0][GAIN_W-1:0] comp_table,
  input  logic                             delayed_valid,
  input  logic [SAMPLE_W-1:0]              delayed_i,
  input  logic [SAMPLE_W-1:0]              delayed_q,
  output logic                             window_restart,
  output logic [CODE_W-1:0]                code_at_input,
  output logic                             gain_load,
  output logic                             hold_start,
  output logic                             comp_ready,
  output logic                             report_ready,
  output logic [CODE_W-1:0]                wanted,
  output logic                             busy,
  output logic [CODE_W-1:0]                code_at_mult,
  output logic [COUNT_W-1:0]               queue_count,
  output logic                             chz_valid,
  output logic [SAMPLE_W-1:0]              chz_i,
  output logic [SAMPLE_W-1:0]              chz_q,
  output logic [GAIN_W-1:0]                gain
);

  logic [GAIN_W-1:0] gain_value;

  // Connect the two units as agc_chain does
  agc_step_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .notice_valid   (notice_valid),
    .notice_code    (notice_code),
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

  agc_gain_mult u_mult (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (delayed_valid && comp_ready),
    .in_i       (delayed_i),
    .in_q       (delayed_q),
    .gain_load  (gain_load),
    .gain_value (gain_value),
    .out_valid  (chz_valid),
    .out_i      (chz_i),
    .out_q      (chz_q),
    .gain       (gain)
  );

endmodule

module step_ctrl_check
  import agc_chain_pkg::*;
#(
  parameter bit FUNCTIONAL = 1'b1,
  localparam int NUM_CODES = 1 << CODE_W,
  localparam int COUNT_W   = $clog2(QUEUE_DEPTH + 1)
) (
  input logic                             sample_clk,
  input logic                             sample_rst_n,
  input logic                             scan_mode,
  input logic                             notice_valid,
  input logic [CODE_W-1:0]                notice_code,
  input logic [DELAY_W-1:0]               delay,
  input logic                             attack,
  input logic [3:0]                       attack_size,
  input logic                             loud,
  input logic [15:0]                      attack_hold,
  input logic [15:0]                      release_hold,
  input logic [7:0]                       analog_latency,
  input logic [NUM_CODES-1:0][GAIN_W-1:0] comp_table,
  input logic                             delayed_valid,
  input logic [SAMPLE_W-1:0]              delayed_i,
  input logic [SAMPLE_W-1:0]              delayed_q
);

  typedef struct packed {
    logic                window_restart;
    logic [CODE_W-1:0]   code_at_input;
    logic                hold_start;
    logic                comp_ready;
    logic                report_ready;
    logic [CODE_W-1:0]   wanted;
    logic                busy;
    logic [CODE_W-1:0]   code_at_mult;
    logic [COUNT_W-1:0]  queue_count;
    logic                chz_valid;
    logic [GAIN_W-1:0]   gain;
  } path_state_t;

  logic        sample_reset_n;
  path_state_t design_state;
  path_state_t mutant_state;
  logic        design_load;
  logic        mutant_load;
  logic        first_q = 1'b1;

  // Synchronize the reset as the chain does
  agc_reset_sync u_sample_reset (
    .clk       (sample_clk),
    .rst_n_in  (sample_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (sample_reset_n)
  );

  // Place the design and the mutant. sequential.sh mutates u_mutant after
  // elaboration.
  step_path u_design (
    .clk            (sample_clk),
    .rst_n          (sample_reset_n),
    .notice_valid   (notice_valid),
    .notice_code    (notice_code),
    .delay          (delay),
    .attack         (attack),
    .attack_size    (attack_size),
    .loud           (loud),
    .attack_hold    (attack_hold),
    .release_hold   (release_hold),
    .analog_latency (analog_latency),
    .comp_table     (comp_table),
    .delayed_valid  (delayed_valid),
    .delayed_i      (delayed_i),
    .delayed_q      (delayed_q),
    .window_restart (design_state.window_restart),
    .code_at_input  (design_state.code_at_input),
    .gain_load      (design_load),
    .hold_start     (design_state.hold_start),
    .comp_ready     (design_state.comp_ready),
    .report_ready   (design_state.report_ready),
    .wanted         (design_state.wanted),
    .busy           (design_state.busy),
    .code_at_mult   (design_state.code_at_mult),
    .queue_count    (design_state.queue_count),
    .chz_valid      (design_state.chz_valid),
    .chz_i          (),
    .chz_q          (),
    .gain           (design_state.gain)
  );

  step_path u_mutant (
    .clk            (sample_clk),
    .rst_n          (sample_reset_n),
    .notice_valid   (notice_valid),
    .notice_code    (notice_code),
    .delay          (delay),
    .attack         (attack),
    .attack_size    (attack_size),
    .loud           (loud),
    .attack_hold    (attack_hold),
    .release_hold   (release_hold),
    .analog_latency (analog_latency),
    .comp_table     (comp_table),
    .delayed_valid  (delayed_valid),
    .delayed_i      (delayed_i),
    .delayed_q      (delayed_q),
    .window_restart (mutant_state.window_restart),
    .code_at_input  (mutant_state.code_at_input),
    .gain_load      (mutant_load),
    .hold_start     (mutant_state.hold_start),
    .comp_ready     (mutant_state.comp_ready),
    .report_ready   (mutant_state.report_ready),
    .wanted         (mutant_state.wanted),
    .busy           (mutant_state.busy),
    .code_at_mult   (mutant_state.code_at_mult),
    .queue_count    (mutant_state.queue_count),
    .chz_valid      (mutant_state.chz_valid),
    .chz_i          (),
    .chz_q          (),
    .gain           (mutant_state.gain)
  );

  // Start both paths from one power-up state. sequential.sh writes the
  // register list and makes first_q a flop of the solver's own time step,
  // so it is high in the first step only, whatever the clock does.
  always_ff @(posedge sample_clk) begin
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

  // Compare the outputs. The load strobe goes only to the multiplier, which
  // is part of the check, so it is compared outside the reset only. The
  // multiplier's data stages are left out because the 16x18 products make
  // the proof too slow. Their operand gain_now is compared instead.
  always_comb begin
    assert (mutant_state == design_state);
    assert (!sample_reset_n || mutant_load == design_load);
    assert (!sample_reset_n || u_mutant.u_mult.gain_now == u_design.u_mult.gain_now);
  end

endmodule
