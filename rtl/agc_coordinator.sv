// Step coordinator and gain port

module agc_coordinator
  import agc_chain_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [NUM_CHAINS*STATUS_W-1:0] status_slots,
  input  logic                           linked_mode,
  input  logic [NUM_CHAINS-1:0]          link_mask,
  input  logic                           link_written,
  input  logic [DELAY_W-1:0]             delay,
  input  logic                           delay_written,
  output logic                           rf_strobe,
  output logic [NUM_CHAINS*CODE_W-1:0]   rf_atten,
  output logic                           update_valid,
  output logic                           update_recovery,
  output logic                           update_linked,
  output logic [NUM_CHAINS-1:0]          update_mask,
  output logic [NUM_CHAINS*CODE_W-1:0]   update_codes,
  output logic [NUM_CHAINS*NOTICE_W-1:0] notice_slots
);

  logic [CODE_W-1:0]     wanted [NUM_CHAINS];
  logic [CODE_W-1:0]     in_force [NUM_CHAINS];
  logic [CODE_W-1:0]     candidate [NUM_CHAINS];
  logic [CODE_W-1:0]     pair_max [2];
  logic [CODE_W-1:0]     linked_max;
  logic [NUM_CHAINS-1:0] linked;
  logic [NUM_CHAINS-1:0] busy;
  logic                  linked_busy;
  logic                  entry;
  logic [CODE_W-1:0]     target [NUM_CHAINS];
  logic [NUM_CHAINS-1:0] changed;
  logic                  update;
  logic                  blocked;
  logic                  recovery_q;
  logic                  entry_q;

  // Unpack slots and codes in force
  for (genvar k = 0; k < NUM_CHAINS; k++) begin : gen_unpack
    status_slot_t status;

    assign status      = status_slots[k*STATUS_W +: STATUS_W];
    assign wanted[k]   = status.wanted;
    assign busy[k]     = status.busy;
    assign in_force[k] = rf_atten[k*CODE_W +: CODE_W];
    assign linked[k]   = linked_mode & link_mask[k];
  end

  // Find the largest linked code
  assign entry = entry_q | link_written;

  always_comb begin
    for (int k = 0; k < NUM_CHAINS; k++) begin
      candidate[k] = '0;
      if (linked[k]) begin
        candidate[k] = wanted[k];
      end
      if (linked[k] && entry && in_force[k] > wanted[k]) begin
        candidate[k] = in_force[k];
      end
    end
  end

  assign pair_max[0] = (candidate[0] > candidate[1]) ? candidate[0] : candidate[1];
  assign pair_max[1] = (candidate[2] > candidate[3]) ? candidate[2] : candidate[3];
  assign linked_max  = (pair_max[0] > pair_max[1]) ? pair_max[0] : pair_max[1];
  assign linked_busy = |(busy & linked);

  // Form targets
  always_comb begin
    for (int k = 0; k < NUM_CHAINS; k++) begin
      if (linked[k]) begin
        target[k] = linked_busy ? in_force[k] : linked_max;
      end else begin
        target[k] = busy[k] ? in_force[k] : wanted[k];
      end
      changed[k] = target[k] != in_force[k];
    end
  end

  assign update = |changed;

  // Block the cycle after an update
  // The gain port needs one cycle with rf_strobe low between words, so a cycle in which rf_strobe
  // is high makes no update. The requests are levels and are formed again in the next cycle.
  // In every gated register the block comes right below the reset and ahead of recovery, so that
  // the RTL and the layout's gates at the D pins have one next-state rule in every state.
  assign blocked = rf_strobe;

  // Drive the gain port
  // A synchronous reset keeps rf_strobe and rf_atten from changing between clock edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_strobe <= 1'b0;
      rf_atten  <= '0;
    end else if (blocked) begin
      rf_strobe <= 1'b0;
    end else if (recovery_q) begin
      rf_strobe <= 1'b1;
      rf_atten  <= '0;
    end else begin
      rf_strobe <= update;
      for (int k = 0; k < NUM_CHAINS; k++) begin
        rf_atten[k*CODE_W +: CODE_W] <= target[k];
      end
    end
  end

  // Track recovery and linked entry
  // The entry rule acts in the first cycle that is not blocked, from the
  // MODE or LINK_MASK write on, and is then cleared whether or not that cycle
  // makes an update. Left armed, it would hold every linked code at its code
  // in force and no release could follow.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recovery_q <= 1'b1;
      entry_q    <= 1'b0;
    end else begin
      recovery_q <= 1'b0;
      if (blocked) begin
        entry_q <= entry_q | link_written;
      end else begin
        entry_q <= 1'b0;
      end
    end
  end

  // Record the update for the log
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_recovery <= 1'b0;
      update_linked   <= 1'b0;
      update_mask     <= '0;
    end else begin
      update_recovery <= recovery_q;
      update_linked   <= linked_mode;
      update_mask     <= link_mask;
    end
  end

  assign update_valid = rf_strobe;
  assign update_codes = rf_atten;

  // Send step and delay notices
  for (genvar k = 0; k < NUM_CHAINS; k++) begin : gen_notice
    notice_slot_t notice;

    assign notice.delay_valid = delay_written | recovery_q;
    assign notice.delay       = delay;
    assign notice.code_valid  = !blocked && (changed[k] || recovery_q);
    assign notice.code        = recovery_q ? '0 : target[k];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        notice_slots[k*NOTICE_W +: NOTICE_W] <= '0;
      end else begin
        notice_slots[k*NOTICE_W +: NOTICE_W] <= notice;
      end
    end
  end

endmodule
