// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 6;

  localparam int  MARGIN           = 64;
  localparam int  MAX_BITS         = 16384;
  localparam real SAMPLE_PERIOD_NS = 8.68;
  localparam real RING_PERIOD_NS   = 40.0;

  logic              sample_clk   = 1'b0;
  logic              ring_clk     = 1'b0;
  logic              sample_rst_n = 1'b1;
  logic              ring_rst_n   = 1'b1;
  logic              scan_mode    = 1'b0;
  logic              scan_en      = 1'b0;
  logic [CHAINS-1:0] scan_in      = '0;
  logic [CHAINS-1:0] scan_out;

  // Leave the functional inputs open, since shifting ignores them
  `SCAN_TOP dut (
    .sample_clk   (sample_clk),
    .sample_rst_n (sample_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int  length [CHAINS];
  bit  on_ring [CHAINS];
  bit  inverted [CHAINS];
  bit  sent [CHAINS][MAX_BITS];
  int  compared [CHAINS];
  int  errors [CHAINS];
  int  first_error [CHAINS];
  int  seed = 1;

  // Shift every chain of one clock with only that clock running
  task automatic shift_domain(bit ring);
    int    cycles = 0;
    real   half_period = ring ? RING_PERIOD_NS / 2.0 : SAMPLE_PERIOD_NS / 2.0;
    string clock_name = ring ? "ring_clk" : "sample_clk";

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_ring[chain] != ring) continue;
      for (int index = 0; index < length[chain] + MARGIN; index++)
        sent[chain][index] = 1'($urandom);
      if (2 * length[chain] + MARGIN > cycles) cycles = 2 * length[chain] + MARGIN;
    end
    if (cycles == 0) return;
    $display("scan_shift: shifting %0d cycles of %s", cycles, clock_name);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        if (on_ring[chain] != ring) continue;
        index = cycle - length[chain];
        if (index >= 0 && index < length[chain] + MARGIN) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][index] ^ inverted[chain])) begin
            if (errors[chain] == 0) first_error[chain] = index;
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < length[chain] + MARGIN ? sent[chain][cycle] : 1'($urandom);
      end
      #(half_period);
      if (ring) ring_clk = 1'b1;
      else sample_clk = 1'b1;
      #(half_period);
      if (ring) ring_clk = 1'b0;
      else sample_clk = 1'b0;
    end
  endtask

  // Split a comma-separated list of numbers
  function automatic int split_numbers(string text, output int values [CHAINS]);
    int count = 0;
    int value = 0;
    bit digits = 1'b0;
    for (int position = 0; position <= text.len(); position++) begin
      byte character = position < text.len() ? text[position] : ",";
      if (character >= "0" && character <= "9") begin
        value = 10 * value + int'(character - "0");
        digits = 1'b1;
      end else if (character == "," && digits && count < CHAINS) begin
        values[count] = value;
        count++;
        value = 0;
        digits = 1'b0;
      end else begin
        return -1;
      end
    end
    return count;
  endfunction

  initial begin
    string lengths_text = "";
    string rings_text = "";
    string inverts_text = "";
    int rings [CHAINS];
    int inverts [CHAINS];
    int failed = 0;

    // Read the traced chains
    // Take each field as one list, because a $value$plusargs format built
    // at run time reads no number in this simulator.
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("lengths=%s", lengths_text));
    void'($value$plusargs("rings=%s", rings_text));
    void'($value$plusargs("inverts=%s", inverts_text));
    if (split_numbers(lengths_text, length) != CHAINS || split_numbers(rings_text, rings) != CHAINS
        || split_numbers(inverts_text, inverts) != CHAINS) begin
      $display("SCAN_SHIFT FAIL the traced chains do not give %0d lengths, clocks and polarities", CHAINS);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] + MARGIN > MAX_BITS) begin
        $display("SCAN_SHIFT FAIL chain %0d has %0d flops, outside 1 to %0d", chain, length[chain],
                 MAX_BITS - MARGIN);
        $finish;
      end
      on_ring[chain] = rings[chain] != 0;
      inverted[chain] = inverts[chain] != 0;
      first_error[chain] = -1;
    end

    // Enter shift with both resets released
    // In scan mode the reset synchronizers pass the ports straight through,
    // so the ports must stay high while the flops shift.
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #10.0;

    shift_domain(1'b0);
    shift_domain(1'b1);

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      string clock_name;
      clock_name = on_ring[chain] ? "ring_clk" : "sample_clk";
      if (errors[chain] == 0 && compared[chain] == length[chain] + MARGIN) begin
        $display("scan_shift: chain %0d on %s, %0d flops, %0d bits out unchanged",
                 chain, clock_name, length[chain], compared[chain]);
      end else begin
        $display("scan_shift: FAIL chain %0d on %s, %0d flops, %0d of %0d bits differ, first at bit %0d",
                 chain, clock_name, length[chain], errors[chain], compared[chain], first_error[chain]);
        failed++;
      end
    end

    if (failed == 0) $display("SCAN_SHIFT PASS %0d chains", CHAINS);
    else $display("SCAN_SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
