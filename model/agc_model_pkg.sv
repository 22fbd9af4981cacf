// Didcot-AGC reference model

package agc_model_pkg;

  import agc_chain_pkg::*;

  localparam int NEVER        = -(1 << 28);
  localparam int FOREVER      = (1 << 30);
  localparam int HISTORY_SIZE = 4096;
  localparam int LOG_SIZE     = 512;

  // Chain register map
  localparam int CHAIN_ID             = 'h000;
  localparam int CHAIN_THR_HIGH       = 'h001;
  localparam int CHAIN_THR_LOW        = 'h002;
  localparam int CHAIN_ATTACK_HOLD    = 'h003;
  localparam int CHAIN_RELEASE_HOLD   = 'h004;
  localparam int CHAIN_WINDOW_LOG2    = 'h005;
  localparam int CHAIN_ANALOG_LATENCY = 'h006;
  localparam int CHAIN_LOOP_HOLD      = 'h007;
  localparam int CHAIN_LOOP_SHIFT     = 'h008;
  localparam int CHAIN_STATUS         = 'h009;
  localparam int CHAIN_PEAK           = 'h00A;
  localparam int CHAIN_POWER          = 'h00B;
  localparam int CHAIN_DELAY          = 'h00C;
  localparam int CHAIN_HIST_PTR       = 'h00D;
  localparam int CHAIN_COMP           = 'h010;
  localparam int CHAIN_TARGET         = 'h020;
  localparam int CHAIN_LOOP_ACC       = 'h028;
  localparam int CHAIN_HISTORY        = 'h200;
  localparam int CHAIN_ID_VALUE       = 32'h4147_4301;

  // Top register map
  localparam int TOP_ID          = 'h000;
  localparam int TOP_MODE        = 'h001;
  localparam int TOP_LINK_MASK   = 'h002;
  localparam int TOP_DELAY       = 'h003;
  localparam int TOP_RSSI_LOG2   = 'h004;
  localparam int TOP_CODES       = 'h005;
  localparam int TOP_LOG_PTR     = 'h006;
  localparam int TOP_UPDATES     = 'h007;
  localparam int TOP_ATTEN_POWER = 'h010;
  localparam int TOP_RSSI        = 'h020;
  localparam int TOP_EVENT_LOG   = 'h400;
  localparam int TOP_ID_VALUE    = 32'h4147_5401;

  // Read outcomes
  localparam int READ_EXACT    = 0;
  localparam int READ_ANY      = 1;
  localparam int READ_LOG_TIME = 2;

  // Compensation word reset values, round(16384 * 10^(c/20))
  function automatic int comp_reset(int code);
    case (code)
      0: return 16384;
      1: return 18383;
      2: return 20626;
      3: return 23143;
      4: return 25967;
      5: return 29135;
      6: return 32690;
      7: return 36679;
      8: return 41155;
      9: return 46176;
      10: return 51811;
      11: return 58133;
      12: return 65226;
      13: return 73185;
      14: return 82115;
      default: return 92134;
    endcase
  endfunction

  // Power attenuation reset values, round(1024 * 10^(c/10))
  function automatic int atten_power_reset(int code);
    case (code)
      0: return 1024;
      1: return 1289;
      2: return 1623;
      3: return 2043;
      4: return 2572;
      5: return 3238;
      6: return 4077;
      7: return 5132;
      8: return 6461;
      9: return 8134;
      10: return 10240;
      11: return 12891;
      12: return 16229;
      13: return 20431;
      14: return 25722;
      default: return 32382;
    endcase
  endfunction

  // Sample arithmetic
  function automatic int clip_sample(logic [15:0] word);
    int value;
    value = int'($signed(word));
    return (value < -32767) ? -32767 : value;
  endfunction

  function automatic int magnitude(int i, int q);
    int abs_i;
    int abs_q;
    int larger;
    int smaller;
    abs_i = (i < 0) ? -i : i;
    abs_q = (q < 0) ? -q : q;
    larger = (abs_i > abs_q) ? abs_i : abs_q;
    smaller = (abs_i > abs_q) ? abs_q : abs_i;
    return larger + (smaller >> 2) + (smaller >> 3);
  endfunction

  function automatic int crossing_size(int mag, int thr_high);
    if (mag <= thr_high) return 0;
    if (mag >= 4 * thr_high) return 12;
    if (mag >= 2 * thr_high) return 6;
    return 1;
  endfunction

  function automatic int compensate(int x, int gain);
    longint product;
    longint size;
    longint rounded;
    product = longint'(x) * longint'(gain);
    size = (product < 0) ? -product : product;
    rounded = (size + 64'sd8192) >>> 14;
    if (rounded > 32767) rounded = 32767;
    return (product < 0) ? -int'(rounded) : int'(rounded);
  endfunction

  function automatic int window_power(longint sum, int window_log2);
    longint power;
    power = sum >>> (window_log2 + 15);
    return (power > 65535) ? 65535 : int'(power);
  endfunction

  // Carrier loop arithmetic
  function automatic int log2q(int power);
    int lead;
    int fraction;
    if (power == 0) return 0;
    lead = 0;
    for (int b = 0; b < 16; b++)
      if (power[b]) lead = b;
    if (lead >= 4) fraction = (power >> (lead - 4)) & 15;
    else fraction = (power << (4 - lead)) & 15;
    return lead * 16 + fraction;
  endfunction

  function automatic int loop_update(int acc, int target, int power, int shift);
    int error;
    int step;
    int sum;
    error = target - log2q(power);
    step = (error * 16) >>> shift;
    sum = acc + step;
    if (sum > 2047) sum = 2047;
    if (sum < -2048) sum = -2048;
    return sum;
  endfunction

  function automatic int loop_gain(int acc);
    int exponent;
    int mantissa;
    exponent = acc >>> 8;
    mantissa = 256 + (acc & 255);
    return (exponent >= 0) ? (mantissa << exponent) : (mantissa >> (-exponent));
  endfunction

  // Clamps on register writes
  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int delay_clamp(int data);
    return clamp(data & 'h7FF, DELAY_MIN, DELAY_MAX);
  endfunction

  typedef struct {
    int  apply_time;
    int  code;
    int  gain;
    bit  recovery;
    bit  unblocks;
  } step_entry_t;

  typedef struct {
    int  arrival;
    int  strobe;
    int  code;
    bit  recovery;
  } notice_t;

  typedef struct {
    int  due;
    int  carrier;
    int  power;
  } report_t;

  typedef struct {
    int  cycle;
    int  chain;
    int  code;
  } attack_t;

  // One possible state of a RSSI period
  typedef struct packed {
    int     value;
    longint sum;
    int     count;
    int     log2;
    bit     landed;
  } rssi_state_t;

  class chain_model;

    int index;

    // Configuration registers
    int thr_high;
    int thr_low;
    int attack_hold;
    int release_hold;
    int window_log2;
    int analog_latency;
    int loop_hold;
    int loop_shift;
    int comp [16];
    int target [NUM_CARRIERS];

    // Controller
    int code_force;
    int code_wanted;
    int code_input;
    int code_mult;
    bit attack_blocked;
    bit unblock_armed;
    int last_apply;
    int last_low;
    int last_release;
    notice_t arrivals [$];
    step_entry_t input_pending [$];
    step_entry_t mult_pending [$];
    step_entry_t applied [$];
    attack_t attacks [$];
    int attack_count;
    int release_count;
    int notice_count;
    int busy_seen;
    int queue_peak;

    // Detector
    longint window_sum;
    int window_count;
    int window_peak;
    int hist_ptr;
    int history [512];
    bit history_known [512];
    int peak_reg;
    int power_reg;
    int power_code;
    int windows_done;
    int windows_dropped;
    bit window_done_now;
    int window_done_power;
    int window_done_code;

    // Sample record by input time
    bit record_valid [HISTORY_SIZE];
    int record_i [HISTORY_SIZE];
    int record_q [HISTORY_SIZE];

    // Output side
    int delay;
    int epoch_start;
    int comp_ready_time;
    bit comp_ready;
    bit delay_pending;
    int pending_delay;
    int pending_phase;
    int pending_drop;
    int pending_last_old;
    int resolved_start;
    int resolved_drop;
    int resolved_last_old;
    bit resolved_now;
    int valid_outputs;
    int output_cycles;
    int matched_latency;
    bit in_reset;
    int reset_release;

    // Carrier loops
    int loop_acc [NUM_CARRIERS];
    int hold_starts [$];
    int hold_uncertain_until;
    int recovery_start;
    bit hold_waiting;
    bit recovery_waiting;
    report_t reports [$];
    int gain_words;

    function new(int chain_index);
      index = chain_index;
      for (int a = 0; a < 512; a++) begin
        history[a] = 0;
        history_known[a] = 0;
      end
      for (int t = 0; t < HISTORY_SIZE; t++) begin
        record_valid[t] = 0;
        record_i[t] = 0;
        record_q[t] = 0;
      end
      valid_outputs = 0;
      output_cycles = 0;
      matched_latency = 0;
      hold_offset_low = -8;
      hold_offset_high = 8;
      busy_seen = 0;
      queue_peak = 0;
      attack_count = 0;
      release_count = 0;
      notice_count = 0;
      reset_state(0);
    endfunction

    // Return every sample-domain register to its reset value
    function void reset_state(int cycle);
      thr_high = 'h4000;
      thr_low = 'h1000;
      attack_hold = 256;
      release_hold = 1024;
      window_log2 = 6;
      analog_latency = 255;
      loop_hold = 64;
      loop_shift = 3;
      for (int c = 0; c < 16; c++) comp[c] = comp_reset(c);
      for (int n = 0; n < NUM_CARRIERS; n++) begin
        target[n] = 'h80;
        loop_acc[n] = 0;
      end
      code_force = 0;
      code_wanted = 0;
      code_input = 0;
      code_mult = 0;
      attack_blocked = 0;
      unblock_armed = 0;
      last_apply = NEVER;
      last_low = NEVER;
      last_release = NEVER;
      arrivals.delete();
      input_pending.delete();
      mult_pending.delete();
      applied.delete();
      attacks.delete();
      window_sum = 0;
      window_count = 0;
      window_peak = 0;
      hist_ptr = 0;
      peak_reg = 0;
      power_reg = 0;
      power_code = 0;
      windows_done = 0;
      windows_dropped = 0;
      window_done_now = 0;
      delay = DELAY_DEFAULT;
      epoch_start = cycle;
      comp_ready_time = FOREVER;
      comp_ready = 0;
      delay_pending = 0;
      resolved_now = 0;
      hold_starts.delete();
      hold_uncertain_until = NEVER;
      recovery_start = FOREVER;
      hold_waiting = 0;
      recovery_waiting = 0;
      reports.delete();
      for (int a = 0; a < 512; a++) history_known[a] = 0;
      in_reset = 1;
      reset_release = FOREVER;
    endfunction

    function void write_register(int address, int data);
      case (address)
        CHAIN_THR_HIGH: thr_high = data & 'hFFFF;
        CHAIN_THR_LOW: thr_low = data & 'hFFFF;
        CHAIN_ATTACK_HOLD: attack_hold = clamp(data & 'hFFFF, HOLD_FLOOR, 'hFFFF);
        CHAIN_RELEASE_HOLD: release_hold = clamp(data & 'hFFFF, HOLD_FLOOR, 'hFFFF);
        CHAIN_WINDOW_LOG2: begin
          window_log2 = clamp(data & 'hF, 4, 10);

          // Drop a window that already holds the new size, and let a shorter one run on
          if (window_count >= (1 << window_log2)) begin
            window_sum = 0;
            window_count = 0;
            window_peak = 0;
          end
        end
        CHAIN_ANALOG_LATENCY: analog_latency = clamp(data & 'hFF, LATENCY_MIN, LATENCY_MAX);
        CHAIN_LOOP_HOLD: loop_hold = data & 'hFFFF;
        CHAIN_LOOP_SHIFT: loop_shift = data & 'h7;
        default: begin
          if (address >= CHAIN_COMP && address < CHAIN_COMP + 16)
            comp[address - CHAIN_COMP] = data & 'h3FFFF;
          else if (address >= CHAIN_TARGET && address < CHAIN_TARGET + NUM_CARRIERS)
            target[address - CHAIN_TARGET] = data & 'hFF;
        end
      endcase
    endfunction

    function int status_word(int t);
      int filled;
      filled = (t >= epoch_start + delay) ? 1 : 0;
      return (filled << 20) | (int'(comp_ready) << 19) | (int'(mult_pending.size() >= QUEUE_BUSY) << 18)
           | ((mult_pending.size() & 'h3F) << 12) | (code_wanted << 8) | (code_input << 4) | code_mult;
    endfunction

    // Value of a register now; kind tells whether it can be judged
    function int read_register(int address, int t, output int kind);
      kind = READ_EXACT;
      case (address)
        CHAIN_ID: return CHAIN_ID_VALUE;
        CHAIN_THR_HIGH: return thr_high;
        CHAIN_THR_LOW: return thr_low;
        CHAIN_ATTACK_HOLD: return attack_hold;
        CHAIN_RELEASE_HOLD: return release_hold;
        CHAIN_WINDOW_LOG2: return window_log2;
        CHAIN_ANALOG_LATENCY: return analog_latency;
        CHAIN_LOOP_HOLD: return loop_hold;
        CHAIN_LOOP_SHIFT: return loop_shift;
        CHAIN_STATUS: return status_word(t);
        CHAIN_PEAK: return peak_reg;
        CHAIN_POWER: return (power_code << 16) | power_reg;
        CHAIN_DELAY: return delay_pending ? pending_delay : delay;
        CHAIN_HIST_PTR: return hist_ptr;
        default: begin
          if (address >= CHAIN_COMP && address < CHAIN_COMP + 16)
            return comp[address - CHAIN_COMP];
          if (address >= CHAIN_TARGET && address < CHAIN_TARGET + NUM_CARRIERS)
            return target[address - CHAIN_TARGET];
          if (address >= CHAIN_LOOP_ACC && address < CHAIN_LOOP_ACC + NUM_CARRIERS)
            return loop_acc[address - CHAIN_LOOP_ACC] & 'hFFF;
          if (address >= CHAIN_HISTORY && address < CHAIN_HISTORY + 512) begin
            if (!history_known[address - CHAIN_HISTORY]) kind = READ_ANY;
            return history[address - CHAIN_HISTORY];
          end
          return 0;
        end
      endcase
    endfunction

    // Notice arrival: code in force, wanted code and queue
    function void receive_notice(notice_t notice);
      step_entry_t entry;
      code_force = notice.code;
      if (code_wanted < notice.code) code_wanted = notice.code;
      entry.apply_time = notice.recovery ? notice.strobe + LATENCY_MAX : notice.strobe + analog_latency;
      entry.code = notice.code;
      entry.gain = comp[notice.code];
      entry.recovery = notice.recovery;
      entry.unblocks = 0;
      if (attack_blocked && !unblock_armed) begin
        entry.unblocks = 1;
        unblock_armed = 1;
      end
      if (notice.recovery) comp_ready_time = entry.apply_time;
      input_pending.push_back(entry);
      mult_pending.push_back(entry);
      applied.push_back(entry);
      if (applied.size() > 64) void'(applied.pop_front());
      if (mult_pending.size() > queue_peak) queue_peak = mult_pending.size();
      notice_count++;
    endfunction

    // One input cycle: notices, apply at the input, detector, attack and release
    function void input_cycle(int t, bit valid, logic [15:0] i_word, logic [15:0] q_word,
                              int notice_lag, ref attack_t attack_log [$]);
      int slot;
      int mag;
      int size;
      int wanted;
      int latest;
      slot = t & (HISTORY_SIZE - 1);
      record_valid[slot] = valid && !in_reset;
      record_i[slot] = clip_sample(i_word);
      record_q[slot] = clip_sample(q_word);
      window_done_now = 0;
      if (in_reset) return;

      while (arrivals.size() > 0 && arrivals[0].arrival <= t)
        receive_notice(arrivals.pop_front());

      while (input_pending.size() > 0 && input_pending[0].apply_time <= t) begin
        step_entry_t entry;
        entry = input_pending.pop_front();
        code_input = entry.code;
        last_apply = t;
        if (window_count > 0) windows_dropped++;
        window_sum = 0;
        window_count = 0;
        window_peak = 0;
        if (entry.unblocks) begin
          attack_blocked = 0;
          unblock_armed = 0;
        end
      end

      size = 0;
      if (record_valid[slot]) begin
        mag = magnitude(record_i[slot], record_q[slot]);
        if (mag >= thr_low) last_low = t;
        size = crossing_size(mag, thr_high);
        window_sum += longint'(record_i[slot]) * record_i[slot] + longint'(record_q[slot]) * record_q[slot];
        window_count++;
        if (mag > window_peak) window_peak = mag;
        if (window_count >= (1 << window_log2)) begin
          window_done_power = window_power(window_sum, window_log2);
          window_done_code = code_input;
          window_done_now = 1;
          history[hist_ptr] = window_done_power;
          history_known[hist_ptr] = 1;
          hist_ptr = (hist_ptr + 1) % 512;
          peak_reg = window_peak;
          power_reg = window_done_power;
          power_code = code_input;
          windows_done++;
          window_sum = 0;
          window_count = 0;
          window_peak = 0;
        end
      end

      if (size > 0 && !attack_blocked && t - last_apply >= attack_hold) begin
        wanted = code_force + size;
        if (wanted > 15) wanted = 15;
        if (wanted != code_wanted) begin
          attack_t attack;
          code_wanted = wanted;
          attack_blocked = 1;
          unblock_armed = 0;
          attack.cycle = t;
          attack.chain = index;
          attack.code = wanted;
          attack_log.push_back(attack);
          attack_count++;
        end
      end

      latest = last_apply;
      if (last_low > latest) latest = last_low;
      if (last_release > latest) latest = last_release;
      // A step that has not reached the input yet blocks a release, so it is never cancelled unseen
      if (code_force > 0 && t - latest >= release_hold && input_pending.size() == 0) begin
        code_wanted = code_force - 1;
        last_release = t;
        release_count++;
      end
    endfunction

    function int gain_for(int entry_time);
      for (int n = applied.size() - 1; n >= 0; n--)
        if (applied[n].apply_time <= entry_time) return applied[n].gain;
      return comp[0];
    endfunction

    function bit sample_valid(int entry_time, int start);
      if (entry_time < start || entry_time < comp_ready_time || entry_time < reset_release) return 0;
      return record_valid[entry_time & (HISTORY_SIZE - 1)];
    endfunction

    function string sample_mismatch(int c, int entry_time, bit dut_valid, int dut_i, int dut_q);
      int gain;
      int want_i;
      int want_q;
      gain = gain_for(entry_time);
      want_i = compensate(record_i[entry_time & (HISTORY_SIZE - 1)], gain);
      want_q = compensate(record_q[entry_time & (HISTORY_SIZE - 1)], gain);
      if (!dut_valid)
        return $sformatf("chz%0d cycle %0d: valid low, sample of cycle %0d expected (%0d, %0d)",
                         index, c, entry_time, want_i, want_q);
      if (dut_i != want_i || dut_q != want_q)
        return $sformatf("chz%0d cycle %0d: (%0d, %0d) but sample of cycle %0d gives (%0d, %0d) with G %0d",
                         index, c, dut_i, dut_q, entry_time, want_i, want_q, gain);
      matched_latency = c - entry_time;
      return "";
    endfunction

    // Apply at the multiplier, one head a cycle
    function void multiplier_cycle(int c);
      int entry_time;
      entry_time = c - delay - 6;
      if (mult_pending.size() > 0 && mult_pending[0].apply_time <= entry_time) begin
        step_entry_t entry;
        entry = mult_pending.pop_front();
        code_mult = entry.code;
        if (entry.recovery) begin
          comp_ready = 1;
          recovery_waiting = 1;
        end
        hold_waiting = 1;
      end
      if (mult_pending.size() >= QUEUE_BUSY) busy_seen++;
    endfunction

    // Start the loop hold at the first valid sample with the new compensation
    function void hold_sample(int c);
      if (!hold_waiting) return;
      hold_starts.push_back(c);
      if (hold_starts.size() > 16) void'(hold_starts.pop_front());
      if (recovery_waiting) recovery_start = c;
      hold_waiting = 0;
      recovery_waiting = 0;
    endfunction

    // Output cycle c: exact sample or a delay change being resolved
    function string output_cycle(int c, bit dut_valid, int dut_i, int dut_q);
      int entry_time;
      int new_time;
      bit expect_valid;
      resolved_now = 0;
      if (in_reset) begin
        if (dut_valid) return $sformatf("chz%0d cycle %0d: valid during sample reset", index, c);
        return "";
      end
      multiplier_cycle(c);
      entry_time = c - delay - 6;
      if (!delay_pending) begin
        expect_valid = sample_valid(entry_time, epoch_start);
        if (!expect_valid) begin
          if (dut_valid) return $sformatf("chz%0d cycle %0d: valid, none expected (sample of cycle %0d)",
                                          index, c, entry_time);
          return "";
        end
        hold_sample(c);
        output_cycles++;
        if (dut_valid) valid_outputs++;
        return sample_mismatch(c, entry_time, dut_valid, dut_i, dut_q);
      end

      new_time = c - pending_delay - 6;
      if (pending_phase == 0) begin
        expect_valid = sample_valid(entry_time, epoch_start);
        if (dut_valid && expect_valid && sample_mismatch(c, entry_time, 1, dut_i, dut_q) == "") begin
          pending_last_old = c;
          hold_sample(c);
          return "";
        end
        if (!dut_valid) begin
          if (expect_valid) begin
            pending_phase = 1;
            pending_drop = c;
          end
          return "";
        end
      end else if (!dut_valid) begin
        return "";
      end

      if (!record_valid[new_time & (HISTORY_SIZE - 1)] || new_time < comp_ready_time)
        return $sformatf("chz%0d cycle %0d: valid during a delay change, matches neither delay %0d nor %0d",
                         index, c, delay, pending_delay);
      resolved_start = new_time;
      resolved_drop = (pending_phase == 1) ? pending_drop : NEVER;
      resolved_last_old = pending_last_old;
      resolved_now = 1;
      delay = pending_delay;
      epoch_start = new_time;
      delay_pending = 0;
      hold_uncertain_until = c + 2 * DELAY_MAX;
      while (mult_pending.size() > 0 && mult_pending[0].apply_time <= new_time) multiplier_cycle(c);
      hold_sample(c);
      output_cycles++;
      valid_outputs++;
      return sample_mismatch(c, new_time, dut_valid, dut_i, dut_q);
    endfunction

    function void start_delay_change(int new_delay);
      delay_pending = 1;
      pending_delay = new_delay;
      pending_phase = 0;
      pending_drop = NEVER;
      pending_last_old = NEVER;
      hold_uncertain_until = FOREVER;
    endfunction

    // Carrier-loop reports, judged when their gain word is due
    function void report_cycle(int r, bit valid, int carrier, int power);
      report_t report;
      if (!valid || in_reset) return;
      report.due = r + 4;
      report.carrier = carrier;
      report.power = power;
      reports.push_back(report);
    endfunction

    // Loop holds cover cycles start + offset to start + offset + LOOP_HOLD - 1. The offset is learned
    // from the design within +/-8 cycles and must then stay the same for every hold.
    int hold_offset_low;
    int hold_offset_high;

    // 0 free, 1 held, 2 decided by the offset still being learned
    function int hold_state(int r, output int edge_kind, output int edge_distance);
      int margin;
      int first_start;
      int start;
      bit held;
      bit doubtful;
      margin = 8;
      held = 0;
      doubtful = 0;
      edge_kind = 0;
      edge_distance = 0;
      if (r < hold_uncertain_until) return 2;

      // Reports wait for the first hold after a reset
      if (recovery_waiting) return 1;
      first_start = FOREVER;
      if (recovery_start != FOREVER) first_start = recovery_start;
      else if (comp_ready_time != FOREVER) first_start = comp_ready_time + delay + 6;
      if (r < first_start - margin) return 1;
      if (r <= first_start + margin) held = 1;
      foreach (mult_pending[n]) begin
        start = mult_pending[n].apply_time + delay + 6;
        if (r >= start - margin && r <= start + margin) return 2;
      end
      foreach (hold_starts[n]) begin
        start = hold_starts[n];
        if (r >= start + hold_offset_high && r < start + hold_offset_low + loop_hold) held = 1;
        else if (r >= start - margin && r < start + loop_hold + margin) begin
          if (loop_hold < 2 * margin + 2 || doubtful) return 2;
          doubtful = 1;
          edge_kind = (r < start + loop_hold / 2) ? 1 : 2;
          edge_distance = (edge_kind == 1) ? r - start : r - start - loop_hold;
        end
      end
      if (held) return 1;

      // A hold still waiting for a valid sample starts at least five cycles after r, which only an
      // offset below -4 would cover
      if (hold_waiting && hold_offset_low < -4) begin
        edge_kind = 0;
        return 2;
      end
      if (doubtful) begin
        if (edge_kind == 1 && edge_distance < hold_offset_low) return 0;
        if (edge_kind == 1 && edge_distance >= hold_offset_high) return 1;
        if (edge_kind == 2 && edge_distance < hold_offset_low) return 1;
        if (edge_kind == 2 && edge_distance >= hold_offset_high) return 0;
        return 2;
      end
      return 0;
    endfunction

    function string learn_hold(int edge_kind, int edge_distance, bit held);
      if (edge_kind == 0) return "";
      if ((edge_kind == 1) == held) begin
        if (edge_distance < hold_offset_high) hold_offset_high = edge_distance;
      end else begin
        if (edge_distance + 1 > hold_offset_low) hold_offset_low = edge_distance + 1;
      end
      if (hold_offset_low > hold_offset_high)
        return $sformatf("chz%0d_gain: loop holds are not LOOP_HOLD (%0d) cycles long at one fixed offset",
                         index, loop_hold);
      return "";
    endfunction

    function string gain_cycle(int c, bit dut_valid, int dut_carrier, int dut_gain);
      report_t report;
      int state;
      int acc;
      int edge_kind;
      int edge_distance;
      if (in_reset) begin
        if (dut_valid) return $sformatf("chz%0d_gain cycle %0d: valid during sample reset", index, c);
        return "";
      end
      while (reports.size() > 0 && reports[0].due < c) void'(reports.pop_front());
      if (reports.size() == 0 || reports[0].due != c) begin
        if (dut_valid) return $sformatf("chz%0d_gain cycle %0d: gain word without a report", index, c);
        return "";
      end
      report = reports.pop_front();
      if (report.carrier >= NUM_CARRIERS) begin
        if (dut_valid) return $sformatf("chz%0d_gain cycle %0d: gain word for carrier %0d", index, c,
                                        report.carrier);
        return "";
      end
      state = hold_state(c - 4, edge_kind, edge_distance);
      if (state == 2) begin
        string message;
        message = learn_hold(edge_kind, edge_distance, !dut_valid);
        if (message != "") return message;
      end
      if (state == 1 || (state == 2 && !dut_valid)) begin
        if (dut_valid) return $sformatf("chz%0d_gain cycle %0d: gain word during a loop hold", index, c);
        return "";
      end
      acc = loop_update(loop_acc[report.carrier], target[report.carrier], report.power, loop_shift);
      loop_acc[report.carrier] = acc;
      gain_words++;
      if (!dut_valid)
        return $sformatf("chz%0d_gain cycle %0d: no gain word for the report of carrier %0d", index, c,
                         report.carrier);
      if (dut_carrier != report.carrier || dut_gain != loop_gain(acc))
        return $sformatf("chz%0d_gain cycle %0d: carrier %0d gain %0d, expected carrier %0d gain %0d",
                         index, c, dut_carrier, dut_gain, report.carrier, loop_gain(acc));
      return "";
    endfunction

    function int next_release(int t);
      int latest;
      latest = last_apply;
      if (last_low > latest) latest = last_low;
      if (last_release > latest) latest = last_release;
      return latest + release_hold;
    endfunction

  endclass

  class agc_model;

    chain_model chains [NUM_CHAINS];

    // Alignment of a notice with the controller decisions
    int notice_lag;

    // Top registers and coordinator
    int mode;
    int link_mask;
    int delay;
    int rssi_log2;
    int atten_power [16];
    int codes [NUM_CHAINS];

    // RSSI periods. A RSSI_LOG2 write lands in a cycle that the ports do not show, so every chain keeps
    // each state that fits a landing before, in or after each window that meets the frame in flight.
    rssi_state_t rssi_states [NUM_CHAINS][$];
    bit rssi_write_pending;
    int rssi_pending_log2;
    int log_strobe [LOG_SIZE];
    longint log_data [LOG_SIZE];
    bit log_known [LOG_SIZE];
    longint log_other [LOG_SIZE];
    bit log_has_other [LOG_SIZE];
    int log_ptr;
    bit log_wrapped;
    int updates;
    int recovery_cycle;
    int log_time_offset;
    bit log_offset_known;

    // Pending writes that decide the next update
    bit config_pending;
    int pending_mode;
    int pending_mask;

    // Configurations still possible at the coordinator, one bit each: in force or pending, with the
    // linked-entry rule clear or armed. A write can land in any cycle while its frame is in flight, and
    // it stays armed through blocked cycles, so more than one can fit the gain port for a while.
    localparam int OLD_CLEAR = 0;
    localparam int OLD_ARMED = 1;
    localparam int NEW_CLEAR = 2;
    localparam int NEW_ARMED = 3;
    bit [3:0] config_states;

    // Status seen by the coordinator, by input time
    int wanted_history [256][NUM_CHAINS];
    bit busy_history [256][NUM_CHAINS];

    bit in_reset;
    bit awaiting_recovery;
    int release_cycle;
    int strobe_count;
    int last_strobe;
    int blocked_requests;
    attack_t attack_log [$];
    int delay_issue;
    bit delay_pending;

    function new();
      notice_lag = 1;
      for (int k = 0; k < NUM_CHAINS; k++) chains[k] = new(k);
      for (int e = 0; e < LOG_SIZE; e++) begin
        log_known[e] = 0;
        log_data[e] = 0;
        log_strobe[e] = 0;
      end
      for (int t = 0; t < 256; t++)
        for (int k = 0; k < NUM_CHAINS; k++) begin
          wanted_history[t][k] = 0;
          busy_history[t][k] = 0;
        end
      strobe_count = 0;
      last_strobe = NEVER;
      blocked_requests = 0;
      reset_top(0);
    endfunction

    function void reset_top(int cycle);
      mode = 0;
      link_mask = 'hF;
      delay = DELAY_DEFAULT;
      rssi_log2 = 4;
      for (int c = 0; c < 16; c++) atten_power[c] = atten_power_reset(c);
      for (int k = 0; k < NUM_CHAINS; k++) begin
        codes[k] = 0;
        rssi_states[k].delete();
        rssi_states[k].push_back('{value: 0, sum: 0, count: 0, log2: 4, landed: 1});
      end
      rssi_write_pending = 0;
      rssi_pending_log2 = 4;
      for (int e = 0; e < LOG_SIZE; e++) log_known[e] = 0;
      log_ptr = 0;
      log_wrapped = 0;
      updates = 0;
      log_offset_known = 0;
      config_pending = 0;
      config_states = 4'b0001;
      last_strobe = NEVER;
      delay_pending = 0;
      in_reset = 1;
      awaiting_recovery = 0;
    endfunction

    // Sample reset asserted
    function void reset_assert(int cycle);
      reset_top(cycle);
      foreach (chains[k]) chains[k].reset_state(cycle);
      for (int t = 0; t < 256; t++)
        for (int k = 0; k < NUM_CHAINS; k++) begin
          wanted_history[t][k] = 0;
          busy_history[t][k] = 0;
        end
    endfunction

    // Sample reset released at the start of this cycle
    function void reset_release(int cycle);
      in_reset = 0;
      awaiting_recovery = 1;
      release_cycle = cycle;
      foreach (chains[k]) begin
        chains[k].in_reset = 0;
        chains[k].reset_release = cycle;
        chains[k].epoch_start = cycle;
      end
    endfunction

    function int packed_codes(int values [NUM_CHAINS]);
      int word;
      word = 0;
      for (int k = 0; k < NUM_CHAINS; k++) word |= (values[k] & 'hF) << (4 * k);
      return word;
    endfunction

    function void write_log(int s, bit recovery, bit old_fits, bit new_fits);
      longint data;
      data = longint'(packed_codes(codes)) | (longint'(link_mask) << 16) | (longint'(mode) << 20)
           | (longint'(recovery) << 21);
      log_data[log_ptr] = data;
      // A MODE or LINK_MASK write may or may not have reached the sample side yet
      log_has_other[log_ptr] = old_fits && new_fits;
      log_other[log_ptr] = longint'(packed_codes(codes)) | (longint'(pending_mask) << 16)
                         | (longint'(pending_mode) << 20) | (longint'(recovery) << 21);
      log_strobe[log_ptr] = s;
      log_known[log_ptr] = 1;
      log_ptr = (log_ptr + 1) % LOG_SIZE;
      if (log_ptr == 0) log_wrapped = 1;
      updates++;
    endfunction

    function void send_notice(int k, int s, int code, bit recovery);
      notice_t notice;
      notice.arrival = s + notice_lag;
      notice.strobe = s;
      notice.code = code;
      notice.recovery = recovery;
      chains[k].arrivals.push_back(notice);
    endfunction

    // Targets of one coordinator cycle under a given configuration
    function void targets_for(int t, int use_mode, int use_mask, bit use_entry, output int result [NUM_CHAINS]);
      int slot;
      int linked_max;
      bit linked_busy;
      slot = t & 255;
      linked_max = 0;
      linked_busy = 0;
      for (int k = 0; k < NUM_CHAINS; k++) begin
        result[k] = busy_history[slot][k] ? codes[k] : wanted_history[slot][k];
        if (use_mode == 1 && use_mask[k]) begin
          if (busy_history[slot][k]) linked_busy = 1;
          if (wanted_history[slot][k] > linked_max) linked_max = wanted_history[slot][k];
          if (use_entry && codes[k] > linked_max) linked_max = codes[k];
        end
      end
      if (use_mode == 1)
        for (int k = 0; k < NUM_CHAINS; k++)
          if (use_mask[k]) result[k] = linked_busy ? codes[k] : linked_max;
    endfunction

    function bit differs(int result [NUM_CHAINS]);
      for (int k = 0; k < NUM_CHAINS; k++)
        if (result[k] != codes[k]) return 1;
      return 0;
    endfunction

    // Coordinator cycle s against the gain port
    function string coordinate(int s, bit dut_strobe, logic [15:0] dut_atten);
      int targets [4][NUM_CHAINS];
      bit update [4];
      bit [3:0] fits;
      int first;
      int chosen;
      if (in_reset) begin
        if (dut_strobe) return $sformatf("rf_strobe high in cycle %0d during sample reset", s);
        return "";
      end
      if (awaiting_recovery) begin
        if (!dut_strobe) begin
          if (dut_atten != 0)
            return $sformatf("rf_atten 0x%04h in cycle %0d before the recovery update", dut_atten, s);
          if (s - release_cycle > 16)
            return $sformatf("no recovery update within 16 cycles of the sample reset release (cycle %0d)",
                             release_cycle);
          return "";
        end
        if (dut_atten != 0) return $sformatf("recovery update in cycle %0d with rf_atten 0x%04h", s, dut_atten);
        awaiting_recovery = 0;
        recovery_cycle = s;
        for (int k = 0; k < NUM_CHAINS; k++) codes[k] = 0;
        config_states = config_pending ? 4'b0101 : 4'b0001;
        write_log(s, 1, 1, config_pending);
        for (int k = 0; k < NUM_CHAINS; k++) send_notice(k, s, 0, 1);
        strobe_count++;
        last_strobe = s;
        return "";
      end

      // Let a pending MODE or LINK_MASK write land in this cycle
      if (config_pending && config_states[1:0] != 0) config_states[NEW_ARMED] = 1;

      // The cycle after an update is blocked and leaves every state as it was
      if (s == last_strobe + 1) begin
        if (dut_strobe)
          return $sformatf("gain port cycle %0d: strobe in the blocked cycle after the update of cycle %0d", s,
                           last_strobe);
        if (dut_atten != packed_codes(codes))
          return $sformatf("gain port cycle %0d: rf_atten 0x%04h without a strobe, codes in force 0x%04h", s,
                           dut_atten, packed_codes(codes));
        for (int h = 0; h < 4; h++)
          if (config_states[h]) begin
            targets_for(s - 8, (h >= NEW_CLEAR) ? pending_mode : mode, (h >= NEW_CLEAR) ? pending_mask : link_mask,
                        h == OLD_ARMED || h == NEW_ARMED, targets[h]);

            // Count a request held over to the next cycle
            if (differs(targets[h])) begin
              blocked_requests++;
              break;
            end
          end
        return "";
      end

      // Keep the configurations that give what the gain port shows
      fits = 0;
      first = -1;
      chosen = -1;
      for (int h = 0; h < 4; h++) begin
        if (!config_states[h]) continue;
        targets_for(s - 8, (h >= NEW_CLEAR) ? pending_mode : mode, (h >= NEW_CLEAR) ? pending_mask : link_mask,
                    h == OLD_ARMED || h == NEW_ARMED, targets[h]);
        update[h] = differs(targets[h]);
        if (first < 0) first = h;
        if (dut_strobe == update[h] && (!update[h] || dut_atten == packed_codes(targets[h]))) begin
          fits[h] = 1;
          chosen = h;
        end
      end
      if (fits == 0) begin
        string detail;
        string pending;
        detail = "";
        pending = "";
        if (config_states[3:2] != 0) pending = " (or as a pending MODE or LINK_MASK write gives)";
        foreach (chains[k])
          detail = {detail, $sformatf("; chain %0d wanted %0d in force %0d, last apply %0d, loud %0d, release %0d",
                                      k, wanted_history[(s - 8) & 255][k], chains[k].code_force, chains[k].last_apply,
                                      chains[k].last_low, chains[k].last_release)};
        return $sformatf("gain port cycle %0d: strobe %0d atten 0x%04h, expected strobe %0d atten 0x%04h%s%s",
                         s, dut_strobe, dut_atten, update[first], packed_codes(targets[first]), pending, detail);
      end

      // Commit a write that only the pending configuration fits
      if (config_pending && fits[1:0] == 0) begin
        mode = pending_mode;
        link_mask = pending_mask;
        config_pending = 0;
        fits = {2'b00, fits[3:2]};
      end

      // Disarm the entry rule after its first cycle that is not blocked, with or without an update
      config_states = {1'b0, fits[3] | fits[2], 1'b0, fits[1] | fits[0]};
      if (!dut_strobe) begin
        if (dut_atten != packed_codes(codes))
          return $sformatf("gain port cycle %0d: rf_atten 0x%04h without a strobe, codes in force 0x%04h", s,
                           dut_atten, packed_codes(codes));
        return "";
      end

      // Update with the codes that every fitting configuration gives
      for (int k = 0; k < NUM_CHAINS; k++)
        if (targets[chosen][k] != codes[k]) begin
          codes[k] = targets[chosen][k];
          send_notice(k, s, codes[k], 0);
        end
      write_log(s, 0, fits[1:0] != 0, fits[3:2] != 0);
      strobe_count++;
      last_strobe = s;
      return "";
    endfunction

    // Input cycle of all chains
    function void input_cycle(int t, bit valid [NUM_CHAINS], logic [15:0] i_word [NUM_CHAINS],
                              logic [15:0] q_word [NUM_CHAINS]);
      for (int k = 0; k < NUM_CHAINS; k++) begin
        chains[k].input_cycle(t, valid[k], i_word[k], q_word[k], notice_lag, attack_log);
        wanted_history[t & 255][k] = chains[k].in_reset ? 0 : chains[k].code_wanted;
        busy_history[t & 255][k] = chains[k].mult_pending.size() >= QUEUE_BUSY;
        if (chains[k].window_done_now) rssi_add(k, chains[k].window_done_power, chains[k].window_done_code);
      end
      if (attack_log.size() > 256) void'(attack_log.pop_front());
    endfunction

    // Open a new period at the landing
    function rssi_state_t rssi_restart(rssi_state_t state);
      state.sum = 0;
      state.count = 0;
      state.log2 = rssi_pending_log2;
      state.landed = 1;
      return state;
    endfunction

    // Add one window and store the mean at the end of the period
    function rssi_state_t rssi_window(rssi_state_t state, longint term);
      state.sum += term;
      state.count++;
      if (state.count >= (1 << state.log2)) begin
        state.value = int'((state.sum >>> state.log2) & 'h3FFFFF);
        state.sum = 0;
        state.count = 0;
      end
      return state;
    endfunction

    // Keep a state once
    function void rssi_keep(ref rssi_state_t states [$], input rssi_state_t state);
      foreach (states[n])
        if (states[n] == state) return;
      states.push_back(state);
    endfunction

    function void rssi_add(int k, int power, int code);
      rssi_state_t states [$];
      longint term;
      term = (longint'(power) * atten_power[code]) >>> 10;
      for (int n = 0; n < rssi_states[k].size(); n++) begin

        // Land a write in flight ahead of this window, which then opens the new period or is dropped
        if (rssi_write_pending && !rssi_states[k][n].landed) begin
          rssi_keep(states, rssi_restart(rssi_states[k][n]));
          rssi_keep(states, rssi_window(rssi_restart(rssi_states[k][n]), term));
        end
        rssi_keep(states, rssi_window(rssi_states[k][n], term));
      end
      rssi_states[k] = states;
    endfunction

    // A RSSI_LOG2 write has been sent and may land in any cycle until it returns
    function void start_rssi_write(int data);
      rssi_write_pending = 1;
      rssi_pending_log2 = clamp(data & 'hF, 0, 8);
      for (int k = 0; k < NUM_CHAINS; k++)
        for (int n = 0; n < rssi_states[k].size(); n++) rssi_states[k][n].landed = 0;
    endfunction

    // The write has landed in every state by its return
    function void land_rssi_write(int data);
      rssi_state_t states [$];
      rssi_log2 = clamp(data & 'hF, 0, 8);
      rssi_pending_log2 = rssi_log2;
      for (int k = 0; k < NUM_CHAINS; k++) begin
        states.delete();
        for (int n = 0; n < rssi_states[k].size(); n++)
          rssi_keep(states, (rssi_write_pending && rssi_states[k][n].landed) ? rssi_states[k][n]
                                                                              : rssi_restart(rssi_states[k][n]));
        rssi_states[k] = states;
      end
      rssi_write_pending = 0;
    endfunction

    function void write_register(int node, int address, int data);
      if (node >= 1 && node <= NUM_CHAINS) begin
        chains[node - 1].write_register(address, data);
        return;
      end
      if (node != 0) return;
      case (address)
        TOP_MODE: begin
          if (!config_pending) pending_mask = link_mask;
          config_pending = 1;
          pending_mode = data & 1;
        end
        TOP_LINK_MASK: begin
          if (!config_pending) pending_mode = mode;
          config_pending = 1;
          pending_mask = data & 'hF;
        end
        TOP_RSSI_LOG2: land_rssi_write(data);
        default: begin
          if (address >= TOP_ATTEN_POWER && address < TOP_ATTEN_POWER + 16)
            atten_power[address - TOP_ATTEN_POWER] = data & 'hFFFF;
        end
      endcase
    endfunction

    // A MODE or LINK_MASK write has returned: it is in force from now on
    function void commit_config();
      if (!config_pending) return;
      mode = pending_mode;
      link_mask = pending_mask;
      config_pending = 0;
      config_states = {2'b00, config_states[3:2]};
    endfunction

    // A DELAY write: the chains resolve the cycle it took effect from their outputs
    function void start_delay_change(int data, int cycle);
      delay = delay_clamp(data);
      delay_issue = cycle;
      delay_pending = 1;
      foreach (chains[k]) chains[k].start_delay_change(delay);
    endfunction

    function int read_register(int node, int address, int t, output int kind);
      kind = READ_EXACT;
      if (node >= 1 && node <= NUM_CHAINS) begin
        if (address == CHAIN_DELAY && chains[node - 1].delay_pending) kind = READ_ANY;
        return chains[node - 1].read_register(address, t, kind);
      end
      case (address)
        TOP_ID: return TOP_ID_VALUE;
        TOP_MODE: return mode;
        TOP_LINK_MASK: return link_mask;
        TOP_DELAY: return delay;
        TOP_RSSI_LOG2: return rssi_log2;
        TOP_CODES: return packed_codes(codes);
        TOP_LOG_PTR: return (int'(log_wrapped) << 9) | log_ptr;
        TOP_UPDATES: return updates;
        default: begin
          if (address >= TOP_ATTEN_POWER && address < TOP_ATTEN_POWER + 16)
            return atten_power[address - TOP_ATTEN_POWER];
          if (address >= TOP_RSSI && address < TOP_RSSI + NUM_CHAINS)
            return rssi_states[address - TOP_RSSI][0].value;
          if (address >= TOP_EVENT_LOG && address < TOP_EVENT_LOG + 2 * LOG_SIZE) begin
            int entry;
            entry = (address - TOP_EVENT_LOG) >> 1;
            if (!log_known[entry]) begin
              kind = READ_ANY;
              return 0;
            end
            if (address[0]) begin
              kind = READ_LOG_TIME;
              return log_strobe[entry] - recovery_cycle;
            end
            return int'(log_data[entry] & 'hFFFF_FFFF);
          end
          return 0;
        end
      endcase
    endfunction

    // Second value that a log read may return while a configuration write was in flight
    function bit log_alternative(int address, output int value);
      int entry;
      value = 0;
      if (address < TOP_EVENT_LOG || address >= TOP_EVENT_LOG + 2 * LOG_SIZE || address[0]) return 0;
      entry = (address - TOP_EVENT_LOG) >> 1;
      if (!log_known[entry] || !log_has_other[entry]) return 0;
      value = int'(log_other[entry] & 'hFFFF_FFFF);
      return 1;
    endfunction

    // Further value n of a RSSI read while more than one period state fits
    function bit rssi_alternative(int address, int n, output int value);
      int k;
      value = 0;
      if (address < TOP_RSSI || address >= TOP_RSSI + NUM_CHAINS) return 0;
      k = address - TOP_RSSI;
      if (n >= rssi_states[k].size()) return 0;
      value = rssi_states[k][n].value;
      return 1;
    endfunction

  endclass

endpackage
