// Channel weight hold test

`timescale 1ns/1ps

module channel_hold_tb;

  localparam real HALF_PERIOD = 3.125;
  localparam int FOLLOW_CYCLES = 200;
  localparam int HOLD_LOADS = 24;
  localparam int HOLD_LENGTH = 5;
  localparam int MIXED_CYCLES = 400;
  localparam int DRAIN_CYCLES = 4;
  localparam int ERROR_PRINT_LIMIT = 20;

  // contributions, exact in 18 bits
  localparam int CONTRIB_MAX = 131071;
  localparam int CONTRIB_MIN = -131072;

  logic clk = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  // functional mode, every input known from time 0
  logic scan_en = 1'b0;
  logic [31:0] sample = '0;
  logic [63:0] weight_in = '0;
  logic weight_hold = 1'b0;
  logic [63:0] weight;
  logic [71:0] contrib;

  xpic_channel dut (
    .clk         (clk),
    .scan_en     (scan_en),
    .sample      (sample),
    .weight_in   (weight_in),
    .weight_hold (weight_hold),
    .weight      (weight),
    .contrib     (contrib)
  );

  // results
  longint checks = 0;
  longint errors = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("channel_hold_tb: ERROR [%t] %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      error(message);
  endfunction

  // reference contribution
  // co = w_ch·H + w_cv·V and cross = w_xh·H + w_xv·V in Q4.14, packed as
  // {cross_q, cross_i, co_q, co_i}. The sample word is {V_Q, V_I, H_Q, H_I} and the
  // weight word {w_xv, w_xh, w_cv, w_ch}, each weight {imaginary, real}.
  function automatic int part(logic [63:0] word, int index);
    return int'(signed'(word[8*index +: 8]));
  endfunction

  function automatic logic [17:0] narrow(int value, string name);
    if (value < CONTRIB_MIN || value > CONTRIB_MAX)
      error($sformatf("reference %s = %0d is outside 18 bits", name, value));
    return 18'(value);
  endfunction

  function automatic logic [71:0] contribution(logic [31:0] sample_word, logic [63:0] weight_word);
    int h_re;
    int h_im;
    int v_re;
    int v_im;
    int co_re;
    int co_im;
    int cross_re;
    int cross_im;
    h_re = part(64'(sample_word), 0);
    h_im = part(64'(sample_word), 1);
    v_re = part(64'(sample_word), 2);
    v_im = part(64'(sample_word), 3);
    co_re = part(weight_word, 0) * h_re - part(weight_word, 1) * h_im
          + part(weight_word, 2) * v_re - part(weight_word, 3) * v_im;
    co_im = part(weight_word, 0) * h_im + part(weight_word, 1) * h_re
          + part(weight_word, 2) * v_im + part(weight_word, 3) * v_re;
    cross_re = part(weight_word, 4) * h_re - part(weight_word, 5) * h_im
             + part(weight_word, 6) * v_re - part(weight_word, 7) * v_im;
    cross_im = part(weight_word, 4) * h_im + part(weight_word, 5) * h_re
             + part(weight_word, 6) * v_im + part(weight_word, 7) * v_re;
    return {narrow(cross_im, "cross_q"), narrow(cross_re, "cross_i"), narrow(co_im, "co_q"), narrow(co_re, "co_i")};
  endfunction

  // expected contributions, one entry a register stage
  // The input and weight registers load at the edge that ends a cycle, the products
  // one edge later and the contributions one more, so after the edge that ends
  // cycle n the port shows the contribution of the inputs of cycle n - 2.
  logic [63:0] held_weight = '0;
  bit held_known = 1'b0;
  logic [71:0] expected [3];
  bit expected_known [3] = '{1'b0, 1'b0, 1'b0};
  bit expected_held [3] = '{1'b0, 1'b0, 1'b0};
  longint cycle = 0;
  longint hold_cycles = 0;
  longint changed_in_hold = 0;
  longint compared = 0;
  longint held_compared = 0;

  always @(posedge clk) begin
    cycle++;
    if (weight_hold) begin
      hold_cycles++;
      if (held_known && weight_in !== held_weight)
        changed_in_hold++;
    end else begin
      held_weight = weight_in;
      held_known = !$isunknown(weight_in);
    end
    for (int stage = 2; stage > 0; stage--) begin
      expected[stage] = expected[stage - 1];
      expected_known[stage] = expected_known[stage - 1];
      expected_held[stage] = expected_held[stage - 1];
    end
    expected_known[0] = held_known && !$isunknown(sample);
    expected[0] = expected_known[0] ? contribution(sample, held_weight) : 'x;
    expected_held[0] = weight_hold;
  end

  // compare at the falling edge, between the register updates
  always @(negedge clk) begin
    if (held_known) begin
      check(weight === held_weight, $sformatf("cycle %0d: weight output %h, expected %h", cycle, weight, held_weight));
    end
    if (expected_known[2]) begin
      compared++;
      if (expected_held[2])
        held_compared++;
      check(contrib === expected[2],
            $sformatf("cycle %0d: contrib %h, expected %h%s", cycle, contrib, expected[2],
                      expected_held[2] ? ", the weight changed under weight_hold" : ""));
    end
  end

  // random words from a fixed generator
  logic [31:0] random_state = 32'h1357_9bdf;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // drive one cycle's inputs, called just after a falling edge
  task automatic drive(input logic [31:0] sample_word, input logic [63:0] weight_word, input bit hold);
    sample = sample_word;
    weight_in = weight_word;
    weight_hold = hold;
  endtask

  // a weight word that differs from the held one in every byte
  function automatic logic [63:0] other_weight(logic [63:0] avoid);
    logic [63:0] word;
    word = {random32(), random32()};
    for (int index = 0; index < 8; index++)
      if (word[8*index +: 8] == avoid[8*index +: 8])
        word[8*index +: 8] = ~word[8*index +: 8];
    return word;
  endfunction

  // directed pairs
  // The first two expected words are worked out by hand from the interface's
  // definition, so that they check the reference as well.
  localparam logic [31:0] FULL_SCALE_SAMPLE = 32'h8080_8080;
  localparam logic [63:0] FULL_SCALE_WEIGHT = 64'h8080_8080_8080_8080;
  localparam logic [71:0] FULL_SCALE_CONTRIB = {18'sd65536, 18'sd0, 18'sd65536, 18'sd0};
  localparam logic [31:0] HALF_SAMPLE = 32'hc000_0040;
  localparam logic [63:0] HALF_WEIGHT = 64'h8000_8000_4000_0040;
  localparam logic [71:0] HALF_CONTRIB = {-18'sd8192, -18'sd8192, 18'sd0, 18'sd8192};
  localparam int PAIRS = 6;
  localparam logic [31:0] PAIR_SAMPLES [PAIRS] = '{FULL_SCALE_SAMPLE, HALF_SAMPLE, 32'h7f7f_7f7f, 32'h807f_807f,
                                                   32'h0000_0001, 32'h7f80_7f80};
  localparam logic [63:0] PAIR_WEIGHTS [PAIRS] = '{FULL_SCALE_WEIGHT, HALF_WEIGHT, 64'h8080_8080_8080_8080,
                                                   64'h7f7f_7f7f_7f7f_7f7f, 64'h0102_0304_0506_0708,
                                                   64'h807f_807f_807f_807f};

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("channel_hold_tb: one channel in functional mode, contributions checked three edges after their inputs");

    // check the reference against the hand-worked words
    check(contribution(FULL_SCALE_SAMPLE, FULL_SCALE_WEIGHT) === FULL_SCALE_CONTRIB,
          "reference differs from the full-scale word worked by hand");
    check(contribution(HALF_SAMPLE, HALF_WEIGHT) === HALF_CONTRIB,
          "reference differs from the half-scale word worked by hand");

    // directed pairs, weight_hold low
    for (int index = 0; index < PAIRS; index++) begin
      @(negedge clk);
      drive(PAIR_SAMPLES[index], PAIR_WEIGHTS[index], 1'b0);
    end
    $display("channel_hold_tb: [%t] %0d directed sample and weight pairs driven", $realtime, PAIRS);

    // new weights every cycle, weight_hold low
    for (int index = 0; index < FOLLOW_CYCLES; index++) begin
      @(negedge clk);
      drive(random32(), {random32(), random32()}, 1'b0);
    end
    $display("channel_hold_tb: [%t] %0d cycles with a new weight each, %0d contributions compared so far",
             $realtime, FOLLOW_CYCLES, compared);

    // load a weight, then hold it while weight_in changes in every byte
    for (int load = 0; load < HOLD_LOADS; load++) begin
      logic [63:0] loaded;
      loaded = {random32(), random32()};
      @(negedge clk);
      drive(random32(), loaded, 1'b0);
      for (int index = 0; index < HOLD_LENGTH; index++) begin
        @(negedge clk);
        drive(random32(), other_weight(loaded), 1'b1);
      end
    end
    $display("channel_hold_tb: [%t] %0d loads, each held for %0d cycles against a changed weight_in",
             $realtime, HOLD_LOADS, HOLD_LENGTH);

    // holds of random length, one cycle in three
    // The weight is drawn after the falling edge, when held_weight already holds the
    // word that the last rising edge loaded.
    for (int index = 0; index < MIXED_CYCLES; index++) begin
      @(negedge clk);
      drive(random32(), other_weight(held_weight), (random32() % 3) == 0);
    end
    $display("channel_hold_tb: [%t] %0d cycles of random holds", $realtime, MIXED_CYCLES);

    // drain the pipeline
    for (int index = 0; index < DRAIN_CYCLES; index++) begin
      @(negedge clk);
      drive(random32(), {random32(), random32()}, 1'b0);
    end

    // every hold must have met a changed weight_in and been compared
    $display("channel_hold_tb: %0d cycles, %0d with weight_hold high, %0d of those with weight_in changed",
             cycle, hold_cycles, changed_in_hold);
    $display("channel_hold_tb: %0d contributions compared, %0d from a held weight, %0d checks, %0d errors",
             compared, held_compared, checks, errors);
    check(hold_cycles > 0 && changed_in_hold == hold_cycles && held_compared == hold_cycles,
          "not every hold cycle met a changed weight_in and was compared");
    if (errors == 0) begin
      $display("CHANNEL HOLD PASS");
    end else begin
      $error("%0d of %0d checks failed", errors, checks);
      $display("CHANNEL HOLD FAIL");
    end
    $finish;
  end

endmodule
