// Clock gate test of the LMS error path and the weight memory

`timescale 1ns/1ps

module clock_gates_tb;

  localparam real HALF_PERIOD = 3.125;
  localparam real CHECK_DELAY = 1.0;
  localparam int ERROR_PRINT_LIMIT = 20;
  localparam int GATES = 18;
  localparam int ENTRIES_IN_USE = 16;

  logic clk = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  // results
  longint checks = 0;
  longint errors = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= ERROR_PRINT_LIMIT)
        $error("clock_gates_tb: [%t] %s", $realtime, message);
    end
  endfunction

  // random words from a fixed generator
  logic [31:0] random_state = 32'h2468_ace1;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  // LMS loop, connected as in the block

  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [63:0]  s = '0;
  logic         s_valid = 1'b0;
  logic [3:0]   pilot_data = '0;
  logic         pilot_valid = 1'b0;
  logic [11:0]  amplitude = 12'h100;
  logic [3:0]   step = 4'hf;
  logic         freeze = 1'b0;
  logic         restart = 1'b0;
  logic [95:0]  coef;
  logic [191:0] acc;
  logic [47:0]  y;
  logic         y_valid;
  logic [51:0]  e;
  logic [63:0]  s_error;
  logic         update;

  xpic_canceller u_canceller (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .s           (s),
    .s_valid     (s_valid),
    .pilot_data  (pilot_data),
    .pilot_valid (pilot_valid),
    .amplitude   (amplitude),
    .coef        (coef),
    .y           (y),
    .y_valid     (y_valid),
    .e           (e),
    .s_error     (s_error),
    .update      (update)
  );

  xpic_lms u_lms (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .e       (e),
    .s_error (s_error),
    .update  (update),
    .step    (step),
    .freeze  (freeze),
    .restart (restart),
    .coef    (coef),
    .acc     (acc)
  );

  // gate names, in the order of the counters
  function automatic string gate_name(int gate);
    if (gate == 0)
      return "u_canceller.u_error_gate_l2";
    if (gate == 1)
      return "u_canceller.u_error_gate_l3";
    if (gate < 10)
      return $sformatf("u_lms.g_product[%0d].u_partial_gate", gate - 2);
    return $sformatf("u_lms.g_gradient_register[%0d].u_gradient_gate", gate - 10);
  endfunction

  function automatic string gate_message(string name, int unsigned delta, bit open);
    if (delta == 1 && !open)
      return $sformatf("%s rose at the last edge, though its enable was low", name);
    if (delta == 0 && open)
      return $sformatf("%s did not rise at the last edge, though its enable was high", name);
    return $sformatf("%s rose %0d times at the last edge, expected %0d", name, delta, open);
  endfunction

  // count rising edges of every gated clock
  int unsigned rises [GATES];
  logic [GATES-1:0] gated_clocks;

  initial
    for (int gate = 0; gate < GATES; gate++)
      rises[gate] = 0;

  always @(posedge u_canceller.error_clk_l2)
    rises[0]++;

  always @(posedge u_canceller.error_clk_l3)
    rises[1]++;

  assign gated_clocks[0] = u_canceller.error_clk_l2;
  assign gated_clocks[1] = u_canceller.error_clk_l3;

  for (genvar index = 0; index < 8; index++) begin : g_probe
    always @(posedge u_lms.g_product[index].partial_clk)
      rises[2 + index]++;

    always @(posedge u_lms.g_gradient_register[index].gradient_clk)
      rises[10 + index]++;

    assign gated_clocks[2 + index] = u_lms.g_product[index].partial_clk;
    assign gated_clocks[10 + index] = u_lms.g_gradient_register[index].gradient_clk;
  end

  // flag pipeline, from the driven inputs
  // valid and pilot_valid are registered at L1 and again at L2, update is the
  // registered L2 pair, and update_l4 follows it. The reset clears every flag.
  logic expected_valid_l1;
  logic expected_pilot_l1;
  logic expected_valid_l2;
  logic expected_pilot_l2;
  logic expected_update;
  logic expected_update_l4;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_valid_l1 <= 1'b0;
      expected_pilot_l1 <= 1'b0;
      expected_valid_l2 <= 1'b0;
      expected_pilot_l2 <= 1'b0;
      expected_update <= 1'b0;
      expected_update_l4 <= 1'b0;
    end else begin
      expected_valid_l1 <= s_valid;
      expected_pilot_l1 <= pilot_valid;
      expected_valid_l2 <= expected_valid_l1;
      expected_pilot_l2 <= expected_pilot_l1;
      expected_update <= expected_valid_l2 & expected_pilot_l2;
      expected_update_l4 <= expected_update;
    end
  end

  // expected openings at each edge
  // A gate opens at an edge when its enable was high in the cycle before it, or
  // scan_en was. The beam sums of the error path move with the same openings.
  bit              loop_checking = 1'b0;
  bit              loop_edge_checked = 1'b0;
  bit [GATES-1:0]  expected_open;
  int unsigned     expected_opens [GATES];
  int unsigned     counted_rises [GATES];
  int unsigned     seen_rises [GATES];
  logic [63:0]     expected_sample_l1;
  logic [63:0]     expected_sample_l2;
  logic [63:0]     expected_s_error;
  longint          loop_cycles = 0;
  longint          scan_cycles = 0;

  initial
    for (int gate = 0; gate < GATES; gate++) begin
      expected_opens[gate] = 0;
      counted_rises[gate] = 0;
      seen_rises[gate] = 0;
    end

  always @(posedge clk) begin
    expected_open[0] = scan_en | (expected_valid_l1 & expected_pilot_l1);
    expected_open[1] = scan_en | (expected_valid_l2 & expected_pilot_l2);
    for (int index = 0; index < 8; index++) begin
      expected_open[2 + index] = scan_en | expected_update;
      expected_open[10 + index] = scan_en | expected_update_l4;
    end
    if (expected_open[1])
      expected_s_error = expected_sample_l2;
    if (expected_open[0])
      expected_sample_l2 = expected_sample_l1;
    expected_sample_l1 = s;
    loop_edge_checked = loop_checking;
  end

  // compare after the falling edge, when every gated clock has settled low
  always @(negedge clk) begin
    #(CHECK_DELAY);
    for (int gate = 0; gate < GATES; gate++) begin
      int unsigned delta;
      delta = rises[gate] - seen_rises[gate];
      seen_rises[gate] = rises[gate];
      if (loop_edge_checked) begin
        check(delta == 32'(expected_open[gate]), gate_message(gate_name(gate), delta, expected_open[gate]));
        check(gated_clocks[gate] === 1'b0,
              $sformatf("%s is %b while the clock is low", gate_name(gate), gated_clocks[gate]));
        expected_opens[gate] += expected_open[gate];
        counted_rises[gate] += delta;
      end
    end
    if (loop_edge_checked) begin
      loop_cycles++;
      if (scan_en)
        scan_cycles++;
      check(update === expected_update,
            $sformatf("update is %b, the flag pipeline of the inputs gives %b", update, expected_update));
      if (!$isunknown(expected_s_error))
        check(s_error === expected_s_error,
              $sformatf("s_error %h, expected the beam sums %h of the last sample with a pilot", s_error,
                        expected_s_error));
    end
  end

  // drive one cycle of the loop, just after a falling edge
  // pilot and valid are drawn apart, so pilots also come on invalid samples.
  task automatic loop_cycle(int valid_percent, int pilot_percent);
    @(negedge clk);
    s = {random32(), random32()};
    s_valid = chance(valid_percent);
    pilot_valid = chance(pilot_percent);
    pilot_data = random32();
    if (chance(5))
      freeze = ~freeze;
    restart = chance(4);
    if (chance(2))
      step = random32();
    if (chance(2))
      amplitude = random32();
  endtask

  task automatic loop_phase(string name, int cycles, int valid_percent, int pilot_percent);
    int unsigned opens_before;
    opens_before = expected_opens[2];
    for (int cycle = 0; cycle < cycles; cycle++)
      loop_cycle(valid_percent, pilot_percent);
    $display("clock_gates_tb: [%t] loop: %s, %0d cycles, partial product gates open in %0d, %0d errors so far",
             $realtime, name, cycles, expected_opens[2] - opens_before, errors);
  endtask

  task automatic loop_test();
    int unsigned opens_before;

    // reset, then start comparing
    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    loop_checking = 1'b1;
    $display("clock_gates_tb: [%t] loop: out of reset, comparing 18 gated clocks at every edge", $realtime);

    loop_phase("every sample valid, a pilot on one in four", 300, 100, 25);
    loop_phase("gaps in the samples, a pilot on one in two", 300, 50, 50);
    loop_phase("a pilot on nearly every sample", 200, 90, 100);
    loop_phase("no valid sample, a pilot in every cycle", 100, 0, 100);

    // pilots only where the sample is invalid
    opens_before = expected_opens[2];
    for (int cycle = 0; cycle < 100; cycle++) begin
      loop_cycle(50, 0);
      pilot_valid = ~s_valid;
    end
    $display("clock_gates_tb: [%t] loop: pilot and valid never together, 100 cycles, partial product gates open in %0d, %0d errors so far",
             $realtime, expected_opens[2] - opens_before, errors);

    // reset in mid-traffic, asserted and released in the low phase
    loop_phase("traffic before a reset", 20, 100, 100);
    rst_n = 1'b0;
    loop_phase("traffic during a reset", 4, 100, 100);
    rst_n = 1'b1;
    loop_phase("traffic after a reset", 40, 100, 100);

    // scan_en opens every gate, with and without traffic
    @(negedge clk);
    scan_en = 1'b1;
    loop_phase("scan_en high, no valid sample", 30, 0, 0);
    loop_phase("scan_en high, random traffic", 30, 50, 50);
    @(negedge clk);
    scan_en = 1'b0;

    loop_phase("random traffic", 600, 70, 40);
    loop_phase("drain", 8, 0, 0);
    loop_checking = 1'b0;
  endtask

  // Weight memory of one channel

  logic        rst_hold_n = 1'b0;
  logic        ram_scan_en = 1'b0;
  logic [7:0]  pointing = '0;
  logic        load_strobe = 1'b0;
  logic [7:0]  load_entry = '0;
  logic [63:0] load_data = '0;
  logic [63:0] weight_out;
  logic        weight_hold;
  logic        test_read;
  logic [7:0]  test_read_address;
  logic [2:0]  test_read_background;
  logic        test_read_polarity;

  // the memory test's command stays idle here
  xpic_weight_ram u_weight_ram (
    .clk                  (clk),
    .rst_hold_n           (rst_hold_n),
    .scan_en              (ram_scan_en),
    .test_mode            (1'b0),
    .pointing             (pointing),
    .load_strobe          (load_strobe),
    .load_entry           (load_entry),
    .load_data            (load_data),
    .test_select          (1'b0),
    .test_access          (1'b0),
    .test_write           (1'b0),
    .test_address         (8'h00),
    .test_background      (3'd0),
    .test_polarity        (1'b0),
    .test_read            (test_read),
    .test_read_address    (test_read_address),
    .test_read_background (test_read_background),
    .test_read_polarity   (test_read_polarity),
    .weight_out           (weight_out),
    .weight_hold          (weight_hold)
  );

  int unsigned data_rises = 0;
  int unsigned bist_rises = 0;

  always @(posedge u_weight_ram.data_clk)
    data_rises++;

  always @(posedge u_weight_ram.bist_clk)
    bist_rises++;

  // reference of the SRAM
  // The wrapper registers each access at one edge and the SRAM performs it at
  // the next. A strobe writes load_data to load_entry, and any other cycle, a
  // reset included, reads the pointing index. The channel's weight register is
  // modelled too: it takes A_DOUT at every edge with weight_hold low.
  typedef enum logic [1:0] {IDLE, READ, WRITE} access_kind;

  access_kind  pending_kind = IDLE;
  logic [7:0]  pending_address;
  logic [63:0] pending_data;
  access_kind  current_kind = IDLE;
  logic [7:0]  current_address;
  logic [63:0] current_data;
  access_kind  previous_kind = IDLE;
  logic [7:0]  previous_address;
  access_kind  kind_before = IDLE;
  bit          pending_reset = 1'b1;
  bit          current_reset = 1'b1;
  bit          previous_reset = 1'b1;
  bit          reset_before = 1'b1;
  logic [63:0] memory [256];
  logic [63:0] expected_dout;
  logic [63:0] latest_read;
  logic [63:0] latest_read_before;
  logic [63:0] weight_register;
  logic [63:0] expected_din;
  logic [63:0] previous_din;
  logic        expected_hold;
  logic        expected_data_open;
  bit          ram_checking = 1'b0;
  bit          ram_edge_checked = 1'b0;
  int unsigned seen_data_rises = 0;
  int unsigned seen_bist_rises = 0;
  logic        expected_bist_open;

  // counts
  longint ram_cycles = 0;
  longint write_holds = 0;
  longint reread_holds = 0;
  longint new_reads = 0;
  longint reads_after_write = 0;
  longint reads_after_reset = 0;
  longint reads_compared = 0;
  longint writes_found = 0;
  longint data_opens = 0;
  longint data_changes = 0;
  longint weight_compared = 0;

  initial
    for (int entry = 0; entry < 256; entry++)
      memory[entry] = 'x;

  always @(posedge clk) begin
    // the channel's weight register, from the outputs before this edge
    if (weight_hold !== 1'b1)
      weight_register = weight_out;

    // the access that the SRAM performs at this edge
    current_kind = pending_kind;
    current_address = pending_address;
    current_data = pending_data;
    current_reset = pending_reset;
    latest_read_before = latest_read;
    if (current_kind == WRITE)
      memory[current_address] = current_data;
    if (current_kind == READ) begin
      expected_dout = memory[current_address];
      latest_read = expected_dout;
    end

    // weight_hold after this edge
    // It is high after a write, and after a read that repeats the read of the
    // edge before at the same address. A reset clears it, and a read registered
    // in reset never holds.
    expected_hold = rst_hold_n && !current_reset && (current_kind == WRITE ||
                                   (current_kind == READ && previous_kind == READ &&
                                    current_address == previous_address));
    kind_before = previous_kind;
    reset_before = previous_reset;
    previous_kind = current_kind;
    previous_address = current_address;
    previous_reset = current_reset;

    // the write data register opens for a strobe only
    expected_data_open = load_strobe | ram_scan_en;
    if (expected_data_open)
      expected_din = load_data;
    expected_bist_open = ram_scan_en;

    // the access registered at this edge
    pending_reset = !rst_hold_n;
    if (load_strobe && rst_hold_n) begin
      pending_kind = WRITE;
      pending_address = load_entry;
      pending_data = load_data;
    end else begin
      pending_kind = READ;
      pending_address = pointing;
    end
    ram_edge_checked = ram_checking;
  end

  always @(negedge clk) begin
    int unsigned delta;
    int unsigned bist_delta;
    logic [63:0] stored;
    #(CHECK_DELAY);
    delta = data_rises - seen_data_rises;
    seen_data_rises = data_rises;
    bist_delta = bist_rises - seen_bist_rises;
    seen_bist_rises = bist_rises;
    if (ram_edge_checked) begin
      ram_cycles++;

      // weight_hold against the rule
      if (expected_hold) begin
        if (current_kind == WRITE)
          write_holds++;
        else
          reread_holds++;
      end else if (current_kind == READ && rst_hold_n) begin
        if (kind_before == WRITE)
          reads_after_write++;
        else if (reset_before)
          reads_after_reset++;
        else
          new_reads++;
      end
      check(weight_hold === expected_hold,
            $sformatf("weight_hold is %b, expected %b after %s", weight_hold, expected_hold,
                      !rst_hold_n ? "a reset" :
                      current_kind == WRITE ? $sformatf("a write of entry %0d", current_address) :
                      current_kind == IDLE ? "no access" :
                      expected_hold ? $sformatf("a re-read of entry %0d", current_address) :
                      $sformatf("a read of entry %0d that is not a re-read", current_address)));

      // the word read, and the weight register fed by it
      if (current_kind == READ && !$isunknown(expected_dout)) begin
        reads_compared++;
        check(weight_out === expected_dout,
              $sformatf("A_DOUT %h after a read of entry %0d, expected %h", weight_out, current_address,
                        expected_dout));
      end
      if (!$isunknown(latest_read_before)) begin
        weight_compared++;
        check(weight_register === latest_read_before,
              $sformatf("the weight register holds %h, the last word read is %h", weight_register,
                        latest_read_before));
      end

      // the write data register moves only for a strobe
      check(delta == 32'(expected_data_open), gate_message("u_weight_ram.u_data_gate", delta, expected_data_open));
      check(bist_delta == 32'(expected_bist_open), gate_message("u_weight_ram.u_bist_gate", bist_delta, expected_bist_open));
      check(test_read === 1'b0, "a BIST read is flagged with the memory test idle");
      if (u_weight_ram.u_sram.A_DIN !== previous_din) begin
        data_changes++;
        check(expected_data_open, "A_DIN changed at an edge that follows no load strobe");
      end
      if (expected_data_open) begin
        data_opens++;
        check(u_weight_ram.u_sram.A_DIN === expected_din,
              $sformatf("A_DIN %h after a load strobe, expected %h", u_weight_ram.u_sram.A_DIN, expected_din));
      end

      // the written word in the SRAM
      if (current_kind == WRITE) begin
        writes_found++;
        stored = u_weight_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[current_address];
        check(stored === current_data,
              $sformatf("entry %0d of the SRAM holds %h after its write, expected %h", current_address, stored,
                        current_data));
      end
    end
    previous_din = u_weight_ram.u_sram.A_DIN;
  end

  // drive one cycle of the memory, just after a falling edge
  // load_data changes in every cycle, so that a write data register clocked
  // without a strobe would take a new word.
  task automatic ram_cycle(bit strobe, logic [7:0] entry, logic [7:0] index, bit reset = 1'b0);
    @(negedge clk);
    rst_hold_n = ~reset;
    load_strobe = strobe;
    load_entry = entry;
    load_data = {random32(), random32()};
    pointing = index;
  endtask

  function automatic logic [7:0] entry_in_use();
    return 8'(random32() % ENTRIES_IN_USE);
  endfunction

  task automatic ram_report(string name);
    $display("clock_gates_tb: [%t] memory: %s, %0d cycles so far, %0d write holds, %0d re-read holds, %0d errors so far",
             $realtime, name, ram_cycles, write_holds, reread_holds, errors);
  endtask

  task automatic ram_test();
    logic [7:0] index;

    // reset, then load every entry in use
    repeat (4)
      ram_cycle(1'b0, 8'h00, 8'h00, 1'b1);
    ram_checking = 1'b1;
    for (int entry = 0; entry < ENTRIES_IN_USE; entry++)
      ram_cycle(1'b1, 8'(entry), 8'h00);
    ram_report("entries loaded back to back");

    // long runs of steady reads, each followed by a pointing change
    for (int run = 0; run < 6; run++) begin
      index = entry_in_use();
      repeat (40)
        ram_cycle(1'b0, random32(), index);
    end
    ram_report("steady reads");

    // loads of the entry in use and of other entries during steady reads
    index = 8'h05;
    for (int load = 0; load < 24; load++) begin
      repeat (1 + random32() % 6)
        ram_cycle(1'b0, random32(), index);
      ram_cycle(1'b1, (load % 2 == 0) ? index : index ^ 8'(1 + random32() % 15), index);
    end
    ram_report("loads of the entry in use and of others");

    // two loads in a row, and a load followed by a pointing change to it
    for (int load = 0; load < 8; load++) begin
      index = entry_in_use();
      repeat (3)
        ram_cycle(1'b0, random32(), index);
      ram_cycle(1'b1, index, index);
      ram_cycle(1'b1, index ^ 8'h01, index);
      ram_cycle(1'b0, random32(), index ^ 8'h01);
      ram_cycle(1'b0, random32(), index ^ 8'h01);
    end
    ram_report("back-to-back loads");

    // pointing changes every few cycles
    for (int change = 0; change < 60; change++) begin
      index = entry_in_use();
      repeat (1 + random32() % 4)
        ram_cycle(1'b0, random32(), index);
    end
    ram_report("pointing changes");

    // synchronous resets in mid-traffic, one and four cycles long
    for (int pulse = 0; pulse < 4; pulse++) begin
      index = entry_in_use();
      repeat (6)
        ram_cycle(1'b0, random32(), index);
      ram_cycle(1'b1, index, index);
      repeat ((pulse % 2 == 0) ? 1 : 4)
        ram_cycle(chance(50), index, index, 1'b1);
      repeat (6)
        ram_cycle(1'b0, random32(), index);
    end
    ram_report("resets in mid-traffic");

    // scan_en opens the write data gate in every cycle
    ram_scan_en = 1'b1;
    repeat (20)
      ram_cycle(chance(20), entry_in_use(), entry_in_use());
    ram_scan_en = 1'b0;
    ram_report("scan_en high");

    // random mix
    index = entry_in_use();
    for (int cycle = 0; cycle < 800; cycle++) begin
      if (chance(8))
        index = entry_in_use();
      ram_cycle(chance(12), chance(50) ? index : entry_in_use(), index, chance(1));
    end
    ram_report("random traffic");

    // drain
    repeat (4)
      ram_cycle(1'b0, random32(), index);
    ram_checking = 1'b0;
  endtask

  // run both parts side by side

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("clock_gates_tb: LMS error path gates and weight memory gating, scan_en low unless stated");

    fork
      loop_test();
      ram_test();
    join
    @(negedge clk);
    @(negedge clk);

    // rises per gate
    $display("clock_gates_tb: loop, %0d cycles compared, %0d of them with scan_en high", loop_cycles, scan_cycles);
    for (int gate = 0; gate < GATES; gate++)
      $display("clock_gates_tb:   %s: %0d rises, %0d expected", gate_name(gate), counted_rises[gate],
               expected_opens[gate]);
    $display("clock_gates_tb: memory, %0d cycles compared, weight_hold high for %0d writes and %0d re-reads",
             ram_cycles, write_holds, reread_holds);
    $display("clock_gates_tb:   loading reads %0d of a new address, %0d after a write, %0d after a reset",
             new_reads, reads_after_write, reads_after_reset);
    $display("clock_gates_tb:   %0d reads compared, %0d weight register words compared, %0d writes found in the SRAM",
             reads_compared, weight_compared, writes_found);
    $display("clock_gates_tb:   write data gate opened %0d times, A_DIN changed %0d times", data_opens, data_changes);

    // every kind of event must have been met
    check(scan_cycles > 0 && loop_cycles > scan_cycles, "the loop ran no scan or no functional cycles");
    for (int gate = 0; gate < GATES; gate++)
      check(expected_opens[gate] > scan_cycles && expected_opens[gate] < loop_cycles,
            $sformatf("%s was never both open and closed in functional cycles", gate_name(gate)));
    check(write_holds > 0 && reread_holds > 0 && new_reads > 0 && reads_after_write > 0 && reads_after_reset > 0,
          "the memory traffic missed a kind of hold or load");
    check(reads_compared > 0 && weight_compared > 0 && writes_found > 0 && data_changes > 0,
          "the memory traffic compared no read, weight or write");
    $display("clock_gates_tb: %0d checks, %0d errors", checks, errors);

    if (errors == 0) begin
      $display("CLOCK GATES PASS");
    end else begin
      $error("%0d of %0d checks failed", errors, checks);
      $display("CLOCK GATES FAIL");
    end
    $finish;
  end

endmodule
