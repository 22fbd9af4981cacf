// Attenuation step controller

module agc_step_ctrl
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
  input  logic                             mult_valid,
  input  logic [NUM_CODES-1:0][GAIN_W-1:0] comp_table,
  output logic                             window_restart,
  output logic [CODE_W-1:0]                code_at_input,
  output logic                             gain_load,
  output logic [GAIN_W-1:0]                gain_value,
  output logic                             hold_start,
  output logic                             comp_ready,
  output logic                             report_ready,
  output logic [CODE_W-1:0]                wanted,
  output logic                             busy,
  output logic [CODE_W-1:0]                code_at_mult,
  output logic [COUNT_W-1:0]               queue_count
);

  localparam logic [CODE_W-1:0] CODE_MAX = '1;
  localparam logic [TIME_W-1:0] ARRIVAL  = TIME_W'(NOTICE_ARRIVAL);

  logic [TIME_W-1:0]  now_q;
  logic [TIME_W-1:0]  now_next_q;
  logic [TIME_W-1:0]  mult_next_q;
  logic [TIME_W-1:0]  apply_time;
  logic [TIME_W-1:0]  entry_time_q [QUEUE_DEPTH];
  logic [CODE_W-1:0]  entry_code_q [QUEUE_DEPTH];
  logic               entry_unblock_q [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] tail_q;
  logic [QUEUE_DEPTH-1:0] input_ptr_q;
  logic [QUEUE_DEPTH-1:0] head_q;
  logic [2:0][QUEUE_DEPTH-1:0] input_look;
  logic [2:0][QUEUE_DEPTH-1:0] head_look;
  logic [2:0][TIME_W-1:0] input_read;
  logic [2:0][TIME_W-1:0] head_read;
  logic [2:0][TIME_W-1:0] input_ahead_q;
  logic [2:0][TIME_W-1:0] head_ahead_q;
  logic               push_d_q;
  logic [COUNT_W-1:0] fresh;
  logic [2:0]         input_pick_q;
  logic [2:0]         head_pick_q;
  logic [TIME_W-1:0]  input_time;
  logic [TIME_W-1:0]  head_time;
  logic [TIME_W-1:0]  input_diff;
  logic [TIME_W-1:0]  head_diff;
  logic [CODE_W-1:0]  input_code;
  logic               input_unblock;
  logic [CODE_W-1:0]  head_code;
  logic               input_due_next;
  logic               mult_due_next;
  logic [COUNT_W-1:0] pending_next;
  logic [COUNT_W-1:0] count_q;
  logic [COUNT_W-1:0] count_next;
  logic [COUNT_W-1:0] pending_q;
  logic               push;
  logic               input_due_q;
  logic               mult_due_q;
  logic               input_apply_q;
  logic               apply_d1_q;
  logic               apply_d2_q;
  logic               unblock_q;
  logic               unblock_d1_q;
  logic               unblock_d2_q;
  logic [CODE_W-1:0]  code_at_input_q;
  logic               gain_load_q;
  logic [GAIN_W-1:0]  gain_value_q;
  logic [CODE_W-1:0]  code_at_mult_q;
  logic               comp_ready_q;
  logic               hold_start_q;
  logic               hold_wait_q;
  logic               report_ready_q;
  logic               busy_q;
  logic [CODE_W-1:0]  force_q;
  logic [CODE_W-1:0]  force_code;
  logic [CODE_W-1:0]  wanted_q;
  logic [CODE_W-1:0]  raised;
  logic [CODE_W:0]    attack_sum;
  logic [CODE_W-1:0]  attack_code;
  logic               wait_notice_q;
  logic               wait_apply_q;
  logic               blocked;
  logic [15:0]        attack_left_q;
  logic               attack_holding;
  logic               attack_step;
  logic [15:0]        quiet_q;
  logic               apply_in_flight;
  logic               release_step;

  function automatic logic [QUEUE_DEPTH-1:0] rotate(input logic [QUEUE_DEPTH-1:0] pointer);
    return {pointer[QUEUE_DEPTH-2:0], pointer[QUEUE_DEPTH-1]};
  endfunction

  // Count the time of the sample on the decimator port, and keep the
  // next cycle's value beside it for the due tests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_q      <= '0;
      now_next_q <= TIME_W'(1);
    end else begin
      now_q      <= now_next_q;
      now_next_q <= now_next_q + 1'b1;
    end
  end

  // Find the time of the sample that reaches the multiplier in two cycles,
  // which is the next cycle's due test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_next_q <= '0;
    end else begin
      mult_next_q <= now_q - TIME_W'(delay);
    end
  end

  // Push each notice with its apply time
  assign apply_time = now_q + TIME_W'(analog_latency) - ARRIVAL;
  assign push       = notice_valid && count_q != COUNT_W'(QUEUE_DEPTH);

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && tail_q[k]) begin
        entry_time_q[k]    <= apply_time;
        entry_code_q[k]    <= notice_code;
        entry_unblock_q[k] <= wait_notice_q;
      end
    end
  end

  // Read each point and the two entries after it. The pointers are
  // one-hot, so every read is a plain AND-OR.
  assign input_look[0] = input_ptr_q;
  assign input_look[1] = rotate(input_ptr_q);
  assign input_look[2] = rotate(input_look[1]);
  assign head_look[0]  = head_q;
  assign head_look[1]  = rotate(head_q);
  assign head_look[2]  = rotate(head_look[1]);

  always_comb begin
    input_read    = '0;
    head_read     = '0;
    input_code    = '0;
    input_unblock = 1'b0;
    head_code     = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      input_read[0] = input_read[0] | (input_look[0][k] ? entry_time_q[k] : '0);
      input_read[1] = input_read[1] | (input_look[1][k] ? entry_time_q[k] : '0);
      input_read[2] = input_read[2] | (input_look[2][k] ? entry_time_q[k] : '0);
      head_read[0]  = head_read[0] | (head_look[0][k] ? entry_time_q[k] : '0);
      head_read[1]  = head_read[1] | (head_look[1][k] ? entry_time_q[k] : '0);
      head_read[2]  = head_read[2] | (head_look[2][k] ? entry_time_q[k] : '0);
      input_code    = input_code | (input_ptr_q[k] ? entry_code_q[k] : '0);
      input_unblock = input_unblock | (input_ptr_q[k] && entry_unblock_q[k]);
      head_code     = head_code | (head_q[k] ? entry_code_q[k] : '0);
    end
  end

  // Register the reads, so that the due test starts from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_ahead_q <= '0;
      head_ahead_q  <= '0;
      push_d_q      <= 1'b0;
    end else begin
      input_ahead_q <= input_read;
      head_ahead_q  <= head_read;
      push_d_q      <= push;
    end
  end

  // Decide a cycle ahead which entries are due, comparing modulo 2^TIME_W.
  // The registered reads miss the entries pushed in this cycle and the
  // last one, but such an entry is never due so soon, so it counts as not
  // due.
  assign pending_next = pending_q + COUNT_W'(push) - COUNT_W'(input_due_q);
  assign count_next   = count_q + COUNT_W'(push) - COUNT_W'(mult_due_q);
  assign fresh        = COUNT_W'(push) + COUNT_W'(push_d_q);

  always_comb begin
    input_time = '0;
    head_time  = '0;
    input_time = input_time | (input_pick_q[0] ? input_ahead_q[0] : '0);
    input_time = input_time | (input_pick_q[1] ? input_ahead_q[1] : '0);
    input_time = input_time | (input_pick_q[2] ? input_ahead_q[2] : '0);
    head_time  = head_time | (head_pick_q[0] ? head_ahead_q[0] : '0);
    head_time  = head_time | (head_pick_q[1] ? head_ahead_q[1] : '0);
    head_time  = head_time | (head_pick_q[2] ? head_ahead_q[2] : '0);
  end

  assign input_diff = now_next_q - input_time;
  assign head_diff  = mult_next_q - head_time;

  assign input_due_next = pending_next > fresh && !input_diff[TIME_W-1];
  assign mult_due_next  = count_next > fresh && !head_diff[TIME_W-1];

  // Pick next cycle's read by how far the point moves in two cycles, kept
  // one-hot in its own register to spare the due flags a large load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_pick_q <= 3'b001;
      head_pick_q  <= 3'b001;
    end else begin
      input_pick_q <= {input_due_q && input_due_next, input_due_q != input_due_next, !input_due_q && !input_due_next};
      head_pick_q  <= {mult_due_q && mult_due_next, mult_due_q != mult_due_next, !mult_due_q && !mult_due_next};
    end
  end

  // Advance the pointers and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_q      <= QUEUE_DEPTH'(1);
      input_ptr_q <= QUEUE_DEPTH'(1);
      head_q      <= QUEUE_DEPTH'(1);
      count_q     <= '0;
      pending_q   <= '0;
      input_due_q <= 1'b0;
      mult_due_q  <= 1'b0;
      busy_q      <= 1'b0;
    end else begin
      if (push) begin
        tail_q <= rotate(tail_q);
      end
      if (input_due_q) begin
        input_ptr_q <= input_look[1];
      end
      if (mult_due_q) begin
        head_q <= head_look[1];
      end
      count_q     <= count_next;
      pending_q   <= pending_next;
      input_due_q <= input_due_next;
      mult_due_q  <= mult_due_next;
      busy_q      <= count_q >= COUNT_W'(QUEUE_BUSY);
    end
  end

  // Apply at the input, with the sample in the input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_apply_q   <= 1'b0;
      unblock_q       <= 1'b0;
      code_at_input_q <= '0;
    end else begin
      input_apply_q <= input_due_q;
      unblock_q     <= input_due_q && input_unblock;
      if (input_due_q) begin
        code_at_input_q <= input_code;
      end
    end
  end

  // Delay the apply to the detector's outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_d1_q   <= 1'b0;
      apply_d2_q   <= 1'b0;
      unblock_d1_q <= 1'b0;
      unblock_d2_q <= 1'b0;
    end else begin
      apply_d1_q   <= input_apply_q;
      apply_d2_q   <= apply_d1_q;
      unblock_d1_q <= unblock_q;
      unblock_d2_q <= unblock_d1_q;
    end
  end

  // Apply at the multiplier, with the sample on its input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_load_q    <= 1'b0;
      code_at_mult_q <= '0;
      comp_ready_q   <= 1'b0;
    end else begin
      gain_load_q <= mult_due_q;
      if (mult_due_q) begin
        code_at_mult_q <= head_code;
        comp_ready_q   <= 1'b1;
      end
    end
  end

  // Start the loop hold a cycle after the first valid sample with the new
  // gain reaches the multiplier
  // The hold then covers the reports from two cycles before the first
  // compensated sample leaves. An apply slot without a sample, or one in the
  // refill after a delay change, leaves the start waiting for the next valid
  // sample. Reports are taken only after the first hold has started, so none
  // from before the recovery update reaches a loop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_wait_q    <= 1'b0;
      hold_start_q   <= 1'b0;
      report_ready_q <= 1'b0;
    end else begin
      hold_wait_q  <= (gain_load_q || hold_wait_q) && !mult_valid;
      hold_start_q <= (gain_load_q || hold_wait_q) && mult_valid;
      if (hold_start_q) begin
        report_ready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    gain_value_q <= comp_table[head_code];
  end

  // Take the notice first
  assign force_code = notice_valid ? notice_code : force_q;
  assign raised     = (notice_valid && notice_code > wanted_q) ? notice_code : wanted_q;

  // Step up on a crossing
  assign attack_holding = apply_d2_q || attack_left_q != '0;
  assign blocked        = wait_notice_q || wait_apply_q;
  assign attack_sum     = {1'b0, force_code} + {1'b0, attack_size};
  assign attack_code    = attack_sum[CODE_W] ? CODE_MAX : attack_sum[CODE_W-1:0];
  assign attack_step    = attack && !blocked && !attack_holding && attack_code != raised;

  // Step down after the release hold. An apply still on its way to the
  // detector counts as the last apply, so a step is never released before
  // it reaches the input. A notice in this cycle is such an apply too.
  assign apply_in_flight = notice_valid || pending_q != '0 || input_apply_q || apply_d1_q || apply_d2_q;
  assign release_step    = quiet_q >= release_hold && !loud && !apply_in_flight && force_code != '0;

  // Update the wanted code and the code in force
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      force_q  <= '0;
      wanted_q <= '0;
    end else begin
      force_q <= force_code;
      if (attack_step) begin
        wanted_q <= attack_code;
      end else if (release_step) begin
        wanted_q <= force_code - 1'b1;
      end else begin
        wanted_q <= raised;
      end
    end
  end

  // Block attacks until the next notice has applied at the input. A notice
  // that finds the queue full unblocks at once, so the chain never stalls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_notice_q <= 1'b0;
      wait_apply_q  <= 1'b0;
    end else begin
      if (attack_step) begin
        wait_notice_q <= 1'b1;
      end else if (notice_valid) begin
        wait_notice_q <= 1'b0;
      end
      if (notice_valid && wait_notice_q && push) begin
        wait_apply_q <= 1'b1;
      end else if (unblock_d2_q) begin
        wait_apply_q <= 1'b0;
      end
    end
  end

  // Run the hold timers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      attack_left_q <= '0;
    end else if (apply_d2_q) begin
      attack_left_q <= attack_hold - 1'b1;
    end else if (attack_left_q != '0) begin
      attack_left_q <= attack_left_q - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_q <= '0;
    end else if (loud || apply_d2_q || release_step) begin
      quiet_q <= 16'd1;
    end else if (quiet_q != '1) begin
      quiet_q <= quiet_q + 1'b1;
    end
  end

  assign window_restart = input_apply_q;
  assign code_at_input  = code_at_input_q;
  assign gain_load      = gain_load_q;
  assign gain_value     = gain_value_q;
  assign hold_start     = hold_start_q;
  assign comp_ready     = comp_ready_q;
  assign report_ready   = report_ready_q;
  assign wanted         = wanted_q;
  assign busy           = busy_q;
  assign code_at_mult   = code_at_mult_q;
  assign queue_count    = count_q;

endmodule
