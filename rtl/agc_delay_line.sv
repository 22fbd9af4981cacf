// Sample delay line

module agc_delay_line
  import agc_chain_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [SAMPLE_W-1:0] in_i,
  input  logic [SAMPLE_W-1:0] in_q,
  input  logic                delay_load,
  input  logic [DELAY_W-1:0]  delay_value,
  output logic                out_valid,
  output logic [SAMPLE_W-1:0] out_i,
  output logic [SAMPLE_W-1:0] out_q,
  output logic                filled,
  output logic [DELAY_W-1:0]  delay
);

  localparam logic [SAMPLE_W-1:0] MOST_NEGATIVE = {1'b1, {(SAMPLE_W-1){1'b0}}};
  localparam logic [SAMPLE_W-1:0] CLIP_NEGATIVE = {1'b1, {(SAMPLE_W-2){1'b0}}, 1'b1};

  logic [DELAY_W-1:0]    delay_q;
  logic [DELAY_W-1:0]    delay_next;
  logic [9:0]            fill_left_q;
  logic                  fresh;
  logic [SAMPLE_W-1:0]   clip_i;
  logic [SAMPLE_W-1:0]   clip_q;
  logic [9:0]            wr_addr_q;
  logic [9:0]            wr_addr_next;
  logic [9:0]            rd_addr_q;
  logic [9:0]            rd_addr_next;
  logic [2*SAMPLE_W-1:0] wr_data_q;
  logic [1:0]            wr_en_q;
  logic [1:0]            rd_en_q;
  logic [2*SAMPLE_W-1:0] bank0_dout;
  logic [2*SAMPLE_W-1:0] bank1_dout;
  logic [2*SAMPLE_W-1:0] bank0_q;
  logic [2*SAMPLE_W-1:0] bank1_q;
  logic                  read_bank_q;
  logic                  capture_bank_q;
  logic                  read_fresh_q;
  logic                  capture_fresh_q;
  logic [2*SAMPLE_W-1:0] word;
  logic                  out_fresh_q;
  logic                  out_valid_q;
  logic [SAMPLE_W-1:0]   out_i_q;
  logic [SAMPLE_W-1:0]   out_q_q;

  // Select the delay for the next cycle
  assign delay_next = delay_load ? delay_value : delay_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_q <= DELAY_W'(DELAY_DEFAULT);
    end else begin
      delay_q <= delay_next;
    end
  end

  // Count the writes still missing after a change of D. Reads of words
  // written before the change are marked stale. Counting waits for the
  // first write after reset so that reset behaves like a change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_left_q <= 10'(DELAY_DEFAULT - 2);
    end else if (delay_load) begin
      fill_left_q <= 10'(delay_value - DELAY_W'(2));
    end else if (!fresh && wr_en_q != 2'b00) begin
      fill_left_q <= fill_left_q - 10'd1;
    end
  end

  assign fresh = fill_left_q == 10'd0;

  // Clip to +/-32767 so that the empty word never occurs in data
  assign clip_i = (in_i == MOST_NEGATIVE) ? CLIP_NEGATIVE : in_i;
  assign clip_q = (in_q == MOST_NEGATIVE) ? CLIP_NEGATIVE : in_q;

  // Advance both pointers every cycle, the read pointer M = D - 2 behind
  assign wr_addr_next = wr_addr_q + 10'd1;
  assign rd_addr_next = wr_addr_q + 10'd3 - delay_next[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr_q <= '0;
      rd_addr_q <= 10'(-(DELAY_DEFAULT - 2));
      wr_en_q   <= 2'b00;
      rd_en_q   <= 2'b00;
    end else begin
      wr_addr_q <= wr_addr_next;
      rd_addr_q <= rd_addr_next;
      wr_en_q   <= {wr_addr_next[9], !wr_addr_next[9]};
      rd_en_q   <= {rd_addr_next[9], !rd_addr_next[9]};
    end
  end

  // Register the write word
  always_ff @(posedge clk) begin
    wr_data_q <= in_valid ? {clip_i, clip_q} : EMPTY_WORD;
  end

  // Split the buffer over two banks on address bit 9
  agc_sram_2p_512x32 u_bank0 (
    .clk     (clk),
    .wr_en   (wr_en_q[0]),
    .wr_addr (wr_addr_q[8:0]),
    .wr_data (wr_data_q),
    .rd_en   (rd_en_q[0]),
    .rd_addr (rd_addr_q[8:0]),
    .rd_data (bank0_dout)
  );

  agc_sram_2p_512x32 u_bank1 (
    .clk     (clk),
    .wr_en   (wr_en_q[1]),
    .wr_addr (wr_addr_q[8:0]),
    .wr_data (wr_data_q),
    .rd_en   (rd_en_q[1]),
    .rd_addr (rd_addr_q[8:0]),
    .rd_data (bank1_dout)
  );

  // Capture each bank at its pins, with no logic in front
  always_ff @(posedge clk) begin
    bank0_q <= bank0_dout;
    bank1_q <= bank1_dout;
  end

  // Follow each read with its bank and freshness. A change of D clears
  // the reads in flight, which are all of samples from before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_q     <= 1'b0;
      capture_bank_q  <= 1'b0;
      read_fresh_q    <= 1'b0;
      capture_fresh_q <= 1'b0;
      out_fresh_q     <= 1'b0;
    end else begin
      read_bank_q     <= rd_addr_q[9];
      capture_bank_q  <= read_bank_q;
      read_fresh_q    <= fresh && rd_en_q != 2'b00 && !delay_load;
      capture_fresh_q <= read_fresh_q && !delay_load;
      out_fresh_q     <= capture_fresh_q && !delay_load;
    end
  end

  // Select the bank into the output register
  assign word = capture_bank_q ? bank1_q : bank0_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= capture_fresh_q && !delay_load && word != EMPTY_WORD;
    end
  end

  always_ff @(posedge clk) begin
    out_i_q <= word[2*SAMPLE_W-1:SAMPLE_W];
    out_q_q <= word[SAMPLE_W-1:0];
  end

  assign out_valid = out_valid_q;
  assign out_i     = out_i_q;
  assign out_q     = out_q_q;
  assign filled    = out_fresh_q;
  assign delay     = delay_q;

endmodule
