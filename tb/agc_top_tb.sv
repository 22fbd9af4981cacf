// Didcot-AGC top-level testbench

`timescale 1ns / 1ps

module agc_top_tb;

  import agc_chain_pkg::*;
  import agc_model_pkg::*;

  localparam real RING_PERIOD_NS = 40.0;
  localparam real RESET_MIN_NS   = 4.0 * RING_PERIOD_NS + 0.1;
  localparam int  RING_RESET_CYCLES = 3;
  localparam real RESET_CHECK_NS = 2.0;
  localparam int  EXPECT_OK      = 0;
  localparam int  EXPECT_ERROR   = 1;
  localparam int  EXPECT_EITHER  = 2;
  localparam real LOUD_TONE      = 14000.0;
  localparam real QUIET_TONE     = 1000.0;

  // Run selection
  string test_name = "workload";
  int seed = 1;
  real period_ns = 8.68;
  real ring_phase_ns = 0.0;
  real watchdog_ns = 0.0;

  // Clocks and resets
  logic sample_clk = 1'b0;
  logic ring_clk = 1'b0;
  bit sample_run = 1'b1;
  logic sample_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // Ports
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
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_out_frame;
  logic [7:0]  ring_out_data;
  logic [2:0]  scan_out;
  logic        scan_mode = 1'b0;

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
    .ring_in_frame     (ring_in_frame),
    .ring_in_data      (ring_in_data),
    .ring_out_frame    (ring_out_frame),
    .ring_out_data     (ring_out_data),
    .sample_clk        (sample_clk),
    .sample_rst_n      (sample_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .scan_mode         (scan_mode),
    .scan_en           (1'b0),
    .scan_in           (3'b000),
    .scan_out          (scan_out)
  );

  agc_model model;

  // Failure and progress
  bit failed = 1'b0;
  int debug_failures = 0;

  // Fault named in front of every failure in the phases that cover it
  string fail_context = "";

  function automatic void fail(string reason);
    if (failed) return;
    if (fail_context != "") $display("BENCH FAIL %s: %s", fail_context, reason);
    else $display("BENCH FAIL %s", reason);
    if (debug_failures > 0) begin
      debug_failures--;
      return;
    end
    failed = 1'b1;
    $finish;
  endfunction

  task automatic phase(string text);
    $display("[%0.1f ns, cycle %0d] %s", $realtime, cycle, text);
  endtask

  // Random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic real random_real();
    return real'(random_word() % 1000000) / 1000000.0;
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("debug_failures=%d", debug_failures));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0001_0000_01B3);
    void'(random_word());
    ring_phase_ns = 1.3 + random_real() * 37.0;
    fork
      forever begin
        #(period_ns / 2.0);
        if (sample_run || sample_clk) sample_clk = ~sample_clk;
      end
      begin
        #(ring_phase_ns);
        forever begin
          ring_clk = ~ring_clk;
          #(RING_PERIOD_NS / 2.0);
        end
      end
    join
  end

  // Antenna and transceiver
  typedef struct {
    int cycle;
    logic [15:0] codes;
  } rf_change_t;

  typedef struct {
    int cycle;
    int i;
    int q;
  } spike_t;

  typedef struct {
    int cycle;
    int carrier;
    int power;
  } report_plan_t;

  real atten_scale [16];
  int rf_latency = 40;
  int rf_code [NUM_CHAINS];
  rf_change_t rf_changes [$];
  int signal_kind [NUM_CHAINS];
  real signal_amp [NUM_CHAINS];
  // Two (I, Q) words that KIND_PAIR sends in even and odd cycles
  int pair_i [NUM_CHAINS][2];
  int pair_q [NUM_CHAINS][2];
  real signal_step [NUM_CHAINS];
  real signal_phase [NUM_CHAINS];
  int gap_percent [NUM_CHAINS];
  // Planned gap of a chain, from gap_from to gap_until - 1
  int gap_from [NUM_CHAINS];
  int gap_until [NUM_CHAINS];
  real blocker_amp [NUM_CHAINS];
  int blocker_until [NUM_CHAINS];
  spike_t spikes [NUM_CHAINS][$];
  int report_percent [NUM_CHAINS];
  int report_carriers [NUM_CHAINS];
  report_plan_t report_plan [NUM_CHAINS][$];
  int quiet_until = 0;
  bit gaps_shared = 1'b1;
  bit gap_now = 1'b0;

  localparam int KIND_OFF   = 0;
  localparam int KIND_NOISE = 1;
  localparam int KIND_TONE  = 2;
  localparam int KIND_DC    = 3;
  localparam int KIND_PAIR  = 4;

  initial begin
    for (int c = 0; c < 16; c++) atten_scale[c] = 10.0 ** (-real'(c) / 20.0);
    for (int k = 0; k < NUM_CHAINS; k++) begin
      dec_valid[k] = 1'b0;
      dec_i[k] = 16'h0000;
      dec_q[k] = 16'h0000;
      rpt_valid[k] = 1'b0;
      rpt_carrier[k] = 3'd0;
      rpt_power[k] = 16'h0000;
      rf_code[k] = 0;
      signal_kind[k] = KIND_OFF;
      signal_amp[k] = 0.0;
      signal_step[k] = 0.37 + 0.11 * k;
      signal_phase[k] = 0.0;
      gap_percent[k] = 0;
      gap_from[k] = 0;
      gap_until[k] = 0;
      blocker_amp[k] = 0.0;
      blocker_until[k] = 0;
      report_percent[k] = 0;
      report_carriers[k] = NUM_CARRIERS;
    end
  end

  function automatic int saturate16(real value);
    int rounded;
    if (value > 32767.0) return 32767;
    if (value < -32768.0) return -32768;
    rounded = int'(value);
    if (rounded > 32767) return 32767;
    if (rounded < -32768) return -32768;
    return rounded;
  endfunction

  function automatic void make_sample(int k, int e, output bit valid, output logic [15:0] i_word,
                                      output logic [15:0] q_word);
    real antenna_i;
    real antenna_q;
    valid = 1'b0;
    i_word = random_word();
    q_word = random_word();
    while (spikes[k].size() > 0 && spikes[k][0].cycle < e) void'(spikes[k].pop_front());
    if (spikes[k].size() > 0 && spikes[k][0].cycle == e) begin
      spike_t spike;
      spike = spikes[k].pop_front();
      valid = 1'b1;
      i_word = spike.i;
      q_word = spike.q;
      return;
    end
    if (e < quiet_until) return;
    if (e >= gap_from[k] && e < gap_until[k]) return;
    if (blocker_until[k] > e) begin
      antenna_i = blocker_amp[k];
      antenna_q = 0.0;
    end else begin
      case (signal_kind[k])
        KIND_NOISE: begin
          antenna_i = (2.0 * random_real() - 1.0) * signal_amp[k];
          antenna_q = (2.0 * random_real() - 1.0) * signal_amp[k];
        end
        KIND_TONE: begin
          signal_phase[k] += signal_step[k];
          antenna_i = signal_amp[k] * $cos(signal_phase[k]);
          antenna_q = signal_amp[k] * $sin(signal_phase[k]);
        end
        KIND_DC: begin
          antenna_i = signal_amp[k];
          antenna_q = -0.5 * signal_amp[k];
        end
        KIND_PAIR: begin
          antenna_i = real'(pair_i[k][e & 1]);
          antenna_q = real'(pair_q[k][e & 1]);
        end
        default: return;
      endcase
      if (gap_percent[k] > 0 && (k == 0 || !gaps_shared)) gap_now = random_range(0, 99) < gap_percent[k];
      if (gap_percent[k] > 0 && gap_now) return;
    end
    valid = 1'b1;
    i_word = saturate16(antenna_i * atten_scale[rf_code[k]]);
    q_word = saturate16(antenna_q * atten_scale[rf_code[k]]);
  endfunction

  // Sample-domain bookkeeping
  int cycle = 0;
  int reset_edges = 0;
  bit judge = 1'b0;
  int release_cycle = 0;
  int strobe_cycles [$];
  int strobe_codes [$];
  bit gain_seen [NUM_CHAINS][HISTORY_SIZE];
  event cycle_done;

  // Figures
  int measure_from = 0;
  int measure_to = 0;
  int measured_valid [NUM_CHAINS];
  int max_path_excess = 0;
  int max_step_latency = 0;
  attack_t open_attacks [$];
  int open_modes [$];
  int served_attacks = 0;
  // Crossing latency by chain and by the mode at the crossing, for the latency table
  int chain_latency_min [NUM_CHAINS][2];
  int chain_latency_max [NUM_CHAINS][2];
  int chain_latency_count [NUM_CHAINS][2];

  // Delay changes
  int resolved_start = 0;
  int resolved_drop = 0;
  int resolved_last_old = 0;
  int resolved_cycle = 0;
  int delay_return = 0;

  // Read tracking
  bit track_active = 1'b0;
  int track_node = 0;
  int track_address = 0;
  bit track_any = 1'b0;
  bit track_log_time = 1'b0;
  int track_values [$];

  initial begin
    for (int k = 0; k < NUM_CHAINS; k++) measured_valid[k] = 0;
  end

  function automatic void track_value();
    int kind;
    int value;
    value = model.read_register(track_node, track_address, cycle, kind);
    if (kind == READ_ANY) track_any = 1'b1;
    if (kind == READ_LOG_TIME) track_log_time = 1'b1;
    if (track_values.size() < 256 && !(value inside {track_values})) track_values.push_back(value);
    if (track_node == 0 && model.log_alternative(track_address, value))
      if (track_values.size() < 256 && !(value inside {track_values})) track_values.push_back(value);
    for (int n = 1; track_node == 0 && model.rssi_alternative(track_address, n, value); n++)
      if (track_values.size() < 256 && !(value inside {track_values})) track_values.push_back(value);
  endfunction

  function automatic void track_reset();
    if (!sample_rst_n) begin
      if (reset_edges == 0) model.reset_assert(cycle);
      reset_edges++;
      if (reset_edges >= 2) judge = 1'b1;
    end else if (reset_edges > 0) begin
      model.reset_release(cycle);
      reset_edges = 0;
      release_cycle = cycle;
      quiet_until = cycle + 8;
      open_attacks.delete();
      open_modes.delete();
    end
  endfunction

  // The chains are identical, so one loop-hold offset must fit all four
  function automatic void share_hold_offset();
    int low;
    int high;
    low = model.chains[0].hold_offset_low;
    high = model.chains[0].hold_offset_high;
    for (int k = 1; k < NUM_CHAINS; k++) begin
      if (model.chains[k].hold_offset_low > low) low = model.chains[k].hold_offset_low;
      if (model.chains[k].hold_offset_high < high) high = model.chains[k].hold_offset_high;
    end
    if (low > high) fail($sformatf("loop holds start at different offsets on different chains (%0d, %0d)", low, high));
    for (int k = 0; k < NUM_CHAINS; k++) begin
      model.chains[k].hold_offset_low = low;
      model.chains[k].hold_offset_high = high;
    end
  endfunction

  function automatic void judge_outputs(int c);
    string message;
    int resolved;
    message = model.coordinate(c, rf_strobe, rf_atten);
    if (message != "") fail(message);
    if (model.in_reset && rf_atten !== 16'h0000)
      fail($sformatf("rf_atten 0x%04h in cycle %0d during sample reset", rf_atten, c));
    resolved = 0;
    for (int k = 0; k < NUM_CHAINS; k++) begin
      message = model.chains[k].output_cycle(c, chz_valid[k], int'($signed(chz_i[k])),
                                             int'($signed(chz_q[k])));
      if (message != "") fail(message);
      message = model.chains[k].gain_cycle(c, gain_valid[k], int'(gain_carrier[k]), int'(gain_word[k]));
      if (message != "") fail(message);
      gain_seen[k][c % HISTORY_SIZE] = gain_valid[k] === 1'b1;
      if (model.chains[k].resolved_now) resolved++;
      if (c >= measure_from && c < measure_to) begin
        if (chz_valid[k]) measured_valid[k]++;
        if (chz_valid[k] && model.chains[k].matched_latency - model.chains[k].delay > max_path_excess)
          max_path_excess = model.chains[k].matched_latency - model.chains[k].delay;
      end
    end
    share_hold_offset();
    if (resolved > 0) begin
      if (resolved != NUM_CHAINS)
        fail($sformatf("cycle %0d: %0d of %0d chains regained valid after the delay change", c, resolved,
                       NUM_CHAINS));
      for (int k = 1; k < NUM_CHAINS; k++)
        if (model.chains[k].resolved_start != model.chains[0].resolved_start
            || model.chains[k].resolved_drop != model.chains[0].resolved_drop)
          fail($sformatf("cycle %0d: chain %0d changed delay from cycle %0d (drop %0d), chain 0 from %0d (drop %0d)",
                         c, k, model.chains[k].resolved_start, model.chains[k].resolved_drop,
                         model.chains[0].resolved_start, model.chains[0].resolved_drop));
      resolved_start = model.chains[0].resolved_start;
      resolved_drop = model.chains[0].resolved_drop;
      resolved_last_old = model.chains[0].resolved_last_old;
      resolved_cycle = c;
      model.delay_pending = 1'b0;
    end
  endfunction

  // Latency from a crossing to the gain port, measured on the port
  function automatic void serve_attacks(int s, logic [15:0] atten);
    for (int n = open_attacks.size() - 1; n >= 0; n--)
      if (int'((atten >> (4 * open_attacks[n].chain)) & 4'hF) >= open_attacks[n].code) begin
        int k;
        int m;
        int latency;
        k = open_attacks[n].chain;
        m = open_modes[n];
        latency = s - open_attacks[n].cycle;
        if (latency > max_step_latency) max_step_latency = latency;
        // A crossing served after the mode changed counts in neither mode
        if (m == model.mode) begin
          if (chain_latency_count[k][m] == 0 || latency < chain_latency_min[k][m]) chain_latency_min[k][m] = latency;
          if (latency > chain_latency_max[k][m]) chain_latency_max[k][m] = latency;
          chain_latency_count[k][m]++;
        end
        served_attacks++;
        open_attacks.delete(n);
        open_modes.delete(n);
      end
  endfunction

  function automatic void capture_strobe(int s);
    if (!judge || rf_strobe !== 1'b1) return;
    rf_changes.push_back('{cycle: s + rf_latency, codes: rf_atten});
    if (!model.in_reset) begin
      strobe_cycles.push_back(s);
      strobe_codes.push_back(int'(rf_atten));
      if (strobe_cycles.size() > 4096) begin
        void'(strobe_cycles.pop_front());
        void'(strobe_codes.pop_front());
      end
      serve_attacks(s, rf_atten);
    end
  endfunction

  function automatic void drive_inputs(int e);
    bit valid [NUM_CHAINS];
    logic [15:0] i_word [NUM_CHAINS];
    logic [15:0] q_word [NUM_CHAINS];
    int attacks_before;
    while (rf_changes.size() > 0 && rf_changes[0].cycle <= e) begin
      rf_change_t change;
      change = rf_changes.pop_front();
      for (int k = 0; k < NUM_CHAINS; k++) rf_code[k] = int'((change.codes >> (4 * k)) & 4'hF);
    end
    for (int k = 0; k < NUM_CHAINS; k++) begin
      make_sample(k, e, valid[k], i_word[k], q_word[k]);
      dec_valid[k] <= valid[k];
      dec_i[k] <= i_word[k];
      dec_q[k] <= q_word[k];
    end
    attacks_before = model.attack_log.size();
    model.input_cycle(e, valid, i_word, q_word);
    for (int n = attacks_before; n < model.attack_log.size(); n++)
      if (e >= measure_from && e < measure_to
          && model.codes[model.attack_log[n].chain] < model.attack_log[n].code) begin
        open_attacks.push_back(model.attack_log[n]);
        open_modes.push_back(model.mode);
      end
    for (int n = open_attacks.size() - 1; n >= 0; n--)
      if (e - open_attacks[n].cycle > 64)
        fail($sformatf("chain %0d: crossing in cycle %0d wanted code %0d, not on the gain port after 64 cycles (codes 0x%04h, wanted %0d %0d %0d %0d, mode %0d mask 0x%0h)",
                       open_attacks[n].chain, open_attacks[n].cycle, open_attacks[n].code, model.packed_codes(model.codes),
                       model.chains[0].code_wanted, model.chains[1].code_wanted, model.chains[2].code_wanted,
                       model.chains[3].code_wanted, model.mode, model.link_mask));

    for (int k = 0; k < NUM_CHAINS; k++) begin
      bit report;
      int carrier;
      int power;
      report = 1'b0;
      carrier = random_range(0, 7);
      power = random_range(0, 65535);
      while (report_plan[k].size() > 0 && report_plan[k][0].cycle < e) void'(report_plan[k].pop_front());
      if (report_plan[k].size() > 0 && report_plan[k][0].cycle == e) begin
        report_plan_t plan;
        plan = report_plan[k].pop_front();
        report = 1'b1;
        carrier = plan.carrier;
        power = plan.power;
      end else if (report_percent[k] > 0 && random_range(0, 99) < report_percent[k]) begin
        report = 1'b1;
        carrier = random_range(0, report_carriers[k] - 1);
        power = random_range(0, 3) == 0 ? random_range(0, 65535) : (random_range(1, 65535) >> random_range(0, 15));
      end
      rpt_valid[k] <= report;
      rpt_carrier[k] <= carrier;
      rpt_power[k] <= power;
      model.chains[k].report_cycle(e, report, carrier, power);
    end
  endfunction

  always @(posedge sample_clk) begin
    cycle = cycle + 1;
    track_reset();
    if (judge && reset_edges != 1) judge_outputs(cycle - 1);
    capture_strobe(cycle - 1);
    drive_inputs(cycle);
    if (track_active) track_value();
    ->cycle_done;
  end

  // Gain-port outputs move only on sample_clk edges
  realtime last_sample_edge = 0.0;

  always @(posedge sample_clk) last_sample_edge = $realtime;

  always @(rf_strobe or rf_atten) begin
    if (judge && $realtime != last_sample_edge)
      fail($sformatf("rf_strobe or rf_atten changed at %0t ns, between sample_clk edges", $realtime));
  end

  // Gain port spacing from release 1.2
  strobe_spaced: assert property (@(posedge sample_clk) disable iff (!judge) rf_strobe |=> !rf_strobe)
    else fail($sformatf("assertion strobe_spaced: rf_strobe high in cycles %0d and %0d", $sampled(cycle) - 1,
                        $sampled(cycle)));

  // Ring bus-functional model
  logic [7:0] tx_bytes [7];
  int tx_left = 0;
  logic [7:0] rx_bytes [7];
  int rx_count = 0;
  bit rx_done = 1'b0;
  bit frame_open = 1'b0;
  bit frame_lost = 1'b0;
  int ring_cycle = 0;
  int ring_reset_edges = 0;
  bit ring_judge = 1'b0;
  int frame_start = 0;
  int last_round_trip = 0;
  bit ring_idle_zero = 1'b0;
  bit ring_keep_sending = 1'b0;
  event ring_done;

  // Idle bytes on ring_out_data
  // The ring is 10 registers from ring_in_* to ring_out_*, and a node that executes a frame sends its
  // header with hop count 7 and the frame low until it answers. A register held in reset, or cleared
  // since the previous edge, passes 0.
  localparam int RING_DELAY = 10;
  logic [7:0] ring_in_seen [16];
  bit ring_held_seen [16];
  bit ring_sync_first = 1'b0;
  bit ring_sync_second = 1'b0;
  bit ring_in_frame_seen = 1'b0;
  int ring_hold_from = FOREVER;
  logic [7:0] ring_hold_byte = 8'h00;
  int ring_idle_checks = 0;
  int ring_hold_checks = 0;
  int ring_pass_checks = 0;
  int ring_release_checks = 0;
  int ring_frames_back = 0;

  function automatic logic [7:0] ring_idle_expected(int now, output bit from_hold, output bit from_release);
    from_hold = 1'b0;
    from_release = 1'b0;
    for (int back = 0; back <= RING_DELAY; back++)
      if (ring_held_seen[(now - back) % 16]) begin
        from_release = back == RING_DELAY;
        return 8'h00;
      end
    if (now >= ring_hold_from) begin
      from_hold = 1'b1;
      return ring_hold_byte;
    end
    return ring_in_seen[(now - RING_DELAY) % 16];
  endfunction

  always @(posedge ring_clk) begin
    logic [7:0] idle_byte;
    bit from_hold;
    bit from_release;
    bit held;
    string source;
    ring_cycle = ring_cycle + 1;

    // Follow the reset synchronizers and the bytes the top node takes
    held = ring_rst_n !== 1'b1 || (scan_mode !== 1'b1 && !ring_sync_second);
    if (ring_rst_n !== 1'b1) begin
      ring_sync_first = 1'b0;
      ring_sync_second = 1'b0;
    end else begin
      ring_sync_second = ring_sync_first;
      ring_sync_first = 1'b1;
    end
    ring_in_seen[ring_cycle % 16] = ring_in_data;
    ring_held_seen[ring_cycle % 16] = held;
    if (held) begin
      ring_hold_from = FOREVER;
    end else if (ring_in_frame === 1'b1 && !ring_in_frame_seen) begin
      ring_hold_from = ring_cycle + RING_DELAY;
      ring_hold_byte = ring_in_data | 8'h07;
    end
    ring_in_frame_seen = ring_in_frame === 1'b1;
    idle_byte = ring_idle_expected(ring_cycle, from_hold, from_release);

    if (!ring_rst_n) begin
      if (ring_reset_edges == 0 && !ring_keep_sending) tx_left = 0;
      ring_reset_edges++;
      if (ring_reset_edges >= 2) ring_judge = 1'b1;
      if (ring_judge && ring_reset_edges >= 2 && ring_out_frame !== 1'b0)
        fail($sformatf("ring_out_frame high during ring reset at %0t ns", $realtime));
      if (ring_judge && ring_reset_edges >= 2 && ring_out_data !== 8'h00)
        fail($sformatf("ring_out_data 0x%02h during ring reset at %0t ns", ring_out_data, $realtime));
      if (frame_open) frame_lost = 1'b1;
      rx_count = 0;
    end else begin
      ring_reset_edges = 0;
      if (ring_judge) begin
        if (ring_out_frame === 1'b1) begin
          ring_hold_from = FOREVER;
          if (!frame_open || rx_done || frame_lost)
            fail($sformatf("frame byte 0x%02h on ring_out at %0t ns with no frame in flight", ring_out_data,
                           $realtime));
          rx_bytes[rx_count] = ring_out_data;
          rx_count++;
          if (rx_count == 7) begin
            rx_done = 1'b1;
            ring_frames_back++;
          end
        end else if (ring_out_frame !== 1'b0) begin
          fail($sformatf("ring_out_frame unknown at %0t ns", $realtime));
        end else if (ring_out_data !== idle_byte) begin
          if (from_hold) source = "the header held by the executing node";
          else if (idle_byte == 8'h00) source = "a reset or an idle ring_in_data";
          else source = "ring_in_data 10 cycles earlier";
          fail($sformatf("ring_out_data 0x%02h with ring_out_frame low at %0t ns, expected 0x%02h from %s",
                         ring_out_data, $realtime, idle_byte, source));
        end else if (rx_count > 0 && rx_count < 7) begin
          fail($sformatf("returned frame broken after %0d bytes at %0t ns", rx_count, $realtime));
        end else begin
          ring_idle_checks++;
          if (from_hold) ring_hold_checks++;
          else if (idle_byte != 8'h00) ring_pass_checks++;
          if (from_release && ring_in_seen[(ring_cycle - RING_DELAY) % 16] != 8'h00) ring_release_checks++;
        end
      end
    end

    // Send the next byte, or idle
    if (tx_left > 0) begin
      ring_in_frame <= 1'b1;
      ring_in_data <= tx_bytes[7 - tx_left];
      tx_left--;
    end else begin
      ring_in_frame <= 1'b0;
      ring_in_data <= ring_idle_zero ? 8'h00 : 8'(random_word());
    end
    ->ring_done;
  end

  // Reset values at the assertion
  // Both resets are asserted asynchronously, so ring_out_*, chzN_valid and chzN_gain_valid are judged
  // 2 ns after each assertion, before a clock edge of their domain could reload them, and from then
  // until the release. rf_strobe and rf_atten have a synchronous reset and are left to the cycle checks.
  // In scan mode the sample reset acts only from the next edge, which the scan-mode test checks.
  realtime last_ring_edge = 0.0;
  bit sample_outputs_busy = 1'b0;
  logic ring_frame_held = 1'b0;
  logic [7:0] ring_data_held = 8'h00;
  int sample_busy_checks = 0;
  int ring_frame_checks = 0;
  int ring_data_checks = 0;

  always @(posedge ring_clk) last_ring_edge = $realtime;

  function automatic bit sample_outputs_clear();
    for (int k = 0; k < NUM_CHAINS; k++)
      if (chz_valid[k] !== 1'b0 || gain_valid[k] !== 1'b0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string sample_outputs_text();
    string text;
    text = "";
    for (int k = 0; k < NUM_CHAINS; k++)
      text = {text, $sformatf(" chz%0d_valid %b chz%0d_gain_valid %b", k, chz_valid[k], k, gain_valid[k])};
    return text;
  endfunction

  // Keep the outputs as they were before the assertion, which clears them in the same time step
  always @(chz_valid[0], chz_valid[1], chz_valid[2], chz_valid[3], gain_valid[0], gain_valid[1], gain_valid[2],
           gain_valid[3], posedge sample_rst_n)
    if (sample_rst_n === 1'b1) sample_outputs_busy = !sample_outputs_clear();

  always @(ring_out_frame, ring_out_data, posedge ring_rst_n)
    if (ring_rst_n === 1'b1) begin
      ring_frame_held = ring_out_frame;
      ring_data_held = ring_out_data;
    end

  always @(negedge sample_rst_n) begin : sample_assert_check
    realtime asserted;
    bit busy;
    asserted = $realtime;
    busy = sample_outputs_busy;
    if (scan_mode !== 1'b1) begin
      #(RESET_CHECK_NS);
      if (sample_rst_n === 1'b0) begin
        if (!sample_outputs_clear())
          fail($sformatf("sample_rst_n asserted at %0.1f ns, %0.1f ns later%s", asserted, RESET_CHECK_NS,
                         sample_outputs_text()));
        if (busy && last_sample_edge < asserted) sample_busy_checks++;
      end
      while (sample_rst_n === 1'b0) begin
        @(chz_valid[0], chz_valid[1], chz_valid[2], chz_valid[3], gain_valid[0], gain_valid[1], gain_valid[2],
          gain_valid[3], sample_rst_n);
        if (sample_rst_n === 1'b0 && !sample_outputs_clear())
          fail($sformatf("sample_rst_n asserted at %0.1f ns, at %0.1f ns%s", asserted, $realtime,
                         sample_outputs_text()));
      end
    end
  end

  always @(negedge ring_rst_n) begin : ring_assert_check
    realtime asserted;
    logic frame;
    logic [7:0] data;
    asserted = $realtime;
    frame = ring_frame_held;
    data = ring_data_held;
    if (scan_mode !== 1'b1) begin
      #(RESET_CHECK_NS);
      if (ring_rst_n === 1'b0) begin
        if (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00)
          fail($sformatf("ring_rst_n asserted at %0.1f ns, %0.1f ns later ring_out_frame %b ring_out_data 0x%02h",
                         asserted, RESET_CHECK_NS, ring_out_frame, ring_out_data));
        if (frame === 1'b1 && last_ring_edge < asserted) ring_frame_checks++;
        if (data !== 8'h00 && last_ring_edge < asserted) ring_data_checks++;
      end
      while (ring_rst_n === 1'b0) begin
        @(ring_out_frame, ring_out_data, ring_rst_n);
        if (ring_rst_n === 1'b0 && (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00))
          fail($sformatf("ring_rst_n asserted at %0.1f ns, at %0.1f ns ring_out_frame %b ring_out_data 0x%02h",
                         asserted, $realtime, ring_out_frame, ring_out_data));
      end
    end
  end

  bit model_writes = 1'b1;
  bit check_reads = 1'b1;
  int log_offset = 0;

  // One frame: send, wait for its return, judge it
  task automatic run_frame(input int node, input bit write, input int address, input int data,
                           input int expect_error, output int read_data, output bit error, output bit lost);
    logic [7:0] header;
    int limit;
    int value;
    while (frame_open) @(ring_done);
    header = {write, 1'b0, 1'b0, 2'b00, 3'(node)};
    tx_bytes[0] = header;
    tx_bytes[1] = address[15:8];
    tx_bytes[2] = address[7:0];
    tx_bytes[3] = data[31:24];
    tx_bytes[4] = data[23:16];
    tx_bytes[5] = data[15:8];
    tx_bytes[6] = data[7:0];
    rx_count = 0;
    rx_done = 1'b0;
    frame_lost = 1'b0;
    frame_open = 1'b1;
    frame_start = ring_cycle;
    if (write && node == 0 && address == TOP_DELAY && model_writes) model.start_delay_change(data, cycle);
    if (write && node == 0 && (address == TOP_MODE || address == TOP_LINK_MASK) && model_writes)
      model.write_register(node, address, data);
    if (write && node == 0 && address == TOP_RSSI_LOG2 && model_writes) model.start_rssi_write(data);
    if (!write && node <= NUM_CHAINS) begin
      track_values.delete();
      track_any = 1'b0;
      track_log_time = 1'b0;
      track_node = node;
      track_address = address;
      track_value();
      track_active = 1'b1;
    end
    tx_left = 7;
    limit = ring_cycle + 400;
    while (!rx_done && !frame_lost) begin
      @(ring_done);
      if (ring_cycle > limit)
        fail($sformatf("frame to node %0d address 0x%03h did not return within 400 ring_clk cycles", node,
                       address));
    end
    track_active = 1'b0;
    frame_open = 1'b0;
    last_round_trip = ring_cycle - frame_start;
    lost = frame_lost;
    error = 1'b0;
    read_data = 0;
    if (lost) return;

    header = rx_bytes[0];
    value = {rx_bytes[3], rx_bytes[4], rx_bytes[5], rx_bytes[6]};
    read_data = value;
    error = header[6];
    if (header[7] != write || header[4:3] != 2'b00 || {rx_bytes[1], rx_bytes[2]} != address[15:0])
      fail($sformatf("frame to node %0d address 0x%03h returned with header 0x%02h address 0x%02h%02h", node,
                     address, header, rx_bytes[1], rx_bytes[2]));
    if (node > NUM_CHAINS) begin
      if (header[5] || !header[6] || header[2:0] != 3'(node - NUM_CHAINS - 1) || value != data)
        fail($sformatf("frame beyond the last node (hop %0d) returned with header 0x%02h data 0x%08h", node,
                       header, value));
      return;
    end
    if (!header[5] || header[2:0] != 3'd0)
      fail($sformatf("frame to node %0d address 0x%03h returned with header 0x%02h", node, address, header));
    if (expect_error == EXPECT_OK && error)
      fail($sformatf("frame to node %0d address 0x%03h returned with error", node, address));
    if (expect_error == EXPECT_ERROR && !error)
      fail($sformatf("frame to node %0d address 0x%03h returned without the expected error", node, address));
    if (error) return;

    if (write) begin
      if (value != data)
        fail($sformatf("write to node %0d address 0x%03h returned data 0x%08h, sent 0x%08h", node, address,
                       value, data));
      if (model_writes && !(node == 0 && (address == TOP_DELAY || address == TOP_MODE
                                          || address == TOP_LINK_MASK)))
        model.write_register(node, address, data);
      if (node == 0 && (address == TOP_MODE || address == TOP_LINK_MASK) && model_writes) model.commit_config();
      if (node == 0 && address == TOP_DELAY) delay_return = cycle;
      return;
    end
    if (!check_reads || track_any) return;
    if (track_log_time) begin
      if (!model.log_offset_known) begin
        if (value - track_values[0] < 0 || value - track_values[0] > 16)
          fail($sformatf("event log time %0d for an update %0d cycles after the recovery update", value,
                         track_values[0]));
        log_offset = value - track_values[0];
        model.log_offset_known = 1'b1;
        return;
      end
      foreach (track_values[n])
        if (value == track_values[n] + log_offset) return;
      fail($sformatf("event log address 0x%03h time %0d, expected %0d", address, value,
                     track_values[0] + log_offset));
    end
    foreach (track_values[n])
      if (value == track_values[n]) return;
    fail($sformatf("read of node %0d address 0x%03h gave 0x%08h, expected 0x%08h (%0d values allowed)", node,
                   address, value, track_values[track_values.size() - 1], track_values.size()));
  endtask


  // Frames run in one process; Verilator inlines a task at every call, and the frame code is large
  bit request_pending = 1'b0;
  int request_node = 0;
  bit request_write = 1'b0;
  int request_address = 0;
  int request_data = 0;
  int request_expect = 0;
  int reply_data = 0;
  bit reply_error = 1'b0;
  bit reply_lost = 1'b0;
  event reply_done;

  initial begin
    forever begin
      wait (request_pending);
      run_frame(request_node, request_write, request_address, request_data, request_expect, reply_data,
                reply_error, reply_lost);
      request_pending = 1'b0;
      ->reply_done;
    end
  end

  task automatic ring_access(input int node, input bit write, input int address, input int data,
                             input int expect_error, output int read_data, output bit error, output bit lost);
    request_node = node;
    request_write = write;
    request_address = address;
    request_data = data;
    request_expect = expect_error;
    request_pending = 1'b1;
    while (request_pending) @(reply_done);
    read_data = reply_data;
    error = reply_error;
    lost = reply_lost;
  endtask

  task automatic reg_write(int node, int address, int data);
    int value;
    bit error;
    bit lost;
    ring_access(node, 1'b1, address, data, EXPECT_OK, value, error, lost);
    if (lost) fail($sformatf("write to node %0d address 0x%03h lost", node, address));
  endtask

  // Fill read frames with data bytes
  int unsigned read_fill = 32'h1357_9BDF;

  function automatic int next_read_fill();
    read_fill = read_fill * 32'd1664525 + 32'd1013904223;
    return int'(read_fill);
  endfunction

  task automatic reg_read(int node, int address, output int data);
    bit error;
    bit lost;
    ring_access(node, 1'b0, address, next_read_fill(), EXPECT_OK, data, error, lost);
    if (lost) fail($sformatf("read of node %0d address 0x%03h lost", node, address));
  endtask

  task automatic reg_check(int node, int address);
    int data;
    reg_read(node, address, data);
  endtask

  task automatic reg_expect(int node, int address, int expected);
    int data;
    reg_read(node, address, data);
    if (data != expected)
      fail($sformatf("node %0d address 0x%03h reads 0x%08h, expected 0x%08h", node, address, data, expected));
  endtask

  task automatic set_chains(int address, int data);
    for (int k = 0; k < NUM_CHAINS; k++) reg_write(k + 1, address, data);
  endtask

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_until(int target_cycle);
    while (cycle < target_cycle) @(cycle_done);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(ring_done);
  endtask

  task automatic wait_recovery();
    int limit;
    limit = cycle + 64;
    while (model.in_reset || model.awaiting_recovery) begin
      @(cycle_done);
      if (cycle > limit) fail("no recovery update after the sample reset");
    end
  endtask

  task automatic wait_comp_ready();
    int limit;
    bit ready;
    limit = cycle + 4000;
    ready = 1'b0;
    while (!ready) begin
      @(cycle_done);
      ready = 1'b1;
      for (int k = 0; k < NUM_CHAINS; k++) if (!model.chains[k].comp_ready) ready = 1'b0;
      if (cycle > limit) fail("compensation not ready 4000 cycles after reset");
    end
  endtask

  // No notice in flight and no step pending in any chain
  task automatic wait_settled(int limit_cycles);
    int limit;
    bit busy;
    limit = cycle + limit_cycles;
    busy = 1'b1;
    while (busy) begin
      @(cycle_done);
      busy = 1'b0;
      for (int k = 0; k < NUM_CHAINS; k++)
        if (model.chains[k].arrivals.size() > 0 || model.chains[k].mult_pending.size() > 0
            || model.chains[k].code_wanted != model.chains[k].code_force)
          busy = 1'b1;
      if (cycle > limit) fail($sformatf("steps still pending after %0d cycles", limit_cycles));
    end
  endtask

  task automatic delay_change(int data);
    int limit;
    int issue;
    issue = cycle;
    delay_return = 0;
    reg_write(0, TOP_DELAY, data);
    limit = cycle + 2 * DELAY_MAX + 200;
    while (model.delay_pending) begin
      @(cycle_done);
      if (cycle > limit) fail($sformatf("delay %0d: outputs never regained valid", data));
    end
    while (delay_return == 0) @(cycle_done);
    if (resolved_start < issue || resolved_start > delay_return + 8)
      fail($sformatf("delay %0d took effect for samples from cycle %0d, write issued %0d, returned %0d", data,
                     resolved_start, issue, delay_return));
    if (resolved_drop != NEVER && resolved_drop < resolved_start - 2)
      fail($sformatf("delay %0d: outputs dropped in cycle %0d for a change from cycle %0d", data, resolved_drop,
                     resolved_start));
    if (resolved_last_old >= resolved_start + 8)
      fail($sformatf("delay %0d: old-delay sample output in cycle %0d after the change in cycle %0d", data,
                     resolved_last_old, resolved_start));
    phase($sformatf("delay %0d in force from cycle %0d, outputs dropped in cycle %0d, valid again in %0d",
                    model.delay, resolved_start, resolved_drop, resolved_cycle));
  endtask

  // Stimulus helpers
  task automatic set_signal(int k, int kind, real amplitude, int gaps);
    signal_kind[k] = kind;
    signal_amp[k] = amplitude;
    gap_percent[k] = gaps;
  endtask

  task automatic set_all_signals(int kind, real amplitude, int gaps);
    for (int k = 0; k < NUM_CHAINS; k++) set_signal(k, kind, amplitude, gaps);
  endtask

  // Send (i0, q0) in even cycles and (i1, q1) in odd cycles on every chain, without gaps
  task automatic set_all_pairs(int i0, int q0, int i1, int q1);
    for (int k = 0; k < NUM_CHAINS; k++) begin
      pair_i[k][0] = i0;
      pair_q[k][0] = q0;
      pair_i[k][1] = i1;
      pair_q[k][1] = q1;
      set_signal(k, KIND_PAIR, 0.0, 0);
    end
  endtask

  function automatic void spike(int k, int at, int i, int q);
    spikes[k].push_back('{cycle: at, i: i, q: q});
  endfunction

  task automatic set_latency(int latency);
    set_chains(CHAIN_ANALOG_LATENCY, latency);
    rf_latency = latency;
  endtask

  function automatic int strobes_between(int first, int last);
    int count;
    count = 0;
    foreach (strobe_cycles[n])
      if (strobe_cycles[n] >= first && strobe_cycles[n] < last) count++;
    return count;
  endfunction

  function automatic int code_of(int chain);
    return model.codes[chain];
  endfunction

  // Pulse resets off the clock edges
  task automatic pulse_reset(bit sample, bit ring, real length_ns);
    #(0.37);
    if (sample) sample_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    #(length_ns);
    if (sample) sample_rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
  endtask

  // Sample reset in a cycle with every chzN_valid and chzN_gain_valid high, offset_ns after its edge
  task automatic sample_reset_in_traffic(real offset_ns);
    int limit;
    int judged;
    bit busy;
    limit = cycle + 400;
    busy = 1'b0;
    while (!busy) begin
      @(cycle_done);
      #(offset_ns);
      busy = 1'b1;
      for (int k = 0; k < NUM_CHAINS; k++) if (chz_valid[k] !== 1'b1 || gain_valid[k] !== 1'b1) busy = 1'b0;
      if (cycle > limit) fail("no cycle with every chzN_valid and chzN_gain_valid high in 400 cycles");
    end
    judged = sample_busy_checks;
    sample_rst_n = 1'b0;
    #(RESET_MIN_NS);
    sample_rst_n = 1'b1;
    if (sample_busy_checks == judged)
      fail("sample reset in traffic was not judged before the next sample_clk edge");
  endtask

  // Assert a ring reset offset_ns into the cycle in which byte 'bytes' of a returning read is on ring_out_*
  task automatic ring_reset_in_frame(int node, int address, int bytes, real offset_ns);
    int value;
    int judged;
    bit error;
    bit lost;
    judged = ring_frame_checks;
    fork
      ring_access(node, 1'b0, address, 0, EXPECT_EITHER, value, error, lost);
      begin
        @(ring_done);
        while (frame_open && rx_count < bytes) @(ring_done);
        #(offset_ns);
        ring_rst_n = 1'b0;
        #(RESET_MIN_NS);
        ring_rst_n = 1'b1;
      end
    join
    if (!lost) fail($sformatf("frame to node %0d survived a ring reset after %0d returned bytes", node, bytes));
    if (ring_frame_checks == judged)
      fail($sformatf("ring reset after %0d returned bytes of a frame to node %0d did not meet ring_out_frame high before the next ring_clk edge",
                     bytes, node));
    wait_ring(RING_RESET_CYCLES);
  endtask

  // Assert a ring reset offset_ns into a cycle in which a node executes a read and ring_out_data is not 0
  task automatic ring_reset_in_execution(int node, int address, real offset_ns, output logic [7:0] data);
    int value;
    bit error;
    bit lost;
    bit found;
    found = 1'b0;
    data = 8'h00;
    fork
      ring_access(node, 1'b0, address, 0, EXPECT_EITHER, value, error, lost);
      begin
        @(ring_done);
        while (frame_open && !found) begin
          @(ring_done);
          #(offset_ns);
          found = frame_open && tx_left == 0 && rx_count == 0 && ring_out_frame === 1'b0 && ring_out_data !== 8'h00;
        end
        if (found) begin
          data = ring_out_data;
          ring_rst_n = 1'b0;
          #(RESET_MIN_NS);
          ring_rst_n = 1'b1;
        end
      end
    join
    wait_ring(RING_RESET_CYCLES);
  endtask

  // Assert a ring reset offset_ns after byte 'bytes' of a read goes out, and send the rest of the frame
  // through the reset. The nodes drop the rest, so it passes with the frame low.
  task automatic ring_reset_keep_sending(int node, int address, int bytes, real offset_ns);
    int value;
    bit error;
    bit lost;
    ring_keep_sending = 1'b1;
    fork
      ring_access(node, 1'b0, address, 'hA5C3E7F1, EXPECT_EITHER, value, error, lost);
      begin
        @(ring_done);
        while (tx_left > 6 - bytes) @(ring_done);
        #(offset_ns);
        ring_rst_n = 1'b0;
        #(RESET_MIN_NS);
        ring_rst_n = 1'b1;
      end
    join
    if (!lost) fail($sformatf("frame to node %0d survived a ring reset after %0d sent bytes", node, bytes));
    while (tx_left > 0) @(ring_done);
    ring_keep_sending = 1'b0;

    // Let the passed bytes reach ring_out_data before the next reset
    wait_ring(RING_DELAY + 2);
  endtask

  // Resets start high so that their synchronizers see a falling edge from the start state
  task automatic start_up();
    #(RESET_MIN_NS);
    phase("both resets held for the minimum length from the start state");
    sample_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_idle_zero = 1'b1;
    #(RESET_MIN_NS);
    sample_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_recovery();
    phase($sformatf("recovery update in cycle %0d", model.recovery_cycle));
    wait_ring(14);
  endtask

  task automatic finish_run();
    int drain;
    drain = model.delay + 40;
    wait_cycles(drain);
    for (int k = 0; k < NUM_CHAINS; k++)
      if (model.chains[k].busy_seen > 0) fail($sformatf("chain %0d queue reached the busy level", k));
    phase($sformatf("ring_out_data judged in %0d idle ring cycles, %0d of them with a held header, %0d frames back",
                    ring_idle_checks, ring_hold_checks, ring_frames_back));
    if (ring_frames_back > 0 && ring_hold_checks == 0) fail("no held header judged on ring_out_data");
    phase($sformatf("%0d updates, %0d requests held over a blocked cycle", model.strobe_count, model.blocked_requests));
    $display("BENCH PASS");
    $finish;
  endtask

  // Sample path at the listed delays, with gaps
  task automatic test_sample_path();
    int delays [$];
    start_up();
    phase("sample path: thresholds above full scale, full-scale noise on all chains");
    set_chains(CHAIN_THR_HIGH, 'hFFFF);
    set_all_signals(KIND_NOISE, 36000.0, 0);
    wait_comp_ready();
    wait_cycles(100);
    delays = '{65, 511, 512, 513, 514, 1023, 1024, 64, 1024, 1025, 2047, 10};
    for (int n = 0; n < 3; n++) delays.push_back(random_range(66, 1022));
    delays.push_back(64);
    foreach (delays[n]) begin
      set_all_signals(KIND_NOISE, 36000.0, 0);
      wait_cycles(4);
      delay_change(delays[n]);
      if (delays[n] > DELAY_MAX || delays[n] < DELAY_MIN) begin
        reg_check(0, TOP_DELAY);
        for (int k = 0; k < NUM_CHAINS; k++) reg_check(k + 1, CHAIN_DELAY);
      end
      set_all_signals(KIND_NOISE, 36000.0, 5 + random_range(0, 25));
      wait_cycles(model.delay + 150);
    end
    set_all_signals(KIND_NOISE, 36000.0, 0);
  endtask

  // Every delay from 64 to 1,024
  task automatic test_delay_sweep_full();
    start_up();
    set_chains(CHAIN_THR_HIGH, 'hFFFF);
    set_all_signals(KIND_NOISE, 30000.0, 0);
    wait_comp_ready();
    for (int d = DELAY_MIN + 1; d <= DELAY_MAX + 1; d++) begin
      int value;
      value = (d > DELAY_MAX) ? DELAY_MIN : d;
      delay_change(value);
      wait_cycles(24);
    end
  endtask

  // Spikes set the step size directly at the decimator port
  task automatic spike_size(int k, int at, int size);
    int threshold;
    int level;
    threshold = model.chains[k].thr_high;
    case (size)
      1: begin
        level = threshold + threshold / 4;
        spike(k, at, level, 0);
      end
      6: begin
        level = (threshold * 20) / 11;
        spike(k, at, level, -level);
      end
      default: begin
        level = (threshold * 36) / 11;
        spike(k, at, -level, level);
      end
    endcase
    if (level > 32767) fail($sformatf("no spike of size %0d for threshold %0d", size, threshold));
  endtask

  task automatic wait_attack_ready(int k);
    int limit;
    limit = cycle + 4000;
    while (model.chains[k].arrivals.size() > 0 || model.chains[k].input_pending.size() > 0
           || model.chains[k].attack_blocked) begin
      @(cycle_done);
      if (cycle > limit) fail($sformatf("chain %0d never ready for an attack", k));
    end
    wait_until(model.chains[k].last_apply + model.chains[k].attack_hold + 2);
  endtask

  // Raise chain k to a code with size-1 and size-6 spikes
  task automatic step_chain_to(int k, int code);
    while (code_of(k) < code) begin
      int size;
      wait_attack_ready(k);
      size = (code - code_of(k) >= 6) ? 6 : 1;
      spike_size(k, cycle + 2, size);
      wait_cycles(16);
      wait_settled(4000);
    end
  endtask

  task automatic read_log_tail(int count);
    int entry;
    for (int n = 0; n < count; n++) begin
      entry = (model.log_ptr - 1 - n + LOG_SIZE) % LOG_SIZE;
      reg_check(0, TOP_EVENT_LOG + 2 * entry);
      reg_check(0, TOP_EVENT_LOG + 2 * entry + 1);
    end
  endtask

  task automatic read_top_status();
    reg_check(0, TOP_CODES);
    reg_check(0, TOP_LOG_PTR);
    reg_check(0, TOP_UPDATES);
  endtask

  // Independent mode: one step per blocker, holds, sizes, compensation words, pending steps
  task automatic test_steps();
    int first;
    int count;
    start_up();
    phase("steps: holds at the floor, analog latency 40, loud noise on every chain");
    set_chains(CHAIN_ATTACK_HOLD, 150);
    set_chains(CHAIN_RELEASE_HOLD, 150);
    set_latency(40);
    set_all_signals(KIND_NOISE, 8000.0, 0);
    wait_comp_ready();
    wait_until(model.recovery_cycle + 255 + 300);

    phase("case a: one blocker on chain 0 at analog latency 40 gives one step");
    first = cycle + 1;
    blocker_amp[0] = 17000.0;
    blocker_until[0] = first + 800;
    wait_until(first + 860);
    count = strobes_between(first, first + 860);
    if (count != 1 || code_of(0) != 1)
      fail($sformatf("case a: %0d updates and code %0d for one blocker, expected one update to code 1", count,
                     code_of(0)));

    phase("finding 2: analog latency 100 at the minimum hold gives one step per blocker");
    wait_settled(2000);
    set_latency(100);
    first = cycle + 1;
    blocker_amp[1] = 17500.0;
    blocker_until[1] = first + 900;
    wait_until(first + 960);
    count = strobes_between(first, first + 960);
    if (count != 1 || code_of(1) != 1)
      fail($sformatf("finding 2: %0d updates and code %0d for one blocker, expected one update to code 1",
                     count, code_of(1)));

    phase("compensation words for rounding ties, saturation and zero on chain 2");
    reg_write(3, CHAIN_COMP + 1, 8192);
    reg_write(3, CHAIN_COMP + 2, 'h3FFFF);
    reg_write(3, CHAIN_COMP + 3, 1);
    reg_write(3, CHAIN_COMP + 4, 0);
    reg_write(3, CHAIN_COMP + 5, random_range(0, 'h3FFFF));
    reg_write(3, CHAIN_COMP + 6, 16385);

    phase("finding 1: a sustained blocker on chain 2 steps once per attack hold");
    first = cycle + 1;
    blocker_amp[2] = 30000.0;
    blocker_until[2] = first + 2400;
    wait_until(first + 2460);
    count = 0;
    foreach (strobe_cycles[n])
      if (strobe_cycles[n] >= first && strobe_cycles[n] < first + 2460) begin
        int code;
        code = (strobe_codes[n] >> 8) & 15;
        count++;
        if (code != count)
          fail($sformatf("finding 1: update %0d in cycle %0d set chain 2 to code %0d", count, strobe_cycles[n],
                         code));
        if (n > 0 && count > 1 && strobe_cycles[n] - strobe_cycles[n - 1] < 150 + 100)
          fail($sformatf("finding 1: updates in cycles %0d and %0d are closer than the hold", strobe_cycles[n - 1],
                         strobe_cycles[n]));
      end
    if (count != 6) fail($sformatf("finding 1: %0d updates for a blocker that needs 6 steps", count));

    phase("magnitude exactly at the threshold, then one above it, on chain 0");
    wait_attack_ready(0);
    spike(0, cycle + 2, 'h4000, 0);
    spike(0, cycle + 3, 0, -'h4000);
    wait_cycles(20);
    if (code_of(0) != 1) fail("a magnitude equal to THR_HIGH gave a step");
    spike(0, cycle + 2, -'h4001, 0);
    wait_cycles(20);
    if (code_of(0) != 2) fail("a magnitude one above THR_HIGH gave no step");
    wait_settled(2000);

    phase("attack sizes 6 and 12 at their exact limits and the limit of 15 on chain 3");
    set_signal(3, KIND_NOISE, 2000.0, 0);
    wait_cycles(8);
    reg_write(4, CHAIN_THR_HIGH, 4096);
    reg_write(4, CHAIN_THR_LOW, 0);
    reg_write(4, CHAIN_COMP + 6, 'h3FFFF);
    reg_write(4, CHAIN_COMP + 15, 12345);
    wait_attack_ready(3);
    spike(3, cycle + 2, 2 * 4096, 0);
    wait_cycles(20);
    if (code_of(3) != 6) fail($sformatf("chain 3 at code %0d after a crossing of exactly twice the threshold", code_of(3)));
    wait_attack_ready(3);
    spike(3, cycle + 2, 0, -4 * 4096);
    wait_cycles(20);
    if (code_of(3) != 15) fail($sformatf("chain 3 at code %0d after a size-12 crossing from 6", code_of(3)));
    wait_settled(3000);
    read_top_status();
    for (int k = 0; k < NUM_CHAINS; k++) reg_check(k + 1, CHAIN_STATUS);

    phase("finding 6: steps pending while the delay shrinks from 1,024 to 64");
    set_latency(255);
    delay_change(1024);
    wait_cycles(40);
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 3; k++) wait_attack_ready(k);
      first = cycle + 2;
      for (int k = 0; k < 3; k++) spike_size(k, first + k, 1);
      wait_cycles(30);
    end
    wait_cycles(300);
    for (int k = 0; k < 3; k++)
      if (model.chains[k].mult_pending.size() < 3)
        fail($sformatf("finding 6: chain %0d has %0d steps pending, the test needs 3", k,
                       model.chains[k].mult_pending.size()));
    reg_check(1, CHAIN_STATUS);
    delay_change(64);
    reg_check(2, CHAIN_STATUS);
    wait_settled(3000);
    for (int k = 0; k < NUM_CHAINS; k++) reg_check(k + 1, CHAIN_STATUS);

    phase("releases on chains 0 to 2 once their noise falls");
    for (int k = 0; k < 3; k++) set_signal(k, KIND_NOISE, 1000.0, 0);
    wait_cycles(3000);
    read_top_status();
    read_log_tail(4);
    reg_check(0, TOP_EVENT_LOG);
    reg_check(0, TOP_EVENT_LOG + 1);
  endtask

  // Linked mode
  task automatic test_linked();
    int first;
    int count;
    int release_at;
    int updates_before;
    start_up();
    phase("linked: holds at the floor, analog latency 20");
    set_chains(CHAIN_ATTACK_HOLD, 150);
    set_chains(CHAIN_RELEASE_HOLD, 150);
    set_latency(20);
    set_all_signals(KIND_TONE, LOUD_TONE, 0);
    wait_comp_ready();
    wait_until(model.recovery_cycle + 255 + 300);

    phase("finding 8: chains 0 and 1 at codes 2 and 9 in independent mode");
    step_chain_to(0, 2);
    step_chain_to(1, 9);
    reg_write(0, TOP_LINK_MASK, 'h3);
    first = cycle;
    reg_write(0, TOP_MODE, 1);
    wait_cycles(40);
    count = strobes_between(first, cycle);
    if (count != 1 || code_of(0) != 9 || code_of(1) != 9 || code_of(2) != 0 || code_of(3) != 0)
      fail($sformatf("finding 8: %0d updates entering linked mode, codes %0d %0d %0d %0d", count, code_of(0),
                     code_of(1), code_of(2), code_of(3)));
    wait_settled(2000);

    phase("finding 3: an idle linked chain does not release a blocked one");
    set_signal(1, KIND_TONE, QUIET_TONE, 0);
    first = cycle;
    wait_cycles(700);
    if (strobes_between(first, cycle) != 0) fail("finding 3: linked chains released while chain 0 was loud");
    if (model.chains[1].code_wanted != 8) fail("finding 3: idle chain 1 did not want a release");
    set_signal(0, KIND_TONE, QUIET_TONE, 0);
    first = cycle;
    wait_cycles(200);
    if (strobes_between(first, cycle) != 1 || code_of(0) != 8 || code_of(1) != 8)
      fail("finding 3: no single release once both linked chains were idle");

    phase("case b: a chain released below the code in force still steps within 10 cycles");
    set_signal(0, KIND_TONE, LOUD_TONE, 0);
    wait_settled(2000);
    wait_cycles(200);
    if (model.chains[1].code_wanted >= model.chains[1].code_force)
      fail("case b: chain 1 has not released below the code in force");
    wait_attack_ready(1);
    first = cycle + 2;
    spike_size(1, first, 1);
    wait_cycles(12);
    if (strobes_between(first, first + 11) != 1 || code_of(1) != 9 || code_of(0) != 9)
      fail($sformatf("case b: codes %0d %0d 10 cycles after the crossing in cycle %0d", code_of(0), code_of(1),
                     first));
    wait_settled(2000);

    phase("finding 7: release on chain 0 and attack on chain 3 one cycle later, which meets the blocked cycle");
    reg_write(0, TOP_LINK_MASK, 'h9);
    wait_settled(2000);
    if (code_of(3) != code_of(0)) fail("finding 7: entering the mask did not raise chain 3");
    set_signal(0, KIND_TONE, QUIET_TONE, 0);
    set_signal(3, KIND_TONE, QUIET_TONE, 0);
    wait_attack_ready(0);
    spike_size(0, cycle + 2, 1);
    wait_cycles(20);
    wait_settled(2000);
    release_at = model.chains[0].next_release(cycle);
    if (model.chains[3].next_release(cycle) != release_at)
      fail("finding 7: chains 0 and 3 do not release in the same cycle");
    wait_until(release_at - 4);
    spike_size(3, release_at + 1, 1);
    updates_before = code_of(3);
    wait_until(release_at + 12);
    if (strobes_between(release_at + 8, release_at + 9) != 1 || strobes_between(release_at + 9, release_at + 10) != 0
        || strobes_between(release_at + 10, release_at + 11) != 1 || code_of(3) != updates_before + 1)
      fail($sformatf("finding 7: codes %0d %0d after a release in cycle %0d and an attack one cycle later",
                     code_of(0), code_of(3), release_at));
    wait_settled(2000);

    phase("case c: four linked chains hit one cycle apart, repeatedly, at delay 1,024");
    set_all_signals(KIND_TONE, QUIET_TONE, 0);
    delay_change(1024);
    set_chains(CHAIN_THR_HIGH, 8192);
    reg_write(0, TOP_LINK_MASK, 'hF);
    wait_settled(3000);
    for (int round = 0; round < 4; round++) begin
      int order [4];
      for (int k = 0; k < NUM_CHAINS; k++) wait_attack_ready(k);
      first = cycle + 2;
      for (int k = 0; k < NUM_CHAINS; k++) order[k] = (round % 2 == 0) ? k : 3 - k;
      spike_size(order[0], first, 1);
      spike_size(order[1], first + 1, 6);
      spike_size(order[2], first + 2, 12);
      spike_size(order[3], first + 3, 1);
      wait_cycles(20);
      reg_check(1 + round, CHAIN_STATUS);
      wait_cycles(450);
    end
    for (int k = 0; k < NUM_CHAINS; k++) reg_check(k + 1, CHAIN_STATUS);
    wait_settled(6000);
    phase($sformatf("case c: largest queue %0d %0d %0d %0d", model.chains[0].queue_peak, model.chains[1].queue_peak,
                    model.chains[2].queue_peak, model.chains[3].queue_peak));

    phase("partial mask: chains 0 and 2 linked, 1 and 3 independent");
    set_all_signals(KIND_TONE, QUIET_TONE, 0);
    delay_change(64);
    reg_write(0, TOP_LINK_MASK, 'h5);
    wait_settled(2000);
    for (int k = 0; k < NUM_CHAINS; k++) wait_attack_ready(k);
    spike_size(1, cycle + 2, 1);
    spike_size(2, cycle + 40, 1);
    wait_cycles(80);
    wait_settled(2000);
    reg_write(0, TOP_MODE, 0);
    wait_settled(2000);
    read_top_status();
    read_log_tail(4);
    linked_entry_release();
  endtask

  // Resets alone and together, in mid-traffic and across ring accesses
  task automatic test_resets();
    int value;
    int value_y;
    bit error;
    bit error_y;
    bit lost;
    int trip;
    int first;
    int data_checks;
    int pass_checks;
    int release_checks;
    start_up();
    phase("resets: holds at the floor, analog latency 40, tones on every chain");
    set_chains(CHAIN_ATTACK_HOLD, 150);
    set_chains(CHAIN_RELEASE_HOLD, 150);
    set_latency(40);
    set_all_signals(KIND_TONE, LOUD_TONE, 0);
    wait_comp_ready();
    wait_until(model.recovery_cycle + 255 + 300);

    phase("finding 9: chain 0 at code 10, chain 1 at code 3 and chain 2 at code 6 before a sample reset");
    step_chain_to(0, 10);
    step_chain_to(1, 3);
    step_chain_to(2, 6);
    wait_cycles(random_range(0, 40));
    phase("sample reset alone in mid-traffic, minimum length, then an access at once");
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    ring_access(1, 1'b0, CHAIN_ANALOG_LATENCY, 0, EXPECT_EITHER, value, error, lost);
    if (lost) fail("frame lost after a sample reset alone");
    phase($sformatf("access after the sample reset returned with error %0d", error));
    wait_recovery();

    // Read chain 2 first, while the recovery code has not reached its multiplier
    reg_check(3, CHAIN_STATUS);
    for (int k = 0; k < NUM_CHAINS; k++) reg_check(k + 1, CHAIN_STATUS);
    wait_cycles(300);
    for (int k = 0; k < NUM_CHAINS; k++) begin
      reg_check(k + 1, CHAIN_POWER);
      reg_check(k + 1, CHAIN_HIST_PTR);
      reg_check(k + 1, CHAIN_HISTORY + (model.chains[k].hist_ptr + 511) % 512);
    end
    phase("case d: analog latency back at 255 and no sample with the old code marked valid");
    for (int k = 0; k < NUM_CHAINS; k++) reg_expect(k + 1, CHAIN_ANALOG_LATENCY, 255);
    wait_comp_ready();
    wait_cycles(100);

    phase("sample resets with every chzN_valid and chzN_gain_valid high, judged 2 ns after the assertion");
    for (int n = 0; n < 3; n++) begin
      for (int k = 0; k < NUM_CHAINS; k++) report_percent[k] = 100;
      wait_cycles(8);
      sample_reset_in_traffic(0.1 + real'(n) * (period_ns - RESET_CHECK_NS - 0.5) / 2.0);

      // Keep the reports running through the recovery, which must ignore them until its hold starts
      wait_recovery();
      wait_comp_ready();
      wait_cycles(model.delay + 200);
    end
    phase($sformatf("%0d sample resets judged on a high chzN_valid or chzN_gain_valid so far", sample_busy_checks));

    phase("finding 9: sample reset in the strobe cycle");
    set_chains(CHAIN_ATTACK_HOLD, 150);
    set_chains(CHAIN_RELEASE_HOLD, 150);
    set_latency(40);
    wait_until(model.recovery_cycle + 255 + 300);
    wait_attack_ready(2);
    first = cycle + 2;
    spike_size(2, first, 1);
    wait_until(first + 8);
    #(period_ns * 0.4);
    if (rf_strobe !== 1'b1) fail($sformatf("no strobe in cycle %0d for the crossing in cycle %0d", first + 8, first));
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    wait_until(first + 8 + rf_latency + 1);
    if (rf_code[2] != 1) fail("the strobe of the reset cycle did not reach the transceiver");
    wait_recovery();
    wait_comp_ready();

    phase("ring reset alone with a frame in flight, then an access in the first accepted cycle");
    fork
      ring_access(4, 1'b0, CHAIN_ID, 0, EXPECT_OK, value, error, lost);
      begin
        wait_ring(5);
        pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
      end
    join
    if (!lost) fail("a frame in flight survived a ring reset");

    // Start the frame in the first ring cycle that the interface allows after a ring reset
    wait_ring(RING_RESET_CYCLES);
    ring_access(1, 1'b0, CHAIN_ID, 0, EXPECT_OK, value, error, lost);
    if (lost) fail("access in the first ring cycle after a ring reset lost");

    phase("both resets together in mid-traffic, minimum length, then an access in the first accepted cycle");
    pulse_reset(1'b1, 1'b1, RESET_MIN_NS);
    wait_ring(RING_RESET_CYCLES);
    ring_access(0, 1'b0, TOP_ID, 0, EXPECT_EITHER, value, error, lost);
    if (lost) fail("access in the first ring cycle after both resets lost");
    phase($sformatf("access after both resets returned with error %0d", error));
    wait_recovery();

    phase("a frame sent during a ring reset is not accepted");
    #(1.7);
    ring_rst_n = 1'b0;
    wait_ring(2);
    ring_access(1, 1'b1, CHAIN_THR_LOW, 'h0123, EXPECT_EITHER, value, error, lost);
    wait_ring(10);
    ring_rst_n = 1'b1;
    wait_ring(4);
    reg_check(1, CHAIN_THR_LOW);

    phase("resets of each kind swept across a write to chain 0");
    reg_write(1, CHAIN_THR_LOW, 'h0200);
    trip = last_round_trip;
    for (int n = 0; n < 36; n++) begin
      int kind;
      int previous;
      real offset;
      kind = n % 3;
      offset = real'(n / 3) * real'(trip) * RING_PERIOD_NS / 12.0 + real'(kind) * 13.3 + 1.1;
      previous = model.chains[0].thr_low;
      model_writes = 1'b0;
      fork
        ring_access(1, 1'b1, CHAIN_THR_LOW, 'h0300 + n, EXPECT_EITHER, value, error, lost);
        begin
          #(offset);
          pulse_reset(kind != 0, kind != 1, RESET_MIN_NS);
        end
      join
      wait_ring(RING_RESET_CYCLES);
      model_writes = 1'b1;
      if (lost && kind == 1) fail("frame lost in a sample reset alone");
      ring_access(1, 1'b1, CHAIN_THR_LOW, 'h0700 + n, (kind == 0) ? EXPECT_OK : EXPECT_EITHER, value, error_y, lost);
      if (lost) fail("write after a reset lost");
      check_reads = 1'b0;
      reg_read(1, CHAIN_THR_LOW, value_y);
      check_reads = 1'b1;
      if (!error_y && value_y != 'h0700 + n)
        fail($sformatf("reset sweep %0d: THR_LOW reads 0x%04h after writing 0x%04h", n, value_y, 'h0700 + n));
      if (error_y && value_y != 'h0300 + n && value_y != 'h1000 && value_y != previous)
        fail($sformatf("reset sweep %0d: THR_LOW reads 0x%04h", n, value_y));
      model.chains[0].thr_low = value_y;
      wait_ring(3);
    end
    if (model.in_reset || model.awaiting_recovery) wait_recovery();
    wait_comp_ready();
    wait_cycles(200);

    phase("ring reset while chain 3 holds, sends or passes a frame");
    for (int n = 0; n < 40; n++) begin
      fork
        ring_access(NUM_CHAINS + n % 2, 1'b0, CHAIN_ID, 0, EXPECT_EITHER, value, error, lost);
        begin
          wait_ring(4 + n / 2);
          pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
        end
      join
      wait_ring(16);
      reg_check(NUM_CHAINS, CHAIN_ID);
    end

    phase("ring resets while a frame returns on ring_out_*, judged 2 ns after the assertion");
    data_checks = ring_data_checks;
    for (int n = 0; n < 12; n++)
      ring_reset_in_frame((n < 6) ? NUM_CHAINS : 0, (n < 6) ? CHAIN_ID : TOP_ID, 1 + n % 6, 1.5 + 3.0 * real'(n));
    if (ring_data_checks == data_checks) fail("no ring reset in a returning frame met a non-zero byte on ring_out_data");
    reg_check(NUM_CHAINS, CHAIN_ID);

    phase("ring resets while chain 3 and the top execute a read, with ring_out_frame low");
    for (int n = 0; n < 2; n++) begin
      logic [7:0] data;
      ring_reset_in_execution((n == 0) ? NUM_CHAINS : 0, (n == 0) ? CHAIN_ID : TOP_ID, 7.0, data);
      phase($sformatf("ring_out_data 0x%02h with ring_out_frame low before the reset", data));
    end
    reg_check(1, CHAIN_ID);
    phase($sformatf("%0d ring resets judged on ring_out_frame high and %0d on a non-zero ring_out_data so far",
                    ring_frame_checks, ring_data_checks));

    phase("ring resets early in a frame to chain 3 and to the top, with the rest of the frame still sent");
    pass_checks = ring_pass_checks;
    release_checks = ring_release_checks;
    for (int n = 0; n < 16; n++)
      ring_reset_keep_sending((n % 2 == 0) ? NUM_CHAINS : 0, (n % 2 == 0) ? CHAIN_ID : TOP_ID, n / 8,
                              1.5 + 5.0 * real'((n / 2) % 8));
    if (ring_pass_checks == pass_checks) fail("no byte of a cut frame was judged on ring_out_data");
    if (ring_release_checks == release_checks)
      fail("no ring reset ended with a non-zero byte on ring_in_data at the release edge of the nodes");
    phase($sformatf("%0d idle bytes of cut frames judged, %0d releases with a non-zero ring_in_data",
                    ring_pass_checks - pass_checks, ring_release_checks - release_checks));
    reg_check(NUM_CHAINS, CHAIN_ID);
    reg_check(0, TOP_ID);

    phase("sample reset swept in 2 ns steps across the access of a write to chain 0");
    set_all_signals(KIND_OFF, 0.0, 0);
    wait_cycles(20);
    for (int n = 0; n < 100; n++) begin
      model_writes = 1'b0;
      wait_ring(3);
      fork
        ring_access(1, 1'b1, CHAIN_THR_LOW, 'h0900 + n, EXPECT_EITHER, value, error, lost);
        begin
          #(330.0 + 2.0 * real'(n));
          pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
        end
      join
      model_writes = 1'b1;
      if (lost) fail("frame lost in a sample reset alone");
      wait_recovery();
      wait_ring(3);
      write_and_check(1, CHAIN_THR_LOW, 'h0500 + n);
    end

    phase("scan mode: the sample reset acts directly, in traffic");
    set_all_signals(KIND_TONE, QUIET_TONE, 0);
    wait_comp_ready();
    wait_cycles(model.delay + 50);
    for (int n = 0; n < 2; n++) begin
      #(0.31);
      scan_mode = 1'b1;
      #(period_ns * 0.3);
      sample_rst_n = 1'b0;
      @(posedge sample_clk);
      #(0.1);
      for (int k = 0; k < NUM_CHAINS; k++)
        if (chz_valid[k] !== 1'b0) fail($sformatf("scan mode: chz%0d_valid high after the reset edge", k));
      if (rf_strobe !== 1'b0) fail("scan mode: rf_strobe high after the reset edge");
      #(RESET_MIN_NS);
      scan_mode = 1'b0;
      #(period_ns * 0.5);
      sample_rst_n = 1'b1;
      wait_recovery();
      wait_comp_ready();
      wait_cycles(model.delay + 50);
    end

    history_write_in_reset();
  endtask

  // A sample reset in the cycle in which a window is written to the history. The pair of resets of
  // each cycle comes a quarter and three quarters of a period after its sample_clk edge, and the two
  // must leave the same entry, because the history takes its writes on rising edges only.
  task automatic history_write_in_reset();
    int trial;
    int done_cycle;
    int value;
    int power [NUM_CHAINS];
    bit written [2][NUM_CHAINS];
    int written_count;
    string outcome;
    string early;
    string late;
    phase("history write met by a sample reset early and late in each cycle around it, on every chain");
    set_all_signals(KIND_OFF, 0.0, 0);
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    wait_recovery();
    trial = 0;
    written_count = 0;
    for (int after = 4; after <= 9; after++) begin
      for (int half = 0; half < 2; half++) begin

        // Open the first window after the reset with a constant level of its own on each chain
        for (int k = 0; k < NUM_CHAINS; k++)
          set_signal(k, KIND_DC, 2500.0 + 150.0 * real'(trial) + 40.0 * real'(k), 0);
        trial++;
        done_cycle = 0;
        while (done_cycle == 0) begin
          @(cycle_done);
          if (model.chains[0].window_done_now) done_cycle = cycle;
        end
        for (int k = 0; k < NUM_CHAINS; k++) begin
          if (!model.chains[k].window_done_now || model.chains[k].hist_ptr != 1)
            fail($sformatf("chain %0d: first window after the reset not written to entry 0 in cycle %0d", k, cycle));
          power[k] = model.chains[k].window_done_power;
        end

        // Reset a quarter or three quarters of a period after an edge near the write
        wait_until(done_cycle + after);
        #(period_ns * (half == 0 ? 0.25 : 0.75));
        sample_rst_n = 1'b0;
        set_all_signals(KIND_OFF, 0.0, 0);
        #(RESET_MIN_NS);
        sample_rst_n = 1'b1;
        wait_recovery();

        // Entry 0 now holds the window or its older word
        for (int k = 0; k < NUM_CHAINS; k++) begin
          reg_read(k + 1, CHAIN_HISTORY, value);
          written[half][k] = value == power[k];
          if (written[half][k]) written_count++;
        end
      end
      for (int k = 0; k < NUM_CHAINS; k++)
        if (written[0][k] != written[1][k]) begin
          early = written[0][k] ? "written" : "unwritten";
          late = written[1][k] ? "written" : "unwritten";
          fail($sformatf("chain %0d: a reset %0.2f ns after the edge of cycle %0d left entry 0 %s, one %0.2f ns after it %s",
                         k, period_ns * 0.25, done_cycle + after, early, period_ns * 0.75, late));
        end
      outcome = written[0][0] ? "written" : "not written";
      phase($sformatf("reset in cycle %0d after the last sample of the window: entry 0 of chain 0 %s", after, outcome));
    end
    if (written_count == 0 || written_count == 2 * 6 * NUM_CHAINS)
      fail("history resets never met the write, every window was written or none was");
  endtask

  // A frame exactly as given, returned bytes as they come
  task automatic ring_raw(input logic [7:0] header, input int address, input int data, output logic [7:0] returned [7]);
    int limit;
    while (frame_open) @(ring_done);
    tx_bytes[0] = header;
    tx_bytes[1] = address[15:8];
    tx_bytes[2] = address[7:0];
    tx_bytes[3] = data[31:24];
    tx_bytes[4] = data[23:16];
    tx_bytes[5] = data[15:8];
    tx_bytes[6] = data[7:0];
    rx_count = 0;
    rx_done = 1'b0;
    frame_lost = 1'b0;
    frame_open = 1'b1;
    tx_left = 7;
    limit = ring_cycle + 400;
    while (!rx_done) begin
      @(ring_done);
      if (ring_cycle > limit || frame_lost) fail("raw frame did not return");
    end
    frame_open = 1'b0;
    returned = rx_bytes;
  endtask

  task automatic read_chain_registers(int node, bit all);
    int last_code;
    last_code = all ? 15 : 1;
    for (int a = CHAIN_ID; a <= CHAIN_HIST_PTR; a++) reg_check(node, a);
    for (int c = 0; c <= last_code; c++) reg_check(node, CHAIN_COMP + c);
    for (int n = 0; n < NUM_CARRIERS; n++) begin
      reg_check(node, CHAIN_TARGET + n);
      reg_check(node, CHAIN_LOOP_ACC + n);
    end
  endtask

  task automatic read_top_registers();
    for (int a = TOP_ID; a <= TOP_UPDATES; a++) reg_check(0, a);
    for (int c = 0; c < 16; c++) reg_check(0, TOP_ATTEN_POWER + c);
    for (int k = 0; k < NUM_CHAINS; k++) reg_check(0, TOP_RSSI + k);
    reg_check(0, TOP_EVENT_LOG);
    reg_check(0, TOP_EVENT_LOG + 1);
  endtask

  task automatic write_and_check(int node, int address, int data);
    reg_write(node, address, data);
    reg_check(node, address);
  endtask

  // Time out a write with sample_clk stopped, then send frames while it is open
  task automatic stale_access(int node);
    int value;
    int normal_trip;
    int first_address;
    int second_address;
    int read_address;
    bit error;
    bit lost;
    first_address = (node == 0) ? TOP_ATTEN_POWER + 3 : CHAIN_THR_HIGH;
    second_address = (node == 0) ? TOP_ATTEN_POWER + 4 : CHAIN_THR_LOW;
    read_address = (node == 0) ? TOP_ID : CHAIN_ID;
    reg_check(node, second_address);
    normal_trip = last_round_trip;
    sample_run = 1'b0;
    wait_ring(3);
    model_writes = 1'b0;
    ring_access(node, 1'b1, first_address, 'h1234 + node, EXPECT_ERROR, value, error, lost);
    if (last_round_trip - normal_trip < 20 || last_round_trip - normal_trip > 40)
      fail($sformatf("node %0d: time-out frame took %0d ring cycles, a normal one %0d", node, last_round_trip,
                     normal_trip));
    phase($sformatf("node %0d: time-out frame took %0d ring_clk cycles, a normal one %0d", node, last_round_trip,
                    normal_trip));
    if (value != 'h1234 + node) fail($sformatf("node %0d: time-out frame returned data 0x%08h", node, value));
    ring_access(node, 1'b1, second_address, 'h0777, EXPECT_ERROR, value, error, lost);
    if (value != 'h0777) fail($sformatf("node %0d: frame while a time-out is open returned data 0x%08h", node, value));
    ring_access(node, 1'b0, read_address, 'h5A5A_A5A5, EXPECT_ERROR, value, error, lost);
    if (value != 'h5A5A_A5A5)
      fail($sformatf("node %0d: read while a time-out is open returned data 0x%08h", node, value));
    ring_access(NUM_CHAINS + 2, 1'b0, 0, 0, EXPECT_ERROR, value, error, lost);
    model_writes = 1'b1;
    wait_ring(5);
    sample_run = 1'b1;
    wait_ring(12);
    model.write_register(node, first_address, 'h1234 + node);
    reg_check(node, first_address);
    reg_check(node, second_address);
    reg_check(node, read_address);
    wait_ring(4);
    reg_check(node, first_address);
  endtask

  // Stop sample_clk after the sample side has acknowledged a write but before the handshake has ended,
  // then time out a second write, which raises no request. The node must take the next frame as a
  // new access: sent while the clock is still stopped, it completes once the clock runs again.
  // The stop moves one ring_clk cycle later per attempt until the first write returns without error.
  task automatic unraised_time_out(int node);
    int value;
    int old_second;
    int first_address;
    int second_address;
    int third_address;
    int first_data;
    int second_data;
    int third_data;
    bit error;
    bit lost;
    bit stopped_in_handshake;
    first_address = (node == 0) ? TOP_ATTEN_POWER + 5 : CHAIN_LOOP_HOLD;
    second_address = (node == 0) ? TOP_ATTEN_POWER + 6 : CHAIN_TARGET;
    third_address = (node == 0) ? TOP_ATTEN_POWER + 7 : CHAIN_TARGET + 1;
    reg_read(node, second_address, old_second);
    stopped_in_handshake = 1'b0;
    for (int stop = 7 + node; stop <= 30 && !stopped_in_handshake; stop++) begin
      first_data = 'h0100 + 16 * node + stop;
      second_data = (old_second + 'h11) & 'hFF;
      third_data = 'h0A0 + stop;

      // Write and stop the clock 'stop' ring_clk cycles after its header
      fork
        ring_access(node, 1'b1, first_address, first_data, EXPECT_EITHER, value, error, lost);
        begin
          while (tx_left != 6) @(ring_done);
          wait_ring(stop);
          sample_run = 1'b0;
        end
      join
      if (error) begin
        wait_ring(5);
        sample_run = 1'b1;
        wait_ring(12);
        model.write_register(node, first_address, first_data);
        reg_check(node, first_address);
        continue;
      end

      // Time out a write, then send a third and restart the clock once it has entered the node
      ring_access(node, 1'b1, second_address, second_data, EXPECT_ERROR, value, error, lost);
      fork
        ring_access(node, 1'b1, third_address, third_data, EXPECT_EITHER, value, error, lost);
        begin
          while (tx_left != 6) @(ring_done);
          while (tx_left != 0) @(ring_done);
          sample_run = 1'b1;
        end
      join
      wait_ring(12);

      // A second write that lands later had its request raised, so the stop came too late
      check_reads = 1'b0;
      reg_read(node, second_address, value);
      check_reads = 1'b1;
      if (value == second_data)
        fail($sformatf("node %0d: sample_clk stopped %0d ring cycles after the header, past the handshake of the first write",
                       node, stop));
      if (error)
        fail($sformatf("node %0d: write sent after a time-out that raised no request returned with error", node));
      phase($sformatf("node %0d: clock stopped in the handshake %0d ring_clk cycles after the header, time-out without request, next write done",
                      node, stop));
      stopped_in_handshake = 1'b1;
      reg_check(node, first_address);
      reg_check(node, second_address);
      reg_check(node, third_address);
    end
    if (!stopped_in_handshake) fail($sformatf("node %0d: first write never acknowledged before the stop", node));
  endtask

  // Register ring: every node, every register, errors and time-outs
  task automatic test_ring();
    int value;
    int normal_trip;
    bit error;
    bit lost;
    logic [7:0] returned [7];
    int chain_read_only [8];
    int chain_unmapped [9];
    int top_read_only [6];
    int top_unmapped [7];
    int peak_high;
    int history_back [12] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 256, 170, 341};
    start_up();

    phase("finding 5: a read and a write to every node");
    for (int node = 0; node <= NUM_CHAINS; node++) reg_check(node, 0);
    for (int node = 1; node <= NUM_CHAINS; node++) write_and_check(node, CHAIN_THR_HIGH, 'h5000 + node);
    write_and_check(0, TOP_RSSI_LOG2, 3);

    phase("every writable register of chain 0 with its clamps");
    write_and_check(1, CHAIN_THR_HIGH, 'hFFFF_0000 | random_range(0, 'hFFFF));
    write_and_check(1, CHAIN_THR_LOW, 'h1234_0000 | random_range(0, 'hFFFF));
    write_and_check(1, CHAIN_ATTACK_HOLD, 10);
    write_and_check(1, CHAIN_ATTACK_HOLD, 149);
    write_and_check(1, CHAIN_ATTACK_HOLD, 151);
    write_and_check(1, CHAIN_ATTACK_HOLD, 'hFFFF);
    write_and_check(1, CHAIN_RELEASE_HOLD, 0);
    write_and_check(1, CHAIN_RELEASE_HOLD, 150);
    write_and_check(1, CHAIN_RELEASE_HOLD, 'h0001_2345);
    write_and_check(1, CHAIN_WINDOW_LOG2, 0);
    write_and_check(1, CHAIN_WINDOW_LOG2, 3);
    write_and_check(1, CHAIN_WINDOW_LOG2, 11);
    write_and_check(1, CHAIN_WINDOW_LOG2, 15);
    write_and_check(1, CHAIN_WINDOW_LOG2, 7);
    write_and_check(1, CHAIN_ANALOG_LATENCY, 0);
    write_and_check(1, CHAIN_ANALOG_LATENCY, 7);
    write_and_check(1, CHAIN_ANALOG_LATENCY, 'h1FF);
    write_and_check(1, CHAIN_ANALOG_LATENCY, 100);
    write_and_check(1, CHAIN_LOOP_HOLD, 'hABCD_0000 | random_range(0, 'hFFFF));
    write_and_check(1, CHAIN_LOOP_SHIFT, 8);
    write_and_check(1, CHAIN_LOOP_SHIFT, 7);
    write_and_check(1, CHAIN_LOOP_SHIFT, 5);
    write_and_check(1, CHAIN_COMP, comp_reset(0));
    for (int c = 1; c < 16; c++) write_and_check(1, CHAIN_COMP + c, (random_word() & 'hFFFC_0000) | random_range(1, 'h3FFFF));
    for (int n = 0; n < NUM_CARRIERS; n++) write_and_check(1, CHAIN_TARGET + n, 'h5500 | random_range(0, 255));
    for (int node = 2; node <= NUM_CHAINS; node++) begin
      write_and_check(node, CHAIN_ANALOG_LATENCY, node + 3);
      write_and_check(node, CHAIN_ANALOG_LATENCY, 'h100 + node);
      write_and_check(node, CHAIN_ANALOG_LATENCY, 8);
      write_and_check(node, CHAIN_ATTACK_HOLD, node);
      write_and_check(node, CHAIN_RELEASE_HOLD, 'h3_0000 + node);
      write_and_check(node, CHAIN_WINDOW_LOG2, node - 2);
      write_and_check(node, CHAIN_WINDOW_LOG2, 'h1C + node);
      for (int c = 0; c < 16; c++) write_and_check(node, CHAIN_COMP + c, (c % 2 == 0) ? 'h3FFFF : random_range(0, 'h3FFFF));
      write_and_check(node, CHAIN_TARGET + NUM_CARRIERS - 1, random_range(0, 255));
      write_and_check(node, CHAIN_LOOP_SHIFT, random_range(0, 7));
      write_and_check(node, CHAIN_LOOP_HOLD, random_range(0, 'hFFFF));
    end

    phase("reads of every register on every chain, with data bytes in the read frames");
    for (int node = 1; node <= NUM_CHAINS; node++) read_chain_registers(node, 1'b1);

    phase("every writable register of the top with its clamps");
    write_and_check(0, TOP_LINK_MASK, 'hF6);
    write_and_check(0, TOP_MODE, 'h3);
    write_and_check(0, TOP_RSSI_LOG2, 9);
    write_and_check(0, TOP_RSSI_LOG2, 'hF);
    write_and_check(0, TOP_RSSI_LOG2, 0);
    for (int c = 0; c < 16; c++) write_and_check(0, TOP_ATTEN_POWER + c, 'hFFFF);
    for (int c = 0; c < 16; c++) write_and_check(0, TOP_ATTEN_POWER + c, 'h7777_0000 | random_range(0, 'hFFFF));

    phase("read-only registers ignore writes and unmapped addresses read 0");
    chain_read_only = '{CHAIN_ID, CHAIN_STATUS, CHAIN_PEAK, CHAIN_POWER, CHAIN_DELAY, CHAIN_HIST_PTR,
                        CHAIN_LOOP_ACC, CHAIN_HISTORY + 5};
    chain_unmapped = '{'h00E, 'h00F, CHAIN_TARGET + NUM_CARRIERS, 'h027, CHAIN_LOOP_ACC + NUM_CARRIERS, 'h030,
                       'h1FF, 'h400, 'hFFFF};
    top_read_only = '{TOP_ID, TOP_CODES, TOP_LOG_PTR, TOP_UPDATES, TOP_RSSI, TOP_EVENT_LOG};
    top_unmapped = '{'h008, 'h00F, TOP_RSSI + NUM_CHAINS, 'h030, 'h3FF, 'h800, 'hFFFF};
    foreach (chain_read_only[n]) write_and_check(1 + n % NUM_CHAINS, chain_read_only[n], 'hFFFF_FFFF);
    foreach (chain_unmapped[n]) begin
      reg_write(1 + n % NUM_CHAINS, chain_unmapped[n], 'h5A5A_5A5A);
      reg_expect(1 + n % NUM_CHAINS, chain_unmapped[n], 0);
    end
    foreach (top_read_only[n]) write_and_check(0, top_read_only[n], 'hFFFF_FFFF);
    foreach (top_unmapped[n]) begin
      reg_write(0, top_unmapped[n], 'h5A5A_5A5A);
      reg_expect(0, top_unmapped[n], 0);
    end

    phase("finding 13: frames beyond the last node return with error and make no access");
    for (int hop = NUM_CHAINS + 1; hop <= 7; hop++)
      ring_access(hop, 1'b0, CHAIN_THR_HIGH, 'hA5A5_5A5A, EXPECT_ERROR, value, error, lost);
    ring_access(NUM_CHAINS + 1, 1'b1, CHAIN_THR_HIGH, 'h1111, EXPECT_ERROR, value, error, lost);
    for (int node = 1; node <= NUM_CHAINS; node++) reg_check(node, CHAIN_THR_HIGH);

    phase("a frame already done passes unchanged and makes no access");
    ring_raw(8'hA2, CHAIN_THR_HIGH, 'h2222, returned);
    if (returned[0] != 8'hA2 || {returned[1], returned[2]} != CHAIN_THR_HIGH
        || {returned[3], returned[4], returned[5], returned[6]} != 'h2222)
      fail($sformatf("done frame came back as %02h %02h%02h %02h%02h%02h%02h", returned[0], returned[1], returned[2],
                     returned[3], returned[4], returned[5], returned[6]));
    reg_check(2, CHAIN_THR_HIGH);

    phase("finding 14: a write with sample_clk stopped times out and lands after the restart, on every node");
    for (int node = 0; node <= NUM_CHAINS; node++) stale_access(node);

    phase("sample_clk stopped inside a handshake: a time-out that raises no request leaves no access open");
    for (int node = 0; node <= NUM_CHAINS; node++) unraised_time_out(node);

    phase("traffic with settings away from their reset values");
    set_chains(CHAIN_THR_HIGH, 'h6000);
    set_chains(CHAIN_THR_LOW, 'h0800);
    set_chains(CHAIN_ATTACK_HOLD, 200);
    set_chains(CHAIN_RELEASE_HOLD, 300);
    set_chains(CHAIN_WINDOW_LOG2, 4);
    set_chains(CHAIN_LOOP_HOLD, 20);
    set_latency(30);
    write_and_check(0, TOP_RSSI_LOG2, 1);
    set_all_signals(KIND_NOISE, 8000.0, 0);
    for (int k = 0; k < NUM_CHAINS; k++) report_percent[k] = 20;
    wait_cycles(2000);
    wait_attack_ready(1);
    spike_size(1, cycle + 2, 1);
    wait_cycles(200);

    phase("finding 11: history reads of the entry being written, across the wrap");
    for (int n = 0; n < 24; n++) begin
      reg_check(1, CHAIN_HISTORY + model.chains[0].hist_ptr);
      if (n % 4 == 0) reg_check(1, CHAIN_HIST_PTR);
      if (n % 4 == 1) reg_check(1 + n % NUM_CHAINS, CHAIN_HISTORY + (model.chains[n % NUM_CHAINS].hist_ptr + 511) % 512);
      wait_cycles(random_range(200, 400));
    end
    reg_check(0, TOP_LOG_PTR);
    reg_check(0, TOP_UPDATES);

    // Read two or three entries ahead of the pointer, which it reaches while the frame is in flight.
    // The ports do not show the cycle of the read, so take many reads to have a few meet the write of
    // the same entry and return the forwarded word.
    phase("history reads aimed at the write of the same entry, 16-sample windows");
    for (int n = 0; n < 320; n++) begin
      reg_check(1, CHAIN_HISTORY + (model.chains[0].hist_ptr + 2 + n % 2) % 512);
      wait_cycles(random_range(1, 20));
    end

    phase("history entries of every chain at addresses spread over the nine address bits");
    foreach (history_back[m])
      for (int k = 0; k < NUM_CHAINS; k++) begin
        int entry;
        entry = (model.chains[k].hist_ptr + 511 - history_back[m]) % 512;
        if (!model.chains[k].history_known[entry])
          fail($sformatf("chain %0d history entry %0d not written since the reset", k, entry));
        reg_check(k + 1, CHAIN_HISTORY + entry);
      end

    phase("PEAK of every chain under full-scale noise, with THR_HIGH at its top");
    set_chains(CHAIN_THR_HIGH, 'hFFFF);
    set_all_signals(KIND_NOISE, 36000.0, 0);
    wait_cycles(100);
    peak_high = 0;
    for (int n = 0; n < 4 * NUM_CHAINS; n++) begin
      reg_read(1 + n % NUM_CHAINS, CHAIN_PEAK, value);
      if (value >= 'h8000) peak_high++;
    end
    if (peak_high == 0) fail("no PEAK read reached 0x8000 under full-scale noise");
    phase($sformatf("%0d of %0d PEAK reads at 0x8000 or above", peak_high, 4 * NUM_CHAINS));
    set_all_signals(KIND_NOISE, 8000.0, 0);
    wait_cycles(100);
    set_chains(CHAIN_THR_HIGH, 'h6000);

    phase("unmapped addresses next to live registers read 0 in traffic");
    for (int n = NUM_CHAINS; n < 8; n++) reg_expect(0, TOP_RSSI + n, 0);
    for (int node = 1; node <= NUM_CHAINS; node++) begin
      reg_expect(node, CHAIN_LOOP_ACC + NUM_CARRIERS + node - 1, 0);
      reg_expect(node, CHAIN_TARGET + NUM_CARRIERS + node - 1, 0);
      reg_expect(node, CHAIN_HIST_PTR + 1, 0);
    end
    reg_expect(0, TOP_UPDATES + 1, 0);
    reg_expect(0, TOP_EVENT_LOG + 2 * LOG_SIZE, 0);
    reg_expect(1, CHAIN_HISTORY + 512, 0);

    phase("sample reset with every register away from its reset value, traffic stopped");
    set_all_signals(KIND_OFF, 0.0, 0);
    for (int k = 0; k < NUM_CHAINS; k++) report_percent[k] = 0;
    wait_cycles(100);
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    wait_recovery();
    read_top_registers();
    read_chain_registers(1, 1'b1);
    for (int node = 2; node <= NUM_CHAINS; node++) read_chain_registers(node, 1'b0);
  endtask

  // Window power, history and antenna-referred RSSI
  task automatic test_power();
    real amplitude;
    int dropped;
    int value;
    real expected;
    int settle;
    start_up();
    phase("power: RSSI period 4 windows, analog latency 40, window 16 and 1,024 on chains 1 and 2");
    write_and_check(0, TOP_RSSI_LOG2, 2);
    set_chains(CHAIN_ATTACK_HOLD, 150);
    set_latency(40);
    reg_write(2, CHAIN_WINDOW_LOG2, 4);
    reg_write(3, CHAIN_WINDOW_LOG2, 10);
    reg_write(4, CHAIN_THR_HIGH, 4096);
    reg_write(4, CHAIN_THR_LOW, 0);
    reg_write(0, TOP_ATTEN_POWER + 12, random_range(1000, 65535));
    gaps_shared = 1'b0;
    set_signal(0, KIND_TONE, 14000.0, 0);
    set_signal(1, KIND_NOISE, 9000.0, 20);
    set_signal(2, KIND_NOISE, 36000.0, 0);
    set_signal(3, KIND_NOISE, 2000.0, 0);
    wait_comp_ready();
    wait_until(model.recovery_cycle + 255 + 300);

    phase("finding 12 and case e: steps under constant antenna power interrupt windows");
    amplitude = 15900.0;
    for (int step = 0; step < 4; step++) begin
      settle = (32 - 50 - model.chains[0].window_count) % 64;
      if (settle < 0) settle += 64;
      wait_cycles(settle);
      dropped = model.chains[0].windows_dropped;
      signal_amp[0] = amplitude;
      wait_cycles(80);
      if (code_of(0) != step + 1) fail($sformatf("chain 0 at code %0d after step %0d", code_of(0), step + 1));
      if (model.chains[0].windows_dropped != dropped + 1)
        fail("case e: the step did not interrupt a window in progress");
      wait_cycles(700);
      reg_read(0, TOP_RSSI, value);
      expected = amplitude * amplitude / 32768.0;
      if (real'(value) < expected * 0.99 || real'(value) > expected * 1.01)
        fail($sformatf("finding 12: RSSI %0d at code %0d, antenna power gives %0.1f", value, code_of(0), expected));
      phase($sformatf("code %0d: RSSI %0d, antenna power %0.1f", code_of(0), value, expected));
      reg_check(1, CHAIN_HIST_PTR);
      reg_check(1, CHAIN_POWER);
      reg_check(1, CHAIN_PEAK);
      amplitude = amplitude * (10.0 ** (1.0 / 20.0));
      wait_attack_ready(0);
    end

    phase("chain 3 at code 12 with a programmed power attenuation");
    wait_attack_ready(3);
    spike_size(3, cycle + 2, 12);
    wait_cycles(1200);
    for (int k = 0; k < NUM_CHAINS; k++) begin
      reg_check(0, TOP_RSSI + k);
      reg_check(k + 1, CHAIN_PEAK);
      reg_check(k + 1, CHAIN_POWER);
      reg_check(k + 1, CHAIN_HIST_PTR);
      reg_check(k + 1, CHAIN_HISTORY + (model.chains[k].hist_ptr + 511) % 512);
      reg_check(k + 1, CHAIN_HISTORY + (model.chains[k].hist_ptr + 510) % 512);
    end
    window_size_writes();
    rssi_period_writes();
  endtask

  // Carrier loops
  task automatic pause_reports();
    for (int k = 0; k < NUM_CHAINS; k++) begin
      report_percent[k] = 0;
      report_plan[k].delete();
    end
    wait_cycles(8);
  endtask

  task automatic test_loops();
    int holds [4];
    int shifts [4];
    start_up();
    phase("carrier loops: holds 100, 0, 64 and 300, shifts 0, 3, 5 and 7, delay 300");
    holds = '{100, 0, 64, 300};
    shifts = '{0, 3, 5, 7};
    for (int k = 0; k < NUM_CHAINS; k++) begin
      reg_write(k + 1, CHAIN_LOOP_HOLD, holds[k]);
      reg_write(k + 1, CHAIN_LOOP_SHIFT, shifts[k]);
      for (int n = 0; n < NUM_CARRIERS; n++) reg_write(k + 1, CHAIN_TARGET + n, random_range(0, 255));
    end
    set_chains(CHAIN_ATTACK_HOLD, 150);
    set_latency(30);
    set_all_signals(KIND_NOISE, 6000.0, 0);
    delay_change(300);
    wait_comp_ready();
    wait_until(model.recovery_cycle + 255 + 300);

    phase("random reports on every carrier number, back to back included");
    for (int k = 0; k < NUM_CHAINS; k++) begin
      report_percent[k] = 35;
      report_carriers[k] = 8;
    end
    wait_cycles(1500);

    phase("steps start loop holds");
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < NUM_CHAINS; k++) wait_attack_ready(k);
      for (int k = 0; k < NUM_CHAINS; k++) spike_size(k, cycle + 2 + 50 * k, 1);
      wait_cycles(900);
    end

    phase("accumulator limits on chain 0 carrier 1");
    pause_reports();
    reg_write(1, CHAIN_TARGET + 1, 255);
    for (int n = 0; n < 60; n++) report_plan[0].push_back('{cycle: cycle + 4 + n, carrier: 1, power: 1});
    wait_cycles(80);
    reg_check(1, CHAIN_LOOP_ACC + 1);
    pause_reports();
    reg_write(1, CHAIN_TARGET + 1, 0);
    for (int n = 0; n < 80; n++) report_plan[0].push_back('{cycle: cycle + 4 + n, carrier: 1, power: 65535});
    wait_cycles(100);
    reg_check(1, CHAIN_LOOP_ACC + 1);
    for (int n = 0; n < 8; n++) report_plan[0].push_back('{cycle: cycle + 4 + 2 * n, carrier: n, power: 0});
    wait_cycles(30);
    for (int k = 0; k < NUM_CHAINS; k++) report_percent[k] = 35;
    wait_cycles(600);
    for (int k = 0; k < NUM_CHAINS; k++)
      for (int n = 0; n < NUM_CARRIERS; n++) reg_check(k + 1, CHAIN_LOOP_ACC + n);
    for (int k = 0; k < NUM_CHAINS; k++)
      phase($sformatf("chain %0d: loop holds start %0d to %0d cycles after the apply at the multiplier", k,
                      model.chains[k].hold_offset_low, model.chains[k].hold_offset_high));
    loop_hold_gaps();
  endtask

  // Limits of holds, queue and log
  function automatic bit attack_ready_now(int k);
    return model.chains[k].arrivals.size() == 0 && model.chains[k].input_pending.size() == 0
           && !model.chains[k].attack_blocked
           && cycle >= model.chains[k].last_apply + model.chains[k].attack_hold + 2;
  endfunction

  task automatic wait_codes_zero(int limit_cycles);
    int limit;
    limit = cycle + limit_cycles;
    while (model.packed_codes(model.codes) != 0) begin
      @(cycle_done);
      if (cycle > limit) fail($sformatf("codes 0x%04h not released after %0d cycles", model.packed_codes(model.codes),
                                        limit_cycles));
    end
    wait_settled(4000);
  endtask

  // With analog latency 255, a release queues an entry that unblocks no attack, and a crossing
  // 200 cycles later queues one that does. A crossing after the release's apply at the input and its
  // attack hold, but before the attack's own apply, must stay blocked. The chain starts from a step
  // of the given size, so a round from code 0 back to 0 pushes size + 3 queue entries.
  task automatic release_then_blocked_crossing(int k, int size);
    int release_at;
    int code_before;
    int release_apply;
    wait_attack_ready(k);
    spike_size(k, cycle + 2, size);
    wait_cycles(300);
    code_before = code_of(k);
    release_at = model.chains[k].next_release(cycle);
    if (code_before == 0 || release_at < cycle + 4)
      fail($sformatf("chain %0d at code %0d with its release due in cycle %0d, in cycle %0d", k, code_before,
                     release_at, cycle));
    spike_size(k, release_at + 200, 1);
    wait_until(release_at + 300);
    release_apply = model.chains[k].last_apply;
    if (release_apply <= release_at || code_of(k) != code_before)
      fail($sformatf("chain %0d: release in cycle %0d applied in cycle %0d, code %0d (from %0d)", k, release_at,
                     release_apply, code_of(k), code_before));
    spike_size(k, release_apply + model.chains[k].attack_hold + 10, 1);
    wait_until(release_apply + model.chains[k].attack_hold + 30);
    if (model.chains[k].last_apply != release_apply)
      fail($sformatf("chain %0d: the attack of cycle %0d applied before the blocked crossing", k, release_at + 200));
    if (code_of(k) != code_before)
      fail($sformatf("chain %0d at code %0d after a release and a crossing from code %0d", k, code_of(k),
                     code_before));
    wait_codes_zero(size * 600 + 2000);
  endtask

  // The release round above with the release's entry in every slot of each chain's 40-entry queue,
  // if each code change queues one entry: ten rounds of 4 entries visit ten slots 4 apart, and a
  // round of 9 entries between blocks moves the next block one slot on
  task automatic test_queue_slots();
    start_up();
    phase("queue slots: holds at the floor, analog latency 255, quiet tones");
    set_chains(CHAIN_ATTACK_HOLD, 150);
    set_chains(CHAIN_RELEASE_HOLD, 150);
    set_latency(255);
    set_all_signals(KIND_TONE, QUIET_TONE, 0);
    wait_comp_ready();
    wait_until(model.recovery_cycle + 255 + 300);
    for (int k = 0; k < NUM_CHAINS; k++) begin
      phase($sformatf("a crossing between a release's apply and a later attack's apply, 43 rounds on chain %0d", k));
      for (int block = 0; block < 4; block++) begin
        if (block > 0) release_then_blocked_crossing(k, 6);
        for (int round = 0; round < 10; round++) release_then_blocked_crossing(k, 1);
      end
    end
    close_slots();
  endtask

  // Close queue entries in random slots: rounds of three linked chains hit 1 to 3 cycles apart, each
  // starting after a random number of releases and a random wait, so that the close entries fall in
  // random slots of each chain's queue and at apply times with random low bits
  task automatic close_slots();
    int sizes [3];
    phase("close slots: holds at the floor, analog latency 20, delay 64, four chains linked");
    set_latency(20);
    set_chains(CHAIN_THR_HIGH, 8192);
    reg_write(0, TOP_LINK_MASK, 'hF);
    reg_write(0, TOP_MODE, 1);
    wait_settled(2000);
    sizes = '{1, 6, 12};
    for (int round = 0; round < 120; round++) begin
      int at;
      int stop;
      int lead;
      stop = random_range(0, 3);
      while (code_of(0) > stop) @(cycle_done);
      for (int k = 0; k < NUM_CHAINS; k++) wait_attack_ready(k);
      wait_cycles(random_range(0, 63));
      lead = random_range(0, NUM_CHAINS - 1);
      at = cycle + 2;
      for (int n = 0; n < 3; n++) begin
        spike_size((lead + n) % NUM_CHAINS, at, sizes[n]);
        at += random_range(1, 3);
      end
      wait_cycles(model.delay + 100);
    end
    wait_codes_zero(12000);
    reg_write(0, TOP_MODE, 0);
  endtask

  task automatic test_limits();
    int first;
    int value;
    int sizes [3];
    int holds [3];
    int lead;
    int latency_saved;
    start_up();
    phase("limits: holds at the floor, analog latency 20, quiet tones");
    set_chains(CHAIN_ATTACK_HOLD, 150);
    set_chains(CHAIN_RELEASE_HOLD, 150);
    set_latency(20);
    set_all_signals(KIND_TONE, QUIET_TONE, 0);
    wait_comp_ready();
    wait_until(model.recovery_cycle + 255 + 300);

    for (int releasing = 0; releasing < NUM_CHAINS; releasing++) begin
      int holding;
      int idle;
      holding = (releasing + 1) % NUM_CHAINS;
      idle = (releasing + 2) % NUM_CHAINS;
      phase($sformatf("linked entry: chain %0d releasing when the mask changes keeps its code", releasing));
      set_signal(releasing, KIND_TONE, LOUD_TONE, 0);
      set_signal(holding, KIND_TONE, LOUD_TONE, 0);
      step_chain_to(releasing, 9);
      step_chain_to(holding, 9);
      reg_write(0, TOP_LINK_MASK, (1 << releasing) | (1 << holding));
      reg_write(0, TOP_MODE, 1);
      wait_settled(2000);
      set_signal(releasing, KIND_TONE, QUIET_TONE, 0);
      wait_cycles(400);
      if (model.chains[releasing].code_wanted != 8 || code_of(releasing) != 9)
        fail($sformatf("linked entry: chain %0d wants %0d at code %0d", releasing,
                       model.chains[releasing].code_wanted, code_of(releasing)));
      first = cycle;
      reg_write(0, TOP_LINK_MASK, (1 << releasing) | (1 << idle));
      wait_cycles(40);
      value = -1;
      foreach (strobe_cycles[n])
        if (strobe_cycles[n] >= first && value < 0) value = strobe_codes[n];
      if (value != (9 << (4 * releasing)) + (9 << (4 * holding)) + (9 << (4 * idle)))
        fail($sformatf("linked entry: first update after the mask write gave 0x%04h", value));
      reg_write(0, TOP_MODE, 0);
      set_all_signals(KIND_TONE, QUIET_TONE, 0);
      wait_codes_zero(8000);
    end

    phase("attack holds of 695 and 1,234 and release holds of 4,660 and 8,200 on every chain");
    holds = '{695, 1234, 150};
    for (int round = 0; round < 2; round++) begin
      int release_hold;
      release_hold = (round == 0) ? 4660 : 8200;
      set_chains(CHAIN_ATTACK_HOLD, holds[round]);
      set_chains(CHAIN_RELEASE_HOLD, release_hold);
      for (int k = 0; k < NUM_CHAINS; k++) wait_attack_ready(k);
      for (int k = 0; k < NUM_CHAINS; k++) begin
        blocker_amp[k] = 60000.0;
        blocker_until[k] = cycle + 2 + 40 * k + holds[round] + holds[round] / 2;
      end
      wait_cycles(2 * holds[round]);
      phase($sformatf("attack hold %0d: codes 0x%04h", holds[round], model.packed_codes(model.codes)));
      wait_codes_zero(3 * release_hold + 1000);
      phase($sformatf("release hold %0d: codes released in cycle %0d", release_hold, cycle));
    end
    set_chains(CHAIN_RELEASE_HOLD, 150);
    set_chains(CHAIN_ATTACK_HOLD, 150);

    phase("window power one rounding step below the next integer on every chain");
    set_chains(CHAIN_WINDOW_LOG2, 4);
    set_all_signals(KIND_DC, 2284.0, 0);
    wait_cycles(200);
    for (int k = 0; k < NUM_CHAINS; k++) begin
      reg_check(k + 1, CHAIN_POWER);
      reg_check(k + 1, CHAIN_PEAK);
      reg_check(k + 1, CHAIN_HISTORY + (model.chains[k].hist_ptr + 511) % 512);
      reg_check(0, TOP_RSSI + k);
    end

    // I^2 + Q^2 of (3007, 44) is 17 above a multiple of 2^15, and bit 7 of the larger value's low
    // partial square is 1, so that bit decides the integer part of the window power.
    phase("window power 17 above an integer step, constant (3007, 44) on every chain");
    if (model.codes[0] + model.codes[1] + model.codes[2] + model.codes[3] != 0)
      fail("the partial-square phases need every chain at code 0");
    set_all_pairs(3007, 44, 3007, 44);
    wait_cycles(200);
    for (int k = 0; k < NUM_CHAINS; k++) begin
      reg_check(k + 1, CHAIN_POWER);
      reg_check(k + 1, CHAIN_HISTORY + (model.chains[k].hist_ptr + 511) % 512);
    end
    // (3027, 39) and (3009, 26) in turn: eight pairs sum to 8 below a multiple of 2^19, and 26, the
    // smaller value of one word, is even, so bit 0 of its low partial square decides the integer.
    phase("window power 8 below an integer step, (3027, 39) and (3009, 26) in turn on every chain");
    set_all_pairs(3027, 39, 3009, 26);
    wait_cycles(200);
    for (int k = 0; k < NUM_CHAINS; k++) begin
      reg_check(k + 1, CHAIN_POWER);
      reg_check(k + 1, CHAIN_HISTORY + (model.chains[k].hist_ptr + 511) % 512);
    end
    set_chains(CHAIN_WINDOW_LOG2, 6);
    set_all_signals(KIND_TONE, QUIET_TONE, 0);

    // A magnitude of 0x4000 against THR_HIGH = 0x4008 is no crossing, but it is loud. Sent from
    // two cycles before to eight cycles after a release, it must leave the release alone.
    if (model.packed_codes(model.codes) != 0) fail("the release phases need every chain at code 0");
    latency_saved = rf_latency;
    for (int k = 0; k < NUM_CHAINS; k++) begin
      int thr_saved;
      thr_saved = model.chains[k].thr_high;
      phase($sformatf("magnitude 8 below THR_HIGH around each release of chain %0d", k));
      reg_write(k + 1, CHAIN_THR_HIGH, 'h4008);
      for (int offset = -2; offset <= 8; offset++) begin
        int release_at;
        int code_before;
        wait_attack_ready(k);
        spike_size(k, cycle + 2, 1);
        wait_cycles(16);
        wait_settled(2000);
        code_before = code_of(k);
        release_at = model.chains[k].next_release(cycle);
        wait_until(release_at - 4);
        spike(k, release_at + offset, 'h4000, 0);
        wait_until(release_at + 40);
        wait_settled(3000);
        if (offset > 0 && code_of(k) != code_before - 1)
          fail($sformatf("chain %0d at code %0d after a release from %0d with a loud sample %0d cycles later",
                         k, code_of(k), code_before, offset));
      end
      reg_write(k + 1, CHAIN_THR_HIGH, thr_saved);
      reg_check(k + 1, CHAIN_STATUS);
    end
    set_latency(255);
    for (int k = 0; k < NUM_CHAINS; k++) begin
      phase($sformatf("a crossing between a release's apply and a later attack's apply on chain %0d", k));
      release_then_blocked_crossing(k, 1);
    end
    set_latency(latency_saved);

    phase("event log across the wrap at 512 updates");
    set_chains(CHAIN_THR_HIGH, 8192);
    while (model.log_ptr + model.codes[0] + model.codes[1] + model.codes[2] + model.codes[3] < 470) begin
      wait_cycles(23);
      for (int k = 0; k < NUM_CHAINS; k++)
        if (code_of(k) == 0 && model.chains[k].code_wanted == 0 && attack_ready_now(k)) begin
          spike_size(k, cycle + 2 + 5 * k, 12);
          break;
        end
    end
    wait_codes_zero(12000);
    phase($sformatf("log pointer %0d after the bulk updates", model.log_ptr));
    set_chains(CHAIN_THR_LOW, 500);
    set_all_signals(KIND_TONE, 6000.0, 0);
    while (model.log_ptr != LOG_SIZE - 1) begin
      int k;
      k = 0;
      while (k < NUM_CHAINS && code_of(k) >= 15) k++;
      if (k == NUM_CHAINS || model.log_wrapped) fail("event log: no way left to the last entry");
      wait_attack_ready(k);
      spike_size(k, cycle + 2, 1);
      wait_cycles(16);
      wait_settled(4000);
    end
    reg_check(0, TOP_LOG_PTR);
    reg_check(0, TOP_UPDATES);
    lead = (code_of(0) < 15) ? 0 : NUM_CHAINS - 1;
    wait_attack_ready(lead);
    spike_size(lead, cycle + 2, 1);
    wait_cycles(16);
    wait_settled(4000);
    reg_check(0, TOP_LOG_PTR);
    reg_check(0, TOP_UPDATES);
    read_log_tail(3);
    set_all_signals(KIND_OFF, 0.0, 0);
    wait_cycles(20);
    set_chains(CHAIN_THR_LOW, 'h1000);
    set_all_signals(KIND_TONE, QUIET_TONE, 0);
    wait_codes_zero(12000);
    reg_check(0, TOP_LOG_PTR);

    phase("close queue entries: linked chains hit 1 to 3 cycles apart, 12 rounds at delay 1,024 and 30 at 64");
    set_chains(CHAIN_THR_HIGH, 8192);
    reg_write(0, TOP_LINK_MASK, 'hF);
    reg_write(0, TOP_MODE, 1);
    sizes = '{1, 6, 12};
    for (int round = 0; round < 42; round++) begin
      int at;
      if (round == 0) delay_change(1024);
      if (round == 12) delay_change(64);
      while (code_of(0) > 2) @(cycle_done);
      for (int k = 0; k < NUM_CHAINS; k++) wait_attack_ready(k);
      lead = random_range(0, NUM_CHAINS - 1);
      at = cycle + 2;
      for (int n = 0; n < 3; n++) begin
        spike_size((lead + n) % NUM_CHAINS, at, sizes[n]);
        at += random_range(1, 3);
      end
      wait_cycles(model.delay + 100);
    end
    wait_codes_zero(12000);
    reg_write(0, TOP_MODE, 0);

  endtask

  // Sustained traffic with steps on every chain; prints the figures
  task automatic random_event(int k);
    int choice;
    choice = random_range(0, 9);
    if (choice < 3) begin
      blocker_amp[k] = real'(random_range(15000, 60000));
      blocker_until[k] = cycle + random_range(100, 1500);
    end else if (choice < 5) begin
      if (!model.chains[k].attack_blocked && model.chains[k].thr_high * 20 / 11 <= 32767)
        spike_size(k, cycle + 2, random_range(0, 1) == 0 ? 1 : 6);
    end else begin
      signal_amp[k] = real'(random_range(500, 9000));
    end
  endtask

  task automatic test_workload();
    int length;
    real lowest;
    start_up();
    phase("workload: delay 512, analog latency 60, holds 150 and 300, reports on every chain");
    set_chains(CHAIN_ATTACK_HOLD, 150);
    set_chains(CHAIN_RELEASE_HOLD, 300);
    set_latency(60);
    write_and_check(0, TOP_RSSI_LOG2, 3);
    set_all_signals(KIND_NOISE, 6000.0, 0);
    delay_change(512);
    wait_comp_ready();
    wait_until(model.recovery_cycle + 255 + 300);
    for (int k = 0; k < NUM_CHAINS; k++) report_percent[k] = 10;
    length = 24000;
    measure_from = cycle + 4;
    measure_to = measure_from + length;

    phase("independent mode");
    while (cycle < measure_from + length / 2) begin
      wait_cycles(random_range(20, 120));
      random_event(random_range(0, NUM_CHAINS - 1));
    end
    phase("linked mode");
    reg_write(0, TOP_MODE, 1);
    while (cycle < measure_to - 100) begin
      wait_cycles(random_range(20, 120));
      random_event(random_range(0, NUM_CHAINS - 1));
    end
    wait_until(measure_to + 2);
    read_top_status();
    read_log_tail(2);

    lowest = 1.0;
    for (int k = 0; k < NUM_CHAINS; k++)
      if (real'(measured_valid[k]) / real'(length) < lowest) lowest = real'(measured_valid[k]) / real'(length);
    if (served_attacks == 0) fail("workload: no step was measured");
    phase($sformatf("workload: %0d updates, %0d crossings measured to the gain port", model.updates, served_attacks));
    $display("FIGURE samples_per_cycle %0.4f", lowest);
    $display("FIGURE path_excess_cycles %0d", max_path_excess);
    $display("FIGURE step_latency_cycles %0d", max_step_latency);
  endtask

  // Crossing latency of each chain from west to east in both modes, one crossing at a time
  task automatic test_step_latency();
    string mode_name [2];
    mode_name[0] = "independent";
    mode_name[1] = "linked";
    start_up();
    phase("step latency: holds 150, analog latency 40, loud tones on every chain");
    set_chains(CHAIN_ATTACK_HOLD, 150);
    set_chains(CHAIN_RELEASE_HOLD, 150);
    set_latency(40);
    set_all_signals(KIND_TONE, LOUD_TONE, 0);
    wait_comp_ready();
    wait_until(model.recovery_cycle + 255 + 300);
    measure_from = cycle;
    measure_to = 32'h7FFF_FFFF;
    for (int m = 0; m < 2; m++) begin
      if (m == 1) begin
        phase("step latency: all four chains linked");
        reg_write(0, TOP_LINK_MASK, 'hF);
        reg_write(0, TOP_MODE, 1);
        wait_settled(2000);
      end else begin
        phase("step latency: independent mode");
      end
      for (int round = 0; round < 2; round++)
        for (int k = 0; k < NUM_CHAINS; k++) begin
          wait_attack_ready(k);
          spike_size(k, cycle + 2, 1);
          wait_cycles(16);
          wait_settled(2000);
        end

      phase($sformatf("step latency: crossings on two chains in consecutive cycles, %s mode, quiet tones",
                      mode_name[m]));
      set_all_signals(KIND_TONE, QUIET_TONE, 0);
      for (int round = 0; round < 2; round++)
        for (int k = 0; k < NUM_CHAINS; k++) begin
          wait_codes_zero(12000);
          crossing_pair(k, (k + 1) % NUM_CHAINS, (m == 1) ? 6 : 1);
        end
      wait_codes_zero(12000);
      set_all_signals(KIND_TONE, LOUD_TONE, 0);
    end
    wait_cycles(100);
    for (int m = 0; m < 2; m++)
      for (int k = 0; k < NUM_CHAINS; k++) begin
        if (chain_latency_count[k][m] == 0)
          fail($sformatf("step latency: no crossing measured on chain %0d in %s mode", k, mode_name[m]));
        $display("LATENCY chain %0d %s: %0d crossings, %0d to %0d cycles", k, mode_name[m],
                 chain_latency_count[k][m], chain_latency_min[k][m], chain_latency_max[k][m]);
        if (chain_latency_max[k][m] != 9)
          fail($sformatf("step latency: no crossing on chain %0d in %s mode met a blocked cycle", k, mode_name[m]));
      end
  endtask

  // Random settings and traffic
  task automatic test_random();
    int latency;
    int lowest_threshold;
    int length;
    start_up();
    phase($sformatf("random settings, seed %0d", seed));
    latency = random_range(LATENCY_MIN, LATENCY_MAX);
    lowest_threshold = 65535;
    for (int k = 0; k < NUM_CHAINS; k++) begin
      int threshold;
      threshold = random_range(9000, 20000);
      if (threshold < lowest_threshold) lowest_threshold = threshold;
      reg_write(k + 1, CHAIN_THR_HIGH, threshold);
      reg_write(k + 1, CHAIN_THR_LOW, random_range(500, threshold / 2));
      reg_write(k + 1, CHAIN_ATTACK_HOLD, random_range(150, 400));
      reg_write(k + 1, CHAIN_RELEASE_HOLD, random_range(150, 800));
      reg_write(k + 1, CHAIN_WINDOW_LOG2, random_range(4, 10));
      reg_write(k + 1, CHAIN_LOOP_HOLD, random_range(0, 200));
      reg_write(k + 1, CHAIN_LOOP_SHIFT, random_range(0, 7));
      for (int n = 0; n < NUM_CARRIERS; n++) reg_write(k + 1, CHAIN_TARGET + n, random_range(0, 255));
      for (int c = 1; c < 16; c++) if (random_range(0, 2) == 0) reg_write(k + 1, CHAIN_COMP + c, random_range(1, 'h3FFFF));
    end
    set_latency(latency);
    reg_write(0, TOP_RSSI_LOG2, random_range(0, 8));
    for (int c = 1; c < 16; c++) if (random_range(0, 2) == 0) reg_write(0, TOP_ATTEN_POWER + c, random_range(0, 'hFFFF));
    reg_write(0, TOP_LINK_MASK, random_range(0, 15));
    reg_write(0, TOP_MODE, random_range(0, 1));
    gaps_shared = 1'b1;
    set_all_signals(KIND_NOISE, real'(lowest_threshold) / 2.0, 0);
    delay_change(random_range(DELAY_MIN, DELAY_MAX));
    wait_comp_ready();
    wait_until(model.recovery_cycle + 255 + 450);

    phase("random traffic with gaps, blockers, spikes and reports");
    gaps_shared = 1'b0;
    for (int k = 0; k < NUM_CHAINS; k++) begin
      gap_percent[k] = random_range(0, 30);
      report_percent[k] = random_range(5, 30);
      report_carriers[k] = 8;
    end
    length = 5000;
    for (int part = 0; part < 2; part++) begin
      int stop;
      stop = cycle + length;
      while (cycle < stop) begin
        int k;
        wait_cycles(random_range(20, 200));
        k = random_range(0, NUM_CHAINS - 1);
        if (random_range(0, 3) == 0) gap_percent[k] = random_range(0, 30);
        else random_event(k);
        if (random_range(0, 9) == 0) reg_check(random_range(1, NUM_CHAINS), random_range(CHAIN_STATUS, CHAIN_HIST_PTR));
      end
      phase("mode change in traffic");
      reg_write(0, TOP_MODE, 1 - model.mode);
    end

    phase("delay change in traffic, with one gap pattern for all chains");
    gaps_shared = 1'b1;
    for (int k = 0; k < NUM_CHAINS; k++) gap_percent[k] = 10;
    wait_cycles(model.delay + 20);
    for (int k = 0; k < NUM_CHAINS; k++) gap_percent[k] = 0;
    wait_cycles(8);
    delay_change(random_range(DELAY_MIN, DELAY_MAX));
    for (int k = 0; k < NUM_CHAINS; k++) gap_percent[k] = random_range(0, 30);
    wait_cycles(3000);
    read_top_status();
    read_log_tail(3);
    for (int k = 0; k < NUM_CHAINS; k++) begin
      reg_check(0, TOP_RSSI + k);
      reg_check(k + 1, CHAIN_STATUS);
      reg_check(k + 1, CHAIN_POWER);
    end
  endtask

  // Crossings on two chains in consecutive cycles. The second request meets the blocked cycle after the
  // first update, so its strobe comes 9 cycles after its crossing.
  task automatic crossing_pair(int first_chain, int second_chain, int second_size);
    int at;
    int want_first;
    int want_second;
    wait_attack_ready(first_chain);
    wait_attack_ready(second_chain);
    at = cycle + 2;
    want_first = (code_of(first_chain) + 1 > 15) ? 15 : code_of(first_chain) + 1;
    want_second = (code_of(second_chain) + second_size > 15) ? 15 : code_of(second_chain) + second_size;
    spike_size(first_chain, at, 1);
    spike_size(second_chain, at + 1, second_size);
    wait_until(at + 12);
    if (strobes_between(at + 8, at + 9) != 1 || strobes_between(at + 9, at + 10) != 0
        || strobes_between(at + 10, at + 11) != 1)
      fail($sformatf("crossings on chains %0d and %0d in cycles %0d and %0d: %0d, %0d and %0d strobes in cycles %0d to %0d",
                     first_chain, second_chain, at, at + 1, strobes_between(at + 8, at + 9),
                     strobes_between(at + 9, at + 10), strobes_between(at + 10, at + 11), at + 8, at + 10));
    if (code_of(first_chain) < want_first || code_of(second_chain) != want_second)
      fail($sformatf("crossings on chains %0d and %0d in consecutive cycles left codes %0d and %0d", first_chain,
                     second_chain, code_of(first_chain), code_of(second_chain)));
    wait_settled(2000);
  endtask

  // Ring frames launched at one phase of ring_clk to sample_clk reach the sample side in a repeatable
  // cycle, because both clock periods are whole picoseconds. The first call picks a phase well away
  // from the sample_clk edges.
  real launch_phase = -1.0;
  int launch_cycle = 0;

  task automatic wait_launch_phase();
    real offset;
    int limit;
    limit = ring_cycle + 4000;
    forever begin
      @(ring_done);
      offset = $realtime - last_sample_edge;
      if (launch_phase < 0.0 && offset > 1.0 && offset < period_ns - 1.0) launch_phase = offset;
      if (launch_phase >= 0.0 && offset > launch_phase - 0.01 && offset < launch_phase + 0.01) break;
      if (ring_cycle > limit) fail("no ring_clk edge at the launch phase in 4000 cycles");
    end
    launch_cycle = cycle;
  endtask

  // Sample cycle of the next launch edge, from the launch edge just found
  function automatic int next_launch_cycle();
    real since;
    int cycles;
    for (int n = 1; n < 4000; n++) begin
      since = $realtime - last_sample_edge + RING_PERIOD_NS * real'(n);
      cycles = int'($floor(since / period_ns));
      since = since - real'(cycles) * period_ns;
      if (since > launch_phase - 0.01 && since < launch_phase + 0.01) return launch_cycle + cycles;
    end
    fail("no ring_clk edge at the launch phase in 4000 cycles");
    return 0;
  endfunction

  task automatic wait_launch_at(int expected);
    wait_launch_phase();
    if (launch_cycle != expected)
      fail($sformatf("launch edge in cycle %0d, predicted %0d", launch_cycle, expected));
  endtask

  function automatic int first_strobe_from(int from);
    foreach (strobe_cycles[n])
      if (strobe_cycles[n] >= from) return n;
    return -1;
  endfunction

  // Every chain at code 1 under a tone that is loud but gives no crossing, so that no chain releases
  localparam real HOLD_TONE = 6000.0;

  task automatic codes_at_one();
    set_all_signals(KIND_TONE, QUIET_TONE, 0);
    wait_codes_zero(12000);
    set_all_signals(KIND_TONE, HOLD_TONE, 0);
    for (int k = 0; k < NUM_CHAINS; k++) begin
      wait_attack_ready(k);
      spike_size(k, cycle + 2, 1);
      wait_cycles(4);
    end
    wait_cycles(16);
    wait_settled(2000);
  endtask

  // Eight updates every other cycle from cycle first: releases on chains 0 to 3, then attacks that each
  // meet the blocked cycle of the update before. Every chain must be at code 1 under HOLD_TONE.
  task automatic alternating_updates(int first);
    int release_at;
    release_at = first - 8;
    if (release_at - 200 < cycle + 4)
      fail($sformatf("alternating updates from cycle %0d planned too late, in cycle %0d", first, cycle));
    wait_until(release_at - 200);

    // Release each chain exactly one hold after a loud sample below THR_HIGH
    set_all_signals(KIND_TONE, QUIET_TONE, 0);
    for (int k = 0; k < NUM_CHAINS; k++) begin
      spike(k, release_at + 2 * k - model.chains[k].release_hold, 8000, 0);
      spike_size(k, release_at + 7 + 2 * k, 1);
    end
    wait_until(first + 16);
    for (int n = 0; n < 8; n++)
      if (strobes_between(first + 2 * n, first + 2 * n + 1) != 1)
        fail($sformatf("alternating updates: no strobe in cycle %0d", first + 2 * n));
  endtask

  // A MODE write whose first cycle at the coordinator is blocked by another chain's update
  task automatic mode_write_blocked(output int landing_cycles);
    int landing [2];
    int first;
    int launch_at;
    int decision;
    int release_at;
    int n;
    phase("MODE write: chains 0 and 1 in LINK_MASK at codes 9 and 0, chain 0 loud, chain 3 independent");
    set_all_signals(KIND_TONE, QUIET_TONE, 0);
    wait_codes_zero(12000);
    reg_write(0, TOP_LINK_MASK, 'h3);
    set_signal(0, KIND_TONE, LOUD_TONE, 0);
    step_chain_to(0, 9);

    phase("MODE write landing measured twice at one launch phase");
    for (int round = 0; round < 2; round++) begin
      wait_launch_phase();
      reg_write(0, TOP_MODE, 1);
      wait_cycles(40);
      n = first_strobe_from(launch_cycle);
      if (n < 0 || code_of(1) != 9)
        fail($sformatf("MODE write entering linked mode left chain 1 at code %0d", code_of(1)));
      landing[round] = strobe_cycles[n] - launch_cycle;
      reg_write(0, TOP_MODE, 0);
      first = cycle;
      while (code_of(1) != 0) begin
        @(cycle_done);
        if (cycle > first + 12000) fail("chain 1 not released to code 0 after 12000 cycles");
      end
      wait_settled(2000);
    end
    if (landing[0] != landing[1])
      fail($sformatf("MODE writes launched at one phase gave strobes %0d and %0d cycles later", landing[0],
                     landing[1]));
    phase($sformatf("MODE write gives its update %0d cycles after the launch edge", landing[0]));
    landing_cycles = landing[0];

    // Chain 0 releases so that its request first meets the coordinator in the blocked cycle
    phase("MODE write landing in the blocked cycle after an update of chain 3, with chain 0 released");
    wait_attack_ready(3);
    wait_launch_phase();
    launch_at = next_launch_cycle();
    decision = launch_at + landing[0] - 1;
    release_at = decision - 7;
    fork
      begin
        wait_until(release_at - 200);
        set_signal(0, KIND_TONE, QUIET_TONE, 0);
        spike(0, release_at - model.chains[0].release_hold, 8000, 0);
        spike_size(3, decision - 8, 1);
      end
      begin
        wait_launch_at(launch_at);
        reg_write(0, TOP_MODE, 1);
      end
    join
    wait_until(decision + 12);
    if (model.chains[0].last_release != release_at)
      fail($sformatf("chain 0 released in cycle %0d, planned for %0d", model.chains[0].last_release, release_at));
    n = first_strobe_from(decision - 2);
    if (n < 0 || strobe_cycles[n] != decision || strobe_codes[n] != 'h1009)
      fail($sformatf("MODE write: first strobe from cycle %0d is not chain 3 alone in cycle %0d", decision - 2,
                     decision));
    if (n + 1 >= strobe_cycles.size() || strobe_cycles[n + 1] != decision + 2 || strobe_codes[n + 1] != 'h1099)
      fail($sformatf("MODE write: the entry update after the blocked cycle %0d did not keep chain 0 at 9", decision));
    phase($sformatf("chain 3 update in cycle %0d, entry update with chains 0 and 1 at code 9 in cycle %0d",
                    decision, decision + 2));
    reg_write(0, TOP_MODE, 0);
    set_all_signals(KIND_TONE, QUIET_TONE, 0);
    wait_codes_zero(12000);
    reg_write(0, TOP_LINK_MASK, 'hF);
  endtask

  // Event-log reads and DELAY writes that reach the sample side while updates alternate
  task automatic accesses_in_alternation(int landing);
    int trip [2];
    int entry;
    int value;
    int updates_before;
    int arrival [2];
    int launch_at;
    int first;
    phase("event-log read round trip measured twice at the launch phase, no updates");
    entry = (model.log_ptr + LOG_SIZE - 1) % LOG_SIZE;
    for (int round = 0; round < 2; round++) begin
      wait_launch_phase();
      reg_check(0, TOP_EVENT_LOG + 2 * entry);
      trip[round] = last_round_trip;
    end
    if (trip[0] != trip[1]) fail($sformatf("event-log reads at one phase took %0d and %0d ring_clk cycles", trip[0],
                                           trip[1]));

    phase("UPDATES read aimed at eight alternating updates");
    codes_at_one();
    wait_launch_phase();
    launch_at = next_launch_cycle();
    first = launch_at + landing - 8;
    updates_before = model.updates;
    fork
      alternating_updates(first);
      begin
        wait_launch_at(launch_at);
        reg_read(0, TOP_UPDATES, value);
      end
    join
    if (value - updates_before < 1 || value - updates_before > 7)
      fail($sformatf("UPDATES read after %0d of the eight alternating updates from cycle %0d", value - updates_before,
                     first));
    phase($sformatf("UPDATES read after %0d of the eight alternating updates", value - updates_before));

    for (int round = 0; round < 2; round++) begin
      phase($sformatf("event-log read among eight alternating updates, shifted by %0d", round));
      codes_at_one();
      wait_launch_phase();
      launch_at = next_launch_cycle();
      fork
        alternating_updates(launch_at + landing - 8 + round);
        begin
          wait_launch_at(launch_at);
          reg_check(0, TOP_EVENT_LOG + 2 * entry);
        end
      join
      if (last_round_trip > trip[0] + 1)
        fail($sformatf("event-log read took %0d ring_clk cycles among alternating updates, %0d without", last_round_trip,
                       trip[0]));
      phase($sformatf("event-log read took %0d ring_clk cycles, %0d without updates", last_round_trip, trip[0]));
    end

    phase("DELAY write arrival measured twice at the launch phase, no updates");
    set_all_signals(KIND_TONE, QUIET_TONE, 0);
    wait_codes_zero(12000);
    for (int round = 0; round < 2; round++) begin
      wait_launch_phase();
      delay_change((round == 0) ? 80 : 64);
      arrival[round] = resolved_start - launch_cycle;
    end
    if (arrival[0] != arrival[1])
      fail($sformatf("DELAY writes at one phase took effect %0d and %0d cycles after the launch", arrival[0],
                     arrival[1]));
    phase($sformatf("DELAY write takes effect %0d cycles after the launch edge", arrival[0]));
    for (int round = 0; round < 2; round++) begin
      phase($sformatf("DELAY write among eight alternating updates, shifted by %0d", round));
      codes_at_one();
      wait_launch_phase();
      launch_at = next_launch_cycle();
      fork
        alternating_updates(launch_at + landing - 8 + round);
        begin
          wait_launch_at(launch_at);
          delay_change((round == 0) ? 80 : 64);
        end
      join
      if (resolved_start - launch_cycle != arrival[0])
        fail($sformatf("DELAY write among alternating updates took effect %0d cycles after the launch, %0d without",
                       resolved_start - launch_cycle, arrival[0]));
      phase($sformatf("DELAY write took effect %0d cycles after the launch, updates %0d to %0d cycles after it",
                      resolved_start - launch_cycle, landing - 8 + round, landing + 6 + round));
    end
  endtask

  task automatic test_gain_port();
    int landing;
    start_up();
    phase("gain port: holds at the floor, analog latency 20, quiet tones");
    set_chains(CHAIN_ATTACK_HOLD, 150);
    set_chains(CHAIN_RELEASE_HOLD, 150);
    set_latency(20);
    set_all_signals(KIND_TONE, QUIET_TONE, 0);
    wait_comp_ready();
    wait_until(model.recovery_cycle + 255 + 300);

    phase("crossings on two chains in consecutive cycles, independent mode");
    measure_from = cycle;
    measure_to = 32'h7FFF_FFFF;
    for (int k = 0; k < NUM_CHAINS; k++) begin
      wait_codes_zero(12000);
      crossing_pair(k, (k + 1) % NUM_CHAINS, 1);
    end
    phase("crossings on two linked chains in consecutive cycles, the second one larger");
    wait_codes_zero(12000);
    reg_write(0, TOP_MODE, 1);
    for (int k = 0; k < NUM_CHAINS; k++) begin
      wait_codes_zero(12000);
      crossing_pair((k + 1) % NUM_CHAINS, k, 6);
    end
    wait_cycles(64);
    measure_to = cycle;
    reg_write(0, TOP_MODE, 0);

    mode_write_blocked(landing);
    accesses_in_alternation(landing);
    $display("FIGURE step_latency_cycles %0d", max_step_latency);
  endtask

  // Apply times in the step controllers wrap at 2^12 cycles
  localparam int TIME_WRAP = 4096;

  // Three steps pending on every chain when the delay shrinks from 1,024 to 64. The first two become
  // due at once and leave the multiplier in consecutive cycles, and the third is not due until after the
  // first valid output at the new delay, so a wrong head-time read applies it early on the outputs.
  // Each round moves the third step on by six queue slots, and one round of eleven entries changes
  // their parity, until the third step has been in each of the 40 slots.
  task automatic shrink_slots();
    int base [NUM_CHAINS];
    bit covered [QUEUE_DEPTH];
    int left;
    int pushes;
    int slot;
    int stale;
    int stale_time;
    int age;
    int last_size;
    int first_valid;
    int times [3];
    bit settled;
    string verdict;
    start_up();
    phase("queue slots at a delay shrink: holds 150 and 200, analog latency 255, quiet tones, D = 1,024");
    set_chains(CHAIN_ATTACK_HOLD, 150);
    set_chains(CHAIN_RELEASE_HOLD, 200);
    set_all_signals(KIND_TONE, QUIET_TONE, 0);
    wait_comp_ready();
    delay_change(1024);
    wait_settled(4000);
    for (int k = 0; k < NUM_CHAINS; k++)
      base[k] = model.chains[k].notice_count - model.chains[k].applied.size();
    foreach (covered[n]) covered[n] = 1'b0;
    left = QUEUE_DEPTH;

    for (int round = 0; round < 64 && left > 0; round++) begin
      pushes = model.chains[0].notice_count - base[0];
      for (int k = 1; k < NUM_CHAINS; k++)
        if (model.chains[k].notice_count - base[k] != pushes)
          fail($sformatf("chain %0d queued %0d steps since the reset, chain 0 %0d", k,
                         model.chains[k].notice_count - base[k], pushes));
      slot = (pushes + 2) % QUEUE_DEPTH;

      // Change parity once every slot of this parity is done
      last_size = 1;
      if (covered[slot]) begin
        last_size = 6;
        for (int n = slot % 2; n < QUEUE_DEPTH; n += 2) if (!covered[n]) last_size = 1;
      end

      // With bit 1 of the slot clear, the wrong read would take the entry two slots on, last written
      // 36 entries back. Start when that entry's apply time lies 500 to 1,500 cycles, modulo the time
      // count, before the multiplier time at the shrink, so that it would read as due.
      stale = pushes + 4 - QUEUE_DEPTH;
      stale_time = 0;
      if ((slot & 2) == 0 && stale >= 0) begin
        stale_time = model.chains[0].applied[model.chains[0].applied.size() - pushes + stale].apply_time;
        age = ((cycle + 830 - stale_time) % TIME_WRAP + TIME_WRAP) % TIME_WRAP;
        while (age < 500 || age > 1500) begin
          @(cycle_done);
          age = ((cycle + 830 - stale_time) % TIME_WRAP + TIME_WRAP) % TIME_WRAP;
        end
      end

      // Three steps one attack hold apart on every chain
      for (int step = 0; step < 3; step++) begin
        int at;
        for (int k = 0; k < NUM_CHAINS; k++) wait_attack_ready(k);
        at = cycle + 2;
        for (int k = 0; k < NUM_CHAINS; k++) spike_size(k, at, step == 2 ? last_size : 1);
        wait_cycles(16);
      end
      for (int k = 0; k < NUM_CHAINS; k++)
        if (model.chains[k].mult_pending.size() != 3)
          fail($sformatf("chain %0d: %0d steps pending before the shrink, expected 3", k,
                         model.chains[k].mult_pending.size()));

      // Shrink the delay and keep it until the third step has applied
      delay_change(64);
      first_valid = resolved_start;
      for (int n = 0; n < 3; n++)
        times[n] = model.chains[0].applied[model.chains[0].applied.size() - 3 + n].apply_time;
      wait_until(first_valid + 64 + 6 + (times[2] - first_valid) + 20);

      // Count the slot only if the round met its timing
      settled = times[0] < first_valid - 20 && times[1] < first_valid - 20 && times[2] > first_valid + 20;
      if ((slot & 2) == 0) begin
        age = ((first_valid - stale_time) % TIME_WRAP + TIME_WRAP) % TIME_WRAP;
        if (stale < 0 || age < 200 || age > 1800) settled = 1'b0;
      end
      if (settled && !covered[slot]) begin
        covered[slot] = 1'b1;
        left--;
      end
      verdict = settled ? "counted" : "not counted";
      phase($sformatf("round %0d: third step in slot %0d, apply times %0d %0d %0d, first sample at D = 64 from %0d, %s, %0d slots left",
                      round, slot, times[0], times[1], times[2], first_valid, verdict, left));

      // Back to D = 1,024 and code 0
      delay_change(1024);
      wait_codes_zero(6000);
    end
    if (left > 0) fail($sformatf("%0d queue slots never held the third step at a delay shrink", left));
  endtask

  // Step tests, then the gain-port cases and the queue slots at a delay shrink, each from a new reset
  // The run list has room for twelve runs, so these cases share the steps run.
  task automatic test_steps_and_gain_port();
    test_steps();
    test_gain_port();
    shrink_slots();
  endtask

  // Linked entry that makes no update
  // The entry rule acts in the first cycle after the write that is not blocked and must then be clear,
  // even when the codes in force already equal the targets, or the linked chains never release.
  task automatic expect_linked_release(int release_at);
    int n;
    n = first_strobe_from(release_at);
    if (n < 0 || strobe_codes[n] != 0 || strobe_cycles[n] > release_at + 9)
      fail($sformatf("codes 0x%04h and no update to 0x0000 in the 9 cycles after the release due in cycle %0d",
                     model.packed_codes(model.codes), release_at));
    else
      phase($sformatf("every chain released in cycle %0d, update to 0x0000 in cycle %0d", release_at,
                      strobe_cycles[n]));
  endtask

  task automatic linked_entry_release();
    int first;
    int release_at;
    int n;
    phase("linked entry without an update: sample reset, holds 150, analog latency 8, quiet tones");
    set_all_signals(KIND_TONE, QUIET_TONE, 0);
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    wait_recovery();
    set_chains(CHAIN_ATTACK_HOLD, 150);
    set_chains(CHAIN_RELEASE_HOLD, 150);
    set_latency(8);
    wait_comp_ready();
    wait_until(model.recovery_cycle + 255 + 300);

    phase("MODE = 1 at codes 0, a crossing of magnitude 20,000 on chain 2, then LINK_MASK = 0xF again");
    fail_context = "linked chains never release after a LINK_MASK write";
    reg_write(0, TOP_MODE, 1);
    wait_attack_ready(2);
    first = cycle + 2;
    spike(2, first, 20000, 0);
    wait_until(first + 40);
    n = first_strobe_from(first);
    if (n < 0 || strobe_cycles[n] != first + 8 || strobe_codes[n] != 'h1111)
      fail($sformatf("the crossing in cycle %0d gave no update to 0x1111 in cycle %0d", first, first + 8));
    release_at = model.chains[2].next_release(cycle);
    reg_write(0, TOP_LINK_MASK, 'hF);
    wait_cycles(3000);
    expect_linked_release(release_at);
    read_top_status();

    phase("MODE = 1 with every chain at code 1 under a loud tone, then quiet tones");
    fail_context = "linked chains never release after a MODE write";
    reg_write(0, TOP_MODE, 0);
    set_all_signals(KIND_TONE, HOLD_TONE, 0);
    for (int k = 0; k < NUM_CHAINS; k++) wait_attack_ready(k);
    first = cycle + 2;
    for (int k = 0; k < NUM_CHAINS; k++) spike_size(k, first, 1);
    wait_cycles(40);
    wait_settled(2000);
    if (model.packed_codes(model.codes) != 'h1111)
      fail($sformatf("codes 0x%04h after a crossing on every chain, 0x1111 needed", model.packed_codes(model.codes)));
    reg_write(0, TOP_MODE, 1);
    set_all_signals(KIND_TONE, QUIET_TONE, 0);
    wait_cycles(4);
    release_at = 0;
    for (int k = 0; k < NUM_CHAINS; k++)
      if (model.chains[k].next_release(cycle) > release_at) release_at = model.chains[k].next_release(cycle);
    wait_cycles(3000);
    expect_linked_release(release_at);
    read_top_status();
    fail_context = "";
  endtask

  // Window size writes
  // Samples of the chain stop before each write and resume after it returns, so that the window
  // holds a known count when the write lands.
  task automatic window_burst(int k, int i, int q, int count);
    pair_i[k][0] = i;
    pair_q[k][0] = q;
    pair_i[k][1] = i;
    pair_q[k][1] = q;
    set_signal(k, KIND_PAIR, 0.0, 0);
    wait_cycles(count);
    set_signal(k, KIND_OFF, 0.0, 0);
    wait_cycles(8);
  endtask

  // Read POWER and every history entry of chain k since the reset, each of which must hold the given
  // power, and at least the given number of entries
  task automatic expect_windows(int k, int entries, int power, bit model_known);
    int value;
    int pointer;
    check_reads = model_known;
    reg_read(k + 1, CHAIN_POWER, value);
    if (value != power)
      fail($sformatf("chain %0d POWER 0x%05h, expected 0x%05h", k, value, power));
    reg_read(k + 1, CHAIN_HIST_PTR, pointer);
    if (pointer < entries || pointer > 32)
      fail($sformatf("chain %0d wrote %0d windows since the reset, %0d to 32 expected", k, pointer, entries));
    for (int n = 0; n < pointer && n < 32; n++) begin
      reg_read(k + 1, CHAIN_HISTORY + n, value);
      if (value != power) fail($sformatf("chain %0d HISTORY[%0d] 0x%04h, expected 0x%04h", k, n, value, power));
    end
    check_reads = 1'b1;
    phase($sformatf("chain %0d: POWER and history entries 0 to %0d are 0x%04h", k, pointer - 1, power));
  endtask

  task automatic window_size_writes();
    int count;
    phase("WINDOW_LOG2 writes: sample reset, samples stopped on every chain");
    set_all_signals(KIND_OFF, 0.0, 0);
    for (int k = 0; k < NUM_CHAINS; k++) report_percent[k] = 0;
    wait_cycles(8);
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    wait_recovery();
    rf_latency = LATENCY_MAX;
    wait_until(model.recovery_cycle + LATENCY_MAX + 10);
    fail_context = "WINDOW_LOG2 write below the window in progress";

    // Chain 0 keeps its samples through the write, so the model cannot place the write among them.
    // No window of 1,024 ends before the write, and every window after it has the same power, which
    // the bench checks without the model.
    count = random_range(100, 700);
    phase($sformatf("chain 0: WINDOW_LOG2 10, (9000, -9000) every cycle, WINDOW_LOG2 4 after %0d samples", count));
    reg_write(1, CHAIN_WINDOW_LOG2, 10);
    pair_i[0] = '{9000, 9000};
    pair_q[0] = '{-9000, -9000};
    set_signal(0, KIND_PAIR, 0.0, 0);
    wait_cycles(count);
    reg_write(1, CHAIN_WINDOW_LOG2, 4);
    wait_cycles(40);
    set_signal(0, KIND_OFF, 0.0, 0);
    wait_cycles(8);
    expect_windows(0, 4, 'h134F, 1'b0);

    phase("chain 1: WINDOW_LOG2 10, 16 samples, WINDOW_LOG2 4 with the window holding exactly 16");
    reg_write(2, CHAIN_WINDOW_LOG2, 10);
    window_burst(1, 9000, -9000, 16);
    if (model.chains[1].window_count != 16)
      fail($sformatf("chain 1 window holds %0d samples before the write, 16 needed", model.chains[1].window_count));
    reg_write(2, CHAIN_WINDOW_LOG2, 4);
    window_burst(1, 9000, -9000, 48);
    expect_windows(1, 3, 'h134F, 1'b1);

    phase("chain 2: WINDOW_LOG2 10, 40 samples, WINDOW_LOG2 6, so the window runs on to 64");
    reg_write(3, CHAIN_WINDOW_LOG2, 10);
    window_burst(2, 9000, -9000, 40);
    reg_write(3, CHAIN_WINDOW_LOG2, 6);
    window_burst(2, 6000, -3000, 88);
    if (model.chains[2].windows_done != 2 || model.chains[2].window_count != 0)
      fail($sformatf("chain 2: %0d windows and %0d samples left, 2 windows of 64 expected",
                     model.chains[2].windows_done, model.chains[2].window_count));

    phase("chain 3: WINDOW_LOG2 4, 10 samples, WINDOW_LOG2 6, so the window runs on to 64");
    reg_write(4, CHAIN_WINDOW_LOG2, 4);
    window_burst(3, 9000, -9000, 10);
    reg_write(4, CHAIN_WINDOW_LOG2, 6);
    window_burst(3, 6000, -3000, 118);
    if (model.chains[3].windows_done != 2 || model.chains[3].window_count != 0)
      fail($sformatf("chain 3: %0d windows and %0d samples left, 2 windows of 64 expected",
                     model.chains[3].windows_done, model.chains[3].window_count));
    for (int k = 2; k < NUM_CHAINS; k++) begin
      reg_check(k + 1, CHAIN_POWER);
      reg_check(k + 1, CHAIN_PEAK);
      reg_check(k + 1, CHAIN_HIST_PTR);
      reg_check(k + 1, CHAIN_HISTORY);
      reg_check(k + 1, CHAIN_HISTORY + 1);
    end
    fail_context = "";
  endtask

  // RSSI_LOG2 writes that meet the end of a period
  // With RSSI_LOG2 = 0 every window of 16 samples ends a period. Writes are launched at one phase of
  // ring_clk, so they land a fixed number of cycles after the launch, and a gap on each chain before
  // the launch moves its windows to phase attempt + 4N of 16 against it. Over 16 attempts every chain
  // meets the write at every phase, one of which is the cycle in which a window reaches the accumulator.
  task automatic rssi_period_writes();
    int power [NUM_CHAINS];
    int launch_at;
    int value;
    int shift;
    int window_end;
    int gap;
    phase("RSSI_LOG2 writes: sample reset, windows of 16, RSSI_LOG2 0, a constant level on each chain");
    set_all_signals(KIND_OFF, 0.0, 0);
    wait_cycles(8);
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    wait_recovery();
    rf_latency = LATENCY_MAX;
    set_chains(CHAIN_WINDOW_LOG2, 4);
    reg_write(0, TOP_RSSI_LOG2, 0);
    wait_until(model.recovery_cycle + LATENCY_MAX + 10);
    for (int k = 0; k < NUM_CHAINS; k++) begin
      pair_i[k] = '{8000 + 1000 * k, 8000 + 1000 * k};
      pair_q[k] = '{-6000 - 750 * k, -6000 - 750 * k};
      set_signal(k, KIND_PAIR, 0.0, 0);
    end
    wait_cycles(64);
    for (int k = 0; k < NUM_CHAINS; k++) begin
      power[k] = model.chains[k].power_reg;
      reg_expect(0, TOP_RSSI + k, power[k]);
    end
    fail_context = "RSSI_LOG2 write meeting the end of a period";
    launch_at = 0;
    for (int attempt = 0; attempt < 16; attempt++) begin
      if (launch_at < cycle + 24) begin
        wait_launch_phase();
        launch_at = next_launch_cycle();
      end

      // Move the windows of each chain to their phase for this attempt
      for (int k = 0; k < NUM_CHAINS; k++) begin
        window_end = cycle + 16 - model.chains[k].window_count;
        gap = ((launch_at - window_end - attempt - 4 * k) % 16 + 16) % 16;
        gap_from[k] = cycle + 2;
        gap_until[k] = cycle + 2 + gap;
      end
      wait_launch_at(launch_at);
      launch_at = next_launch_cycle();
      shift = 6 + attempt % 3;
      reg_write(0, TOP_RSSI_LOG2, shift);
      for (int k = 0; k < NUM_CHAINS; k++) begin
        reg_read(0, TOP_RSSI + k, value);
        if (value != power[k])
          fail($sformatf("RSSI[%0d] 0x%06h after RSSI_LOG2 = %0d was written, the windows give 0x%06h", k, value,
                         shift, power[k]));
      end
      reg_write(0, TOP_RSSI_LOG2, 0);
      phase($sformatf("attempt %0d: RSSI_LOG2 = %0d launched in cycle %0d, RSSI unchanged on every chain", attempt,
                      shift, launch_cycle));
    end
    fail_context = "";
  endtask

  // Loop holds behind a gap or a refill
  // The reports of chain k from first to last give a gain word except in the hold, which covers the
  // LOOP_HOLD cycles from two cycles before the first sample with the new compensation leaves
  task automatic check_hold(int k, int first_out, int first, int last);
    int hold_first;
    int hold_last;
    int ignored_first;
    int ignored_last;
    int ignored;
    hold_first = first_out - 2;
    hold_last = first_out - 3 + model.chains[k].loop_hold;
    ignored_first = FOREVER;
    ignored_last = NEVER;
    ignored = 0;
    for (int r = first; r <= last; r++)
      if (!gain_seen[k][(r + 4) % HISTORY_SIZE]) begin
        if (r < ignored_first) ignored_first = r;
        ignored_last = r;
        ignored++;
      end
    if (ignored_first != hold_first || ignored_last != hold_last || ignored != hold_last - hold_first + 1)
      fail($sformatf("chain %0d ignored %0d reports from cycle %0d to %0d, the hold covers %0d to %0d (first sample with the new compensation leaves in cycle %0d)",
                     k, ignored, ignored_first, ignored_last, hold_first, hold_last, first_out));
    else
      phase($sformatf("chain %0d ignored the reports of cycles %0d to %0d, the first compensated sample left in cycle %0d",
                      k, ignored_first, ignored_last, first_out));
  endtask

  // Apply time at the input of the last step of chain k, which a crossing in cycle first asked for
  function automatic int step_apply_time(int k, int first);
    int apply_time;
    apply_time = model.chains[k].applied[model.chains[k].applied.size() - 1].apply_time;
    if (strobes_between(first + 8, first + 9) != 1 || apply_time != first + 8 + model.chains[k].analog_latency)
      fail($sformatf("crossing on chain %0d in cycle %0d: no strobe in cycle %0d, or apply time %0d", k, first,
                     first + 8, apply_time));
    return apply_time;
  endfunction

  task automatic loop_hold_gaps();
    int first;
    int apply_time;
    int first_out;
    int issue;
    int arrival [2];
    int lead;
    phase("loop holds: sample reset, analog latency 46, LOOP_HOLD 52, D = 64, a report every cycle on chain 2");
    pause_reports();
    set_all_signals(KIND_TONE, QUIET_TONE, 0);
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    wait_recovery();
    set_chains(CHAIN_ATTACK_HOLD, 150);
    set_chains(CHAIN_LOOP_HOLD, 52);
    set_latency(46);
    wait_comp_ready();
    wait_until(model.recovery_cycle + 255 + 300);
    report_percent[2] = 100;
    report_carriers[2] = 1;
    wait_cycles(100);
    fail_context = "loop hold not started by the first valid sample";

    phase("a step on chain 2 with a valid sample in its apply slot");
    wait_attack_ready(2);
    first = cycle + 2;
    spike_size(2, first, 1);
    wait_until(first + 14);
    apply_time = step_apply_time(2, first);
    first_out = apply_time + model.chains[2].delay + 6;
    wait_until(first_out + 80);
    check_hold(2, first_out, first_out - 20, first_out + 70);

    phase("a step on chain 2 whose apply slot falls in a gap from one cycle before it to 31 after");
    wait_attack_ready(2);
    first = cycle + 2;
    spike_size(2, first, 1);
    wait_until(first + 14);
    apply_time = step_apply_time(2, first);
    gap_from[2] = apply_time - 1;
    gap_until[2] = apply_time + 32;
    first_out = apply_time + 32 + model.chains[2].delay + 6;
    wait_until(first_out + 80);
    check_hold(2, first_out, apply_time + model.chains[2].delay + 6 - 20, first_out + 70);

    // The step lands in the refill of a change from D = 64 to 900 when its apply time lies some
    // 35 cycles before the first sample at the new delay
    phase("DELAY write arrival measured twice, no step pending");
    for (int n = 0; n < 2; n++) begin
      issue = cycle;
      delay_change((n == 0) ? 80 : 64);
      arrival[n] = resolved_start - issue;
    end
    lead = (arrival[0] + arrival[1]) / 2;
    phase("a step on chain 2 pending when D changes from 64 to 900, its apply slot in the refill");
    wait_attack_ready(2);
    first = cycle + 2 + lead;
    spike_size(2, first, 1);
    wait_until(first + 8 + rf_latency + 34 - lead);
    delay_change(900);
    apply_time = step_apply_time(2, first);
    if (apply_time > resolved_start - 10 || apply_time + 64 + 6 < resolved_start + 10)
      fail($sformatf("apply time %0d is not in the refill before the first sample at D = 900 (cycle %0d)", apply_time,
                     resolved_start));
    first_out = resolved_cycle;
    wait_until(first_out + 80);
    check_hold(2, first_out, apply_time + 900 + 6 - 20, first_out + 70);
    fail_context = "";
  endtask

  // Run selection; each test has its own process, which keeps the generated code small
  bit test_known = 1'b0;

  initial begin
    model = new();
    wait (period_ns > 0.0);
    watchdog_ns = 60.0e6;
  end

  `define AGC_RUN(NAME, TASK) \
    initial begin \
      #0.001; \
      if (test_name == NAME) begin \
        test_known = 1'b1; \
        TASK(); \
        finish_run(); \
      end \
    end

  `AGC_RUN("sample_path", test_sample_path)
  `AGC_RUN("delay_sweep_full", test_delay_sweep_full)
  `AGC_RUN("steps", test_steps_and_gain_port)
  `AGC_RUN("linked", test_linked)
  `AGC_RUN("resets", test_resets)
  `AGC_RUN("ring", test_ring)
  `AGC_RUN("power", test_power)
  `AGC_RUN("loops", test_loops)
  `AGC_RUN("workload", test_workload)
  `AGC_RUN("step_latency", test_step_latency)
  `AGC_RUN("random", test_random)
  `AGC_RUN("limits", test_limits)
  `AGC_RUN("queue_slots", test_queue_slots)
  `AGC_RUN("gain_port", test_gain_port)

  initial begin
    #0.002;
    if (!test_known) fail($sformatf("unknown test %s", test_name));
  end

  initial begin
    #1;
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog after %0t ns in test %s", $realtime, test_name));
  end

endmodule
