// Coordinator testbench

`timescale 1ns / 1ps

module coordinator_tb;

  import agc_chain_pkg::*;

  localparam real PERIOD_NS      = 8.68;
  localparam int  RANDOM_CYCLES  = 6000;
  localparam int  SHOWN_ERRORS   = 5;

  // Clock and ports
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  status_slot_t [NUM_CHAINS-1:0]  status;
  logic                           linked_mode   = 1'b0;
  logic [NUM_CHAINS-1:0]          link_mask     = '1;
  logic                           link_written  = 1'b0;
  logic [DELAY_W-1:0]             delay         = DELAY_W'(DELAY_DEFAULT);
  logic                           delay_written = 1'b0;

  logic                           rf_strobe;
  logic [NUM_CHAINS*CODE_W-1:0]   rf_atten;
  logic                           update_valid;
  logic                           update_recovery;
  logic                           update_linked;
  logic [NUM_CHAINS-1:0]          update_mask;
  logic [NUM_CHAINS*CODE_W-1:0]   update_codes;
  notice_slot_t [NUM_CHAINS-1:0]  notice;

  agc_coordinator dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .status_slots    (status),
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
    .notice_slots    (notice)
  );

  // Reference state
  logic [CODE_W-1:0]  model_codes [NUM_CHAINS];
  bit                 model_strobe;
  bit                 model_armed;
  bit                 model_recovery_due;
  bit                 model_recovery;
  bit                 model_linked;
  logic [3:0]         model_mask;
  bit                 model_code_valid [NUM_CHAINS];
  bit                 model_delay_valid;
  logic [DELAY_W-1:0] model_delay;

  // Run state
  int    cycle;
  bit    checking;
  bit    strobe_before;
  string case_name;
  int    case_errors;
  int    case_pairs;
  int    case_count;
  int    failed_cases;
  int    total_errors;
  int    consecutive_strobes;
  int    total_cycles;

  // Coverage of one case
  int updates;
  int blocked_requests;
  int blocked_busy_linked;
  int blocked_busy_independent;
  int blocked_link_writes;
  int blocked_delay_writes;
  int entry_raises;
  int entry_after_block;
  int entry_without_update;
  int entry_while_busy;
  int releases_after_entry;

  // Armed by a write that met a blocked cycle
  bit armed_in_block;

  // Entry rule taken without an update since the last update
  bit entry_was_idle;

  function automatic logic [NUM_CHAINS*CODE_W-1:0] packed_codes();
    logic [NUM_CHAINS*CODE_W-1:0] word;
    for (int k = 0; k < NUM_CHAINS; k++) word[k*CODE_W +: CODE_W] = model_codes[k];
    return word;
  endfunction

  // Reference decision of the current cycle
  task automatic decide();
    logic [CODE_W-1:0] target [NUM_CHAINS];
    logic [CODE_W-1:0] plain_max;
    logic [CODE_W-1:0] entry_max;
    bit entry;
    bit linked_busy;
    bit any_busy_independent;
    bit request;
    bit blocked;
    bit lowered;

    model_delay_valid = delay_written;
    model_delay = delay;

    if (model_recovery_due) begin
      model_recovery_due = 1'b0;
      model_strobe = 1'b1;
      model_recovery = 1'b1;
      model_linked = linked_mode;
      model_mask = link_mask;
      model_armed = 1'b0;
      model_delay_valid = 1'b1;
      for (int k = 0; k < NUM_CHAINS; k++) begin
        model_codes[k] = '0;
        model_code_valid[k] = 1'b1;
      end
      return;
    end

    // Form the targets
    entry = model_armed || link_written;
    plain_max = '0;
    entry_max = '0;
    linked_busy = 1'b0;
    any_busy_independent = 1'b0;
    for (int k = 0; k < NUM_CHAINS; k++) begin
      target[k] = status[k].busy ? model_codes[k] : status[k].wanted;
      if (linked_mode && link_mask[k]) begin
        linked_busy |= status[k].busy;
        if (status[k].wanted > plain_max) plain_max = status[k].wanted;
        if (status[k].wanted > entry_max) entry_max = status[k].wanted;
        if (model_codes[k] > entry_max) entry_max = model_codes[k];
      end else begin
        any_busy_independent |= status[k].busy;
      end
    end
    if (linked_mode)
      for (int k = 0; k < NUM_CHAINS; k++)
        if (link_mask[k]) target[k] = linked_busy ? model_codes[k] : (entry ? entry_max : plain_max);

    request = 1'b0;
    lowered = 1'b0;
    for (int k = 0; k < NUM_CHAINS; k++) begin
      request |= (target[k] != model_codes[k]);
      if (linked_mode && link_mask[k] && target[k] < model_codes[k]) lowered = 1'b1;
    end

    // Release 1.2 blocks the cycle after an update
    blocked = model_strobe;
    if (blocked) begin
      if (request) blocked_requests++;
      if (linked_mode && linked_busy) blocked_busy_linked++;
      if (any_busy_independent) blocked_busy_independent++;
      if (link_written) blocked_link_writes++;
      if (delay_written) blocked_delay_writes++;
      if (link_written) armed_in_block = 1'b1;
    end

    model_recovery = 1'b0;
    model_linked = linked_mode;
    model_mask = link_mask;
    for (int k = 0; k < NUM_CHAINS; k++) model_code_valid[k] = 1'b0;
    if (request && !blocked) begin
      updates++;
      if (linked_mode && entry && !linked_busy && entry_max != plain_max) begin
        entry_raises++;
        if (armed_in_block) entry_after_block++;
      end
      if (lowered && entry_was_idle) releases_after_entry++;
      entry_was_idle = 1'b0;
      for (int k = 0; k < NUM_CHAINS; k++) begin
        model_code_valid[k] = target[k] != model_codes[k];
        model_codes[k] = target[k];
      end
      model_strobe = 1'b1;
    end else begin
      model_strobe = 1'b0;
    end

    // Count entry cycles that leave the linked codes in force
    if (!blocked && entry && linked_mode && link_mask != '0) begin
      if (linked_busy) entry_while_busy++;
      if (!linked_busy && !request) begin
        entry_without_update++;
        entry_was_idle = 1'b1;
      end
    end

    // Keep the entry rule only across a blocked cycle
    // The first open cycle after the write takes the rule and clears it, with or
    // without an update. Kept any longer, it would hold the linked codes against
    // every later release.
    model_armed = blocked && entry;
    if (!blocked) armed_in_block = 1'b0;
  endtask

  task automatic report(string what, string expected, string seen);
    case_errors++;
    total_errors++;
    if (case_errors <= SHOWN_ERRORS)
      $display("coordinator: %s: cycle %0d %s expected %s, seen %s", case_name, cycle, what, expected, seen);
  endtask

  // Compare the outputs with the reference
  task automatic check();
    if (rf_strobe && strobe_before) begin
      consecutive_strobes++;
      case_pairs++;
      report("rf_strobe", "low after a strobe", "high in consecutive cycles");
    end
    strobe_before = rf_strobe;
    if (!checking) return;

    if (rf_strobe !== model_strobe)
      report("rf_strobe", $sformatf("%0d", model_strobe), $sformatf("%0d", rf_strobe));
    if (rf_atten !== packed_codes())
      report("rf_atten", $sformatf("0x%04h", packed_codes()), $sformatf("0x%04h", rf_atten));
    if (update_valid !== rf_strobe || update_codes !== rf_atten)
      report("update_valid/update_codes", $sformatf("%0d/0x%04h", rf_strobe, rf_atten),
             $sformatf("%0d/0x%04h", update_valid, update_codes));
    if (model_strobe && update_valid === 1'b1
        && {update_recovery, update_linked, update_mask} !== {model_recovery, model_linked, model_mask})
      report("update_recovery/linked/mask",
             $sformatf("%0d/%0d/0x%h", model_recovery, model_linked, model_mask),
             $sformatf("%0d/%0d/0x%h", update_recovery, update_linked, update_mask));

    for (int k = 0; k < NUM_CHAINS; k++) begin
      if (notice[k].code_valid !== model_code_valid[k]
          || (model_code_valid[k] && notice[k].code !== model_codes[k]))
        report($sformatf("notice %0d code_valid/code", k),
               model_code_valid[k] ? $sformatf("1/%0d", model_codes[k]) : "0/-",
               $sformatf("%0d/%0d", notice[k].code_valid, notice[k].code));
      if (notice[k].delay_valid !== model_delay_valid
          || (model_delay_valid && notice[k].delay !== model_delay))
        report($sformatf("notice %0d delay_valid/delay", k),
               model_delay_valid ? $sformatf("1/%0d", model_delay) : "0/-",
               $sformatf("%0d/%0d", notice[k].delay_valid, notice[k].delay));
    end
  endtask

  // Advance one cycle
  // Outputs are checked at the falling edge, and the inputs of the next
  // cycle are placed there too, well clear of the rising edge.
  task automatic tick();
    if (rst_n) decide();
    @(posedge clk);
    @(negedge clk);
    cycle++;
    total_cycles++;
    check();
    link_written = 1'b0;
    delay_written = 1'b0;
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  // Stimulus helpers
  task automatic want(int k, int code);
    status[k].wanted = CODE_W'(code);
  endtask

  task automatic set_busy(int k, bit value);
    status[k].busy = value;
  endtask

  task automatic write_link(bit mode, logic [3:0] mask);
    linked_mode = mode;
    link_mask = mask;
    link_written = 1'b1;
  endtask

  task automatic write_delay(int value);
    delay = DELAY_W'(value);
    delay_written = 1'b1;
  endtask

  // Hold a reset and let the recovery update pass
  // The registers behind the coordinator's mode, mask and delay inputs
  // return to their reset values with the same reset, so they follow here.
  task automatic reset_dut();
    @(negedge clk);
    rst_n = 1'b0;
    checking = 1'b0;
    linked_mode = 1'b0;
    link_mask = '1;
    link_written = 1'b0;
    delay = DELAY_W'(DELAY_DEFAULT);
    delay_written = 1'b0;
    for (int k = 0; k < NUM_CHAINS; k++) begin
      status[k] = '0;
      model_codes[k] = '0;
      model_code_valid[k] = 1'b0;
    end
    model_strobe = 1'b0;
    model_armed = 1'b0;
    model_recovery = 1'b0;
    model_delay_valid = 1'b0;
    model_recovery_due = 1'b1;
    armed_in_block = 1'b0;
    entry_was_idle = 1'b0;
    ticks(2);

    // Check the outputs held in reset
    checking = 1'b1;
    tick();

    // Release into the recovery update
    rst_n = 1'b1;
    ticks(4);
  endtask

  task automatic begin_case(string name);
    case_name = name;
    case_count++;
    case_errors = 0;
    case_pairs = 0;
    updates = 0;
    blocked_requests = 0;
    blocked_busy_linked = 0;
    blocked_busy_independent = 0;
    blocked_link_writes = 0;
    blocked_delay_writes = 0;
    entry_raises = 0;
    entry_after_block = 0;
    entry_without_update = 0;
    entry_while_busy = 0;
    releases_after_entry = 0;
    $display("coordinator: %s: starting", name);
    reset_dut();
  endtask

  // Fail a case whose stimulus missed the condition it is for
  task automatic require(bit reached, string what);
    if (!reached) report("condition", what, "not reached");
  endtask

  task automatic end_case();
    ticks(4);
    if (case_errors == 0) begin
      $display("coordinator: %s: PASS, %0d updates, %0d blocked requests", case_name, updates,
               blocked_requests);
    end else begin
      failed_cases++;
      $display("coordinator: %s: FAIL, %0d errors", case_name, case_errors);
    end
  endtask

  // Busy linked chain against a blocked cycle
  task automatic busy_linked_case();
    begin_case("busy_linked_blocked");
    write_link(1'b1, 4'b0111);
    tick();

    // Turn busy in the blocked cycle
    want(0, 3);
    tick();
    want(1, 6);
    want(3, 4);
    set_busy(2, 1'b1);
    tick();
    require(blocked_busy_linked > 0 && blocked_requests > 0, "busy linked chain in a blocked cycle");
    ticks(5);

    // Release into an update
    set_busy(2, 1'b0);
    ticks(4);

    // Stay busy across updates of the outside chain
    set_busy(1, 1'b1);
    want(0, 9);
    tick();
    want(3, 5);
    tick();
    want(3, 7);
    want(2, 10);
    tick();
    tick();

    // Release in the blocked cycle
    set_busy(1, 1'b0);
    tick();
    ticks(4);

    // Turn busy in the cycle that follows a blocked request
    want(3, 9);
    tick();
    want(0, 14);
    tick();
    set_busy(2, 1'b1);
    ticks(4);
    set_busy(2, 1'b0);
    ticks(4);

    // Turn busy in the blocked cycle with only linked requests
    want(3, 2);
    tick();
    set_busy(0, 1'b1);
    want(1, 15);
    ticks(4);
    set_busy(0, 1'b0);
    ticks(4);
    end_case();
  endtask

  // Busy independent chain beside a blocked cycle
  task automatic busy_independent_case();
    begin_case("busy_independent_blocked");
    want(1, 5);
    tick();
    tick();

    // Hold chain 1 busy while the others update
    set_busy(1, 1'b1);
    want(1, 11);
    want(0, 2);
    tick();
    want(2, 8);
    tick();
    require(blocked_busy_independent > 0 && blocked_requests > 0, "busy independent chain in a blocked cycle");
    ticks(3);

    // Release in the blocked cycle
    want(3, 1);
    tick();
    set_busy(1, 1'b0);
    tick();
    tick();
    ticks(3);

    // Turn busy in the blocked cycle
    want(0, 4);
    tick();
    set_busy(0, 1'b1);
    want(0, 13);
    want(2, 3);
    tick();
    ticks(3);
    set_busy(0, 1'b0);
    ticks(4);

    // Linked chains beside a busy outside chain
    write_link(1'b1, 4'b0011);
    set_busy(3, 1'b1);
    want(3, 9);
    want(0, 6);
    tick();
    want(1, 10);
    tick();
    ticks(3);
    end_case();
  endtask

  // MODE or LINK_MASK write in a blocked cycle
  task automatic link_write_case();
    begin_case("link_write_blocked");
    want(0, 2);
    want(1, 7);
    tick();
    ticks(2);

    // Write in the blocked cycle and take the entry rule one cycle later
    want(2, 1);
    tick();
    write_link(1'b1, 4'b0011);
    want(1, 4);
    tick();
    require(blocked_link_writes > 0, "link write in a blocked cycle");
    tick();
    require(entry_after_block > 0, "entry rule after a blocked write");
    ticks(4);

    // Take the rule without an update after a blocked write, then release
    want(0, 3);
    want(1, 3);
    tick();
    write_link(1'b1, 4'b0011);
    tick();
    want(0, 1);
    want(1, 2);
    ticks(5);
    require(entry_without_update > 0 && releases_after_entry > 0,
            "linked release after a blocked write that made no update");

    // Update the chain outside the mask
    want(3, 6);
    tick();
    ticks(4);

    // Write in the update cycle, then again in the blocked cycle
    write_link(1'b0, 4'b1111);
    want(0, 12);
    tick();
    write_link(1'b1, 4'b1111);
    tick();
    ticks(4);

    // Write in the blocked cycle while a linked chain is busy
    // The busy cycle after the write takes the rule and clears it, so the
    // release lowers chain 3 to the largest wanted code instead of raising
    // the others to its code in force.
    write_link(1'b1, 4'b0111);
    want(3, 14);
    tick();
    set_busy(2, 1'b1);
    write_link(1'b1, 4'b1111);
    want(3, 5);
    tick();
    ticks(3);
    require(entry_while_busy > 0, "entry rule in a cycle with a busy linked chain");
    set_busy(2, 1'b0);
    ticks(4);
    end_case();
  endtask

  // Entry rule that makes no update
  task automatic entry_without_update_case();
    begin_case("entry_without_update");
    want(0, 5);
    want(1, 5);
    ticks(3);

    // Enter linked mode on equal codes, then release
    write_link(1'b1, 4'b0011);
    tick();
    require(entry_without_update == 1, "MODE write that makes no update");
    want(0, 2);
    want(1, 3);
    tick();
    require(releases_after_entry == 1, "linked release after the MODE write");
    ticks(3);

    // Write the same mask over a held code, then release
    want(0, 4);
    want(1, 6);
    ticks(3);
    write_link(1'b1, 4'b0011);
    tick();
    require(entry_without_update == 2, "LINK_MASK write that makes no update");
    want(1, 1);
    tick();
    require(releases_after_entry == 2, "linked release after the LINK_MASK write");
    ticks(3);

    // Release again with no write
    want(0, 1);
    ticks(4);
    end_case();
  endtask

  // Delay write in a blocked cycle
  task automatic delay_write_case();
    begin_case("delay_write_blocked");
    want(0, 5);
    tick();
    write_delay(300);
    tick();
    require(blocked_delay_writes > 0, "delay write in a blocked cycle");
    ticks(3);

    // Delay write with a request in the blocked cycle
    want(1, 2);
    tick();
    write_delay(1024);
    want(2, 9);
    tick();
    tick();
    ticks(3);

    // Delay writes in the update cycle and the blocked cycle
    want(3, 15);
    write_delay(64);
    tick();
    write_delay(777);
    tick();
    write_delay(65);
    tick();
    ticks(3);
    end_case();
  endtask

  // Random slots
  task automatic random_case(int seed);
    int strobes;
    begin_case($sformatf("random_slots (seed %0d)", seed));
    void'($urandom(seed));
    strobes = 0;
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      // Reset twice on the way
      if (n == RANDOM_CYCLES / 3 || n == 2 * RANDOM_CYCLES / 3) reset_dut();

      for (int k = 0; k < NUM_CHAINS; k++) begin
        if ($urandom_range(5) == 0) want(k, $urandom_range(15));
        if (status[k].busy ? $urandom_range(7) == 0 : $urandom_range(59) == 0) set_busy(k, !status[k].busy);
      end
      if ($urandom_range(39) == 0) write_link(1'($urandom_range(1)), 4'($urandom_range(15)));
      if ($urandom_range(24) == 0) write_delay($urandom_range(DELAY_MAX, DELAY_MIN));
      tick();
      if (rf_strobe) strobes++;
      if (n % 2000 == 1999)
        $display("coordinator: %s: %0d cycles, %0d strobes, %0d blocked requests", case_name, n + 1,
                 strobes, blocked_requests);
    end
    $display("coordinator: %s: blocked cycles with a busy linked chain %0d, a busy independent chain %0d",
             case_name, blocked_busy_linked, blocked_busy_independent);
    $display("coordinator: %s: blocked cycles with a link write %0d, a delay write %0d, entry raises %0d",
             case_name, blocked_link_writes, blocked_delay_writes, entry_raises);
    $display("coordinator: %s: entry cycles without an update %0d, with a busy linked chain %0d",
             case_name, entry_without_update, entry_while_busy);
    require(blocked_requests > 0 && blocked_busy_linked > 0 && blocked_link_writes > 0,
            "blocked requests, busy linked chains and link writes in blocked cycles");
    $display("coordinator: %s: rf_strobe high in consecutive cycles %0d times", case_name, case_pairs);
    end_case();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int k = 0; k < NUM_CHAINS; k++) status[k] = '0;

    busy_linked_case();
    busy_independent_case();
    link_write_case();
    entry_without_update_case();
    delay_write_case();
    random_case(seed);

    if (failed_cases == 0)
      $display("COORDINATOR PASS %0d cases, %0d cycles", case_count, total_cycles);
    else if (consecutive_strobes > 0)
      $display("COORDINATOR FAIL %0d of %0d cases, %0d errors, rf_strobe high in consecutive cycles %0d times",
               failed_cases, case_count, total_errors, consecutive_strobes);
    else
      $display("COORDINATOR FAIL %0d of %0d cases, %0d errors", failed_cases, case_count, total_errors);
    $finish;
  end

endmodule
