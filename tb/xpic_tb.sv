// XPIC top-level testbench

`timescale 1ns/1ps

module xpic_tb;
  import xpic_bench_pkg::*;

  localparam int RING = 256;
  localparam int ACK_LIMIT = 64;
  localparam int ERROR_PRINT_LIMIT = 20;
  localparam real SLOW_SMP_PERIOD = 16.0;

  // clocks and resets
  real smp_period = 6.25;
  real cfg_period = 20.0;
  realtime cfg_resume_time = 0;
  realtime reset_assert_time = 0;
  realtime reset_release_time = 0;
  logic clk_smp = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  // ports
  logic [32*CHANNELS-1:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic [3:0] pilot_data = '0;
  logic pilot_valid = 1'b0;
  logic [47:0] dem_data;
  logic dem_valid;
  logic dem_early_valid;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0] scan_out;
  logic test_mode = 1'b0;

  xpic dut (
    .clk_smp        (clk_smp),
    .rst_smp_n      (rst_smp_n),
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .adc_data       (adc_data),
    .adc_valid      (adc_valid),
    .pilot_data     (pilot_data),
    .pilot_valid    (pilot_valid),
    .dem_data       (dem_data),
    .dem_valid      (dem_valid),
    .dem_early_valid(dem_early_valid),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // results

  string test_name = "workload";
  string case_folder = "tests/cases";
  int unsigned seed = 1;
  longint checks = 0;
  longint errors = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= ERROR_PRINT_LIMIT)
        $display("xpic_tb: ERROR [%0t] %s", $realtime, message);
    end
  endfunction

  task automatic finish_run();
    $display("xpic_tb: %s done, %0d checks, %0d errors", test_name, checks, errors);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d of %0d checks failed", errors, checks);
    end
    $finish;
  endtask

  // own generator, so that every simulator draws the same sequence
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic logic [63:0] random_word(int limit);
    logic [63:0] word;
    for (int b = 0; b < 8; b++)
      word[8*b +: 8] = 8'(random_range(-limit, limit));
    return word;
  endfunction

  // sample side: stimulus, history and output checks

  localparam int MODE_IDLE = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_VECTOR = 2;

  int stimulus_mode = MODE_IDLE;
  int valid_percent = 100;
  int pilot_percent = 0;
  bit check_model = 1'b0;
  bit relax_output = 1'b0;

  longint smp_cycle = -1;
  realtime smp_edge_time [RING];

  // queued samples go first in any mode: {pilot_valid, pilot, valid, data}
  typedef struct {
    logic [32*CHANNELS-1:0] data;
    logic valid;
    logic [3:0] pilot;
    logic pilot_valid;
    int tag;
  } stimulus_t;
  stimulus_t stimulus_queue [$];

  // per-cycle history
  logic [32*CHANNELS-1:0] history_data [RING];
  logic history_valid [RING];
  logic [3:0] history_pilot [RING];
  logic history_pilot_valid [RING];
  weight_set_t history_set [RING];
  weight_set_t history_alternative [RING];
  bit history_has_alternative [RING];
  bit history_reset [RING];
  int history_tag [RING];

  // loop measurement log: tag of each output and whether it left the identity expectation
  bit measure_enable = 1'b0;
  int measure_tag [$];
  bit measure_differs [$];

  // weights the scoreboard accepts for samples presented now
  weight_set_t current_set;
  weight_set_t alternative_set;
  bit alternative_valid = 1'b0;
  longint alternative_until = -1;

  // reset tracking of the sample domain
  bit smp_reset_seen = 1'b1;

  // output tracking
  logic [47:0] last_output = '0;
  bit output_known = 1'b0;

  // LMS model of the bench, used with freeze set or in the loop measurement
  lms_state_t model_state;
  bit model_freeze = 1'b1;
  longint model_amplitude = 0;
  int model_step = 15;
  typedef struct {
    longint sample;
    lms_state_t state;
  } pending_update_t;
  pending_update_t pending_updates [$];
  logic [47:0] model_expected [RING];

  // every coefficient state the model passes through, for reads during adaptation
  bit state_log_enable = 1'b0;
  lms_state_t state_log [$];
  logic [47:0] model_identity [RING];

  // switch log for the pointing checks: 1 old only, 2 new only, 3 both
  bit switch_log_enable = 1'b0;
  longint switch_log_sample [$];
  int switch_log_kind [$];
  logic [47:0] switch_log_output [$];
  logic [32*CHANNELS-1:0] switch_log_data [$];

  // vectors
  logic [ADC_BITS+63:0] stream_records [$];
  longint stream_index = -1;
  bit vector_request = 1'b0;
  bit vector_done = 1'b0;
  logic [47:0] stream_dem_data [$];
  longint stream_adc_count = 0;
  longint stream_dem_count = 0;
  bit stream_dem_seen [$];

  function automatic int slot(longint cycle);
    return int'(cycle % RING);
  endfunction

  function automatic void next_stimulus(output stimulus_t stimulus);
    logic [ADC_BITS+63:0] record;
    if (stimulus_mode == MODE_VECTOR && stream_index >= 0 && stream_index < stream_records.size()) begin
      record = stream_records[stream_index];
      stimulus.data = record[ADC_BITS-1:0];
      stimulus.valid = record[ADC_BITS];
      stimulus.pilot = record[ADC_BITS+7:ADC_BITS+4];
      stimulus.pilot_valid = record[ADC_BITS+8];
      stimulus.tag = int'(stream_index);
      return;
    end
    if (stimulus_queue.size() > 0) begin
      stimulus = stimulus_queue.pop_front();
      return;
    end
    for (int w = 0; w < CHANNELS; w++)
      stimulus.data[32*w +: 32] = random32();
    stimulus.valid = (stimulus_mode == MODE_RANDOM) && (random_range(1, 100) <= valid_percent);
    stimulus.pilot = 4'(random32());
    stimulus.pilot_valid = (stimulus_mode == MODE_RANDOM) && (random_range(1, 100) <= pilot_percent);
    stimulus.tag = -1;
  endfunction

  // drive the inputs of this cycle and keep them
  task automatic drive_cycle();
    stimulus_t stimulus;
    int s;
    s = slot(smp_cycle);
    if (alternative_valid && alternative_until >= 0 && smp_cycle >= alternative_until) begin
      alternative_valid = 1'b0;
      alternative_until = -1;
    end
    next_stimulus(stimulus);
    adc_data = stimulus.data;
    adc_valid = stimulus.valid;
    pilot_data = stimulus.pilot;
    pilot_valid = stimulus.pilot_valid;
    history_data[s] = stimulus.data;
    history_valid[s] = stimulus.valid;
    history_pilot[s] = stimulus.pilot;
    history_pilot_valid[s] = stimulus.pilot_valid;
    history_tag[s] = stimulus.tag;
    history_set[s] = current_set;
    history_alternative[s] = alternative_set;
    history_has_alternative[s] = alternative_valid;
    if (stream_index >= 0 && stimulus_mode == MODE_VECTOR && stream_index < stream_records.size() && stimulus.valid)
      stream_adc_count++;
  endtask

  function automatic bit reset_between(longint first, longint last);
    for (longint c = first; c <= last; c++)
      if (c < 0 || history_reset[slot(c)])
        return 1'b1;
    return 1'b0;
  endfunction

  // expected output of sample m from the bench's LMS model
  function automatic void model_step_sample(longint m, bit cut);
    longint s [2][2];
    longint y [2][2];
    int ms;
    ms = slot(m);
    while (pending_updates.size() > 0 && pending_updates[0].sample <= m - LMS_LOOP)
      model_state = pending_updates.pop_front().state;
    sample_sums(history_set[ms], history_data[ms], s);
    canceller(model_state, s, y);
    model_expected[ms] = pack_output(y);
    model_identity[ms] = expected_output(history_set[ms], history_data[ms], identity_state());
    if (history_valid[ms] && history_pilot_valid[slot(m + 6)] && !model_freeze && !cut) begin
      pending_update_t update;
      lms_state_t base;
      // the update applies on top of every earlier one still in flight
      base = (pending_updates.size() > 0) ? pending_updates[$].state : model_state;
      update.sample = m;
      update.state = lms_update(base, s, y, history_pilot[slot(m + 6)], model_amplitude, model_step);
      pending_updates.push_back(update);
      if (state_log_enable)
        state_log.push_back(update.state);
    end
  endfunction

  task automatic check_model_outputs();
    longint m;
    longint early_m;
    bit cut;
    bit settling;
    bit expect_valid;
    logic [47:0] expected_a;
    logic [47:0] expected_b;
    bit match_a;
    bit match_b;
    int ms;

    m = smp_cycle - SAMPLE_LATENCY;
    ms = slot(m);

    // valid
    cut = reset_between(m, smp_cycle);
    settling = (m < 2) || history_reset[slot(m - 1)] || history_reset[slot(m - 2)];
    expect_valid = history_valid[ms] && !cut;
    if (cut)
      check(dem_valid === 1'b0, $sformatf("cycle %0d: dem_valid %b for a sample cut by rst_smp_n", smp_cycle, dem_valid));
    else if (!settling)
      check(dem_valid === expect_valid, $sformatf("cycle %0d: dem_valid %b, expected %b", smp_cycle, dem_valid, expect_valid));

    if (m >= 0)
      model_step_sample(m, cut);

    // data
    if (dem_valid === 1'b1) begin
      expected_a = model_expected[ms];
      expected_b = expected_output(history_alternative[ms], history_data[ms], identity_state());
      match_a = (dem_data === expected_a);
      match_b = history_has_alternative[ms] && (dem_data === expected_b);
      if (relax_output)
        ;
      else if (history_has_alternative[ms])
        check(match_a || match_b, $sformatf("cycle %0d: dem_data %h, expected %h (new weights) or %h (old weights)",
                                            smp_cycle, dem_data, expected_a, expected_b));
      else
        check(match_a, $sformatf("cycle %0d: dem_data %h, expected %h", smp_cycle, dem_data, expected_a));
      if (switch_log_enable) begin
        switch_log_sample.push_back(m);
        switch_log_kind.push_back((match_a && match_b) ? 3 : (match_a ? 2 : (match_b ? 1 : 0)));
        switch_log_output.push_back(dem_data);
        switch_log_data.push_back(history_data[ms]);
      end
      if (measure_enable) begin
        measure_tag.push_back(history_tag[ms]);
        measure_differs.push_back(dem_data !== model_identity[ms]);
      end
    end else if (output_known) begin
      check(dem_data === last_output, $sformatf("cycle %0d: dem_data changed from %h to %h without dem_valid (sample %0d, valid %b, its output %h)",
                                                smp_cycle, last_output, dem_data, m, history_valid[ms],
                                                expected_output(history_set[ms], history_data[ms], identity_state())));
    end

    // early valid
    early_m = smp_cycle - (SAMPLE_LATENCY - EARLY_LEAD);
    cut = reset_between(early_m, smp_cycle);
    settling = (early_m < 2) || history_reset[slot(early_m - 1)] || history_reset[slot(early_m - 2)];
    if (cut)
      check(dem_early_valid === 1'b0, $sformatf("cycle %0d: dem_early_valid %b for a sample cut by rst_smp_n", smp_cycle, dem_early_valid));
    else if (!settling)
      check(dem_early_valid === history_valid[slot(early_m)],
            $sformatf("cycle %0d: dem_early_valid %b, expected %b", smp_cycle, dem_early_valid, history_valid[slot(early_m)]));
  endtask

  task automatic check_vector_outputs();
    logic [ADC_BITS+63:0] record;
    bit expected_valid;
    bit expected_early;
    logic [47:0] expected_data;
    if (stream_index < 0 || stream_index >= stream_records.size())
      return;
    record = stream_records[stream_index];
    expected_valid = record[ADC_BITS+12];
    expected_early = record[ADC_BITS+13];
    expected_data = record[ADC_BITS+63:ADC_BITS+16];
    check(dem_valid === expected_valid && dem_early_valid === expected_early && dem_data === expected_data,
          $sformatf("stream cycle %0d: dem_valid %b dem_early_valid %b dem_data %h, expected %b %b %h",
                    stream_index, dem_valid, dem_early_valid, dem_data, expected_valid, expected_early, expected_data));
    stream_dem_seen.push_back(dem_valid === 1'b1);
    stream_dem_data.push_back(dem_data);
    if (dem_valid === 1'b1)
      stream_dem_count++;
  endtask

  // cycle engine: drive after the edge, sample just before the next one
  initial begin : sample_engine
    bit reset_at_start;
    wait (smp_cycle == 0);
    forever begin
      smp_reset_seen = !rst_smp_n;
      reset_at_start = smp_reset_seen;
      #(smp_period * 0.2);
      if (vector_request) begin
        stream_index = 0;
        stimulus_mode = MODE_VECTOR;
        vector_request = 1'b0;
      end
      drive_cycle();
      #(smp_period * 0.6);

      // Judge the outputs as before a reset asserted in this same time step
      // Its asynchronous clear reaches them only after this check, so the reset
      // counts from the next cycle.
      if (!rst_smp_n && reset_assert_time == $realtime) begin
        history_reset[slot(smp_cycle)] = reset_at_start;
      end else begin
        history_reset[slot(smp_cycle)] = smp_reset_seen || !rst_smp_n;
        if (!rst_smp_n) begin
          last_output = '0;
          output_known = 1'b1;
        end
      end
      if (!test_mode)
        check(scan_out === 8'h00, $sformatf("cycle %0d: scan_out %h in functional mode", smp_cycle, scan_out));
      if (stimulus_mode == MODE_VECTOR)
        check_vector_outputs();
      else if (check_model)
        check_model_outputs();
      if (dem_valid === 1'b1) begin
        last_output = dem_data;
        output_known = 1'b1;
      end
      @(posedge clk_smp);
      if (stimulus_mode == MODE_VECTOR && stream_index >= 0) begin
        stream_index++;
        if (stream_index >= stream_records.size()) begin
          stimulus_mode = MODE_IDLE;
          stream_index = -1;
          vector_done = 1'b1;
        end
      end
    end
  end

  always @(posedge clk_smp) begin
    smp_cycle <= smp_cycle + 1;
    smp_edge_time[slot(smp_cycle + 1)] <= $realtime;
  end

  always @(negedge rst_smp_n) begin
    smp_reset_seen = 1'b1;
    model_state = identity_state();
    pending_updates.delete();
    model_freeze = 1'b1;
    model_step = 15;
    model_amplitude = 0;
  end

  // register port master

  realtime request_time = 0;
  realtime acknowledge_time = 0;
  bit acknowledge_seen = 1'b0;
  event request_raised;

  // clk_cfg cycles that the master keeps cfg_req high after cfg_ack, 0 for one or two at random
  int request_hold = 0;

  // shortest and longest transfer from cfg_req to cfg_ack, in clk_cfg cycles
  real transfer_cycles_min = -1.0;
  real transfer_cycles_max = 0.0;

  // a transfer: completed is 0 when rst_cfg_n cut it before cfg_ack was seen
  task automatic cfg_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit completed);
    int waited;
    real cycles;
    completed = 1'b0;
    acknowledge_seen = 1'b0;
    rdata = 'x;

    // start on a clk_cfg cycle with the port idle
    @(negedge clk_cfg);
    waited = 0;
    while (!rst_cfg_n || cfg_ack !== 1'b0) begin
      @(negedge clk_cfg);
      waited++;
      if (waited > ACK_LIMIT) begin
        check(1'b0, $sformatf("register port: cfg_ack stuck high before a transfer to %h", address));
        return;
      end
    end
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    request_time = $realtime;
    -> request_raised;

    // wait for the acknowledge
    waited = 0;
    forever begin
      @(negedge clk_cfg or negedge rst_cfg_n);
      if (!rst_cfg_n) begin
        cfg_req = 1'b0;
        return;
      end
      if (cfg_ack === 1'b1)
        break;
      waited++;
      if (waited > ACK_LIMIT) begin
        check(1'b0, $sformatf("register port: no cfg_ack within %0d cycles for %s of %h",
                              ACK_LIMIT, write ? "a write" : "a read", address));
        cfg_req = 1'b0;
        return;
      end
    end
    rdata = cfg_rdata;
    acknowledge_time = $realtime - cfg_period / 2.0;
    acknowledge_seen = 1'b1;
    completed = 1'b1;
    cycles = (acknowledge_time - request_time) / cfg_period;
    if (transfer_cycles_min < 0.0 || cycles < transfer_cycles_min)
      transfer_cycles_min = cycles;
    if (cycles > transfer_cycles_max)
      transfer_cycles_max = cycles;

    // lower the request one or two cycles later, then wait for cfg_ack to fall
    repeat ((request_hold > 0) ? request_hold : 1 + random_range(0, 1)) begin
      @(negedge clk_cfg or negedge rst_cfg_n);
      if (!rst_cfg_n) begin
        cfg_req = 1'b0;
        return;
      end
    end
    cfg_req = 1'b0;
    waited = 0;
    forever begin
      @(negedge clk_cfg or negedge rst_cfg_n);
      if (!rst_cfg_n)
        return;
      if (cfg_ack === 1'b0)
        break;
      waited++;
      if (waited > ACK_LIMIT) begin
        check(1'b0, $sformatf("register port: cfg_ack did not fall for %h", address));
        return;
      end
    end
  endtask

  // port monitor
  logic previous_ack = 1'b0;
  logic [31:0] previous_rdata = '0;
  bit smp_reset_at_cfg_edge = 1'b0;
  bit cfg_request_at_edge = 1'b0;

  realtime smp_reset_assert_time = 0;

  always @(negedge rst_smp_n)
    smp_reset_assert_time = $realtime;

  // clk_cfg edges since each reset ended
  // An edge in the same time step as the release counts, so the bound errs towards
  // passing whichever way the simulator orders the two.
  localparam int RELEASE_ACK_EDGES = 9;

  realtime cfg_reset_assert_time = 0;
  realtime last_cfg_edge_time = -1.0;
  int edges_after_cfg_release = 1000;
  int edges_after_smp_release = 1000;

  always @(negedge rst_cfg_n)
    cfg_reset_assert_time = $realtime;

  always @(posedge rst_cfg_n)
    edges_after_cfg_release = (clk_cfg && last_cfg_edge_time == $realtime) ? 1 : 0;

  always @(posedge rst_smp_n)
    edges_after_smp_release = (clk_cfg && last_cfg_edge_time == $realtime) ? 1 : 0;

  always @(posedge clk_cfg) begin
    last_cfg_edge_time = $realtime;
    if (edges_after_cfg_release < 1000)
      edges_after_cfg_release++;
    if (edges_after_smp_release < 1000)
      edges_after_smp_release++;
  end

  // cfg_ack may still rise for an access that the sample side acknowledged just before its reset
  always @(posedge clk_cfg) begin
    smp_reset_at_cfg_edge = !rst_smp_n && ($realtime - smp_reset_assert_time > 3.0 * cfg_period);
    cfg_request_at_edge = cfg_req;
  end

  always @(negedge clk_cfg) begin
    if (!rst_cfg_n) begin
      check(cfg_ack === 1'b0, "register port: cfg_ack high during rst_cfg_n");
    end else if (cfg_ack === 1'b1 && previous_ack !== 1'b1) begin
      check(cfg_request_at_edge === 1'b1, "register port: cfg_ack rose without a request");
      check(!smp_reset_at_cfg_edge, "register port: cfg_ack rose while rst_smp_n was asserted");
      // check the release delay for a request raised after a reset asserted
      // Each reset ends two edges after its pin rises, and the ready flag passes two more
      // flops, and the port opens one edge after the flag, so the request is taken at
      // the sixth clk_cfg edge at the earliest. The four cycles of a transfer, that one
      // included, then end at the ninth.
      if (!test_mode && rst_cfg_n && request_time > cfg_reset_assert_time && cfg_reset_assert_time > 0)
        check(edges_after_cfg_release >= RELEASE_ACK_EDGES,
              $sformatf("register port: cfg_ack rose at clk_cfg edge %0d after rst_cfg_n ended, not before edge %0d",
                        edges_after_cfg_release, RELEASE_ACK_EDGES));
      if (!test_mode && rst_smp_n && request_time > smp_reset_assert_time && smp_reset_assert_time > 0)
        check(edges_after_smp_release >= RELEASE_ACK_EDGES,
              $sformatf("register port: cfg_ack rose at clk_cfg edge %0d after rst_smp_n ended, not before edge %0d",
                        edges_after_smp_release, RELEASE_ACK_EDGES));
    end else if (cfg_ack === 1'b1 && previous_ack === 1'b1) begin
      check(cfg_rdata === previous_rdata, "register port: cfg_rdata changed while cfg_ack was high");
    end
    check(cfg_ack === 1'b0 || cfg_ack === 1'b1, "register port: cfg_ack unknown");
    previous_ack = cfg_ack;
    previous_rdata = cfg_rdata;
  end

  // shadow state of the register map and the SRAMs

  logic [7:0] shadow_pointing = '0;
  logic [3:0] shadow_step = 4'd15;
  logic shadow_freeze = 1'b1;
  logic [11:0] shadow_amplitude = '0;
  logic [31:0] shadow_low = '0;
  logic [31:0] shadow_high = '0;
  bit shadow_staging_known = 1'b0;
  logic [63:0] sram_shadow [CHANNELS][256];

  function automatic weight_set_t entry_set(logic [7:0] entry);
    weight_set_t weights;
    for (int c = 0; c < CHANNELS; c++)
      weights[64*c +: 64] = sram_shadow[c][entry];
    return weights;
  endfunction

  function automatic void clear_shadow_after_smp_reset();
    shadow_pointing = '0;
    shadow_step = 4'd15;
    shadow_freeze = 1'b1;
    shadow_amplitude = '0;
  endfunction

  function automatic logic [31:0] shadow_read(logic [11:0] address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_POINTING: return {24'h0, shadow_pointing};
      ADDR_STEP: return {28'h0, shadow_step};
      ADDR_CONTROL: return {31'h0, shadow_freeze};
      ADDR_AMPLITUDE: return {20'h0, shadow_amplitude};
      ADDR_LOAD_LOW: return shadow_low;
      ADDR_LOAD_HIGH: return shadow_high;
      default: return 32'h0;
    endcase
  endfunction

  // read with a check against an expected value
  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    bit completed;
    cfg_transfer(1'b0, address, 32'h0, rdata, completed);
    check(completed && rdata === expected,
          $sformatf("%s: read of %h gave %h, expected %h", what, address, rdata, expected));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] rdata);
    bit completed;
    cfg_transfer(1'b0, address, 32'h0, rdata, completed);
    check(completed, $sformatf("read of %h did not complete", address));
  endtask

  // write that keeps the shadow and the scoreboard's weights in step
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit completed;
    int channel;
    logic [7:0] entry;
    weight_set_t prior;
    prior = current_set;
    case (address)
      ADDR_POINTING: begin
        shadow_pointing = data[7:0];
        alternative_set = prior;
        alternative_until = -1;
        alternative_valid = 1'b1;
        current_set = entry_set(shadow_pointing);
      end
      ADDR_STEP: begin
        shadow_step = data[3:0];
        model_step = int'(data[3:0]);
      end
      ADDR_CONTROL: begin
        shadow_freeze = data[0];
        model_freeze = data[0];
        if (data[1]) begin
          model_state = identity_state();
          pending_updates.delete();
        end
      end
      ADDR_AMPLITUDE: begin
        shadow_amplitude = data[11:0];
        model_amplitude = longint'($signed(data[11:0]));
      end
      ADDR_LOAD_LOW: begin
        shadow_low = data;
      end
      ADDR_LOAD_HIGH: begin
        shadow_high = data;
      end
      ADDR_LOAD_COMMIT: begin
        channel = int'(data[11:8]);
        entry = data[7:0];
        if (channel < CHANNELS) begin
          sram_shadow[channel][entry] = {shadow_high, shadow_low};
          if (entry == shadow_pointing) begin
            alternative_set = prior;
            alternative_until = -1;
            alternative_valid = 1'b1;
            current_set = entry_set(shadow_pointing);
          end
        end
      end
      default: ;
    endcase
    if (address == ADDR_LOAD_LOW || address == ADDR_LOAD_HIGH)
      shadow_staging_known = 1'b1;
    cfg_transfer(1'b1, address, data, rdata, completed);
    check(completed, $sformatf("write of %h to %h did not complete", data, address));
    alternative_valid = 1'b0;
  endtask

  // stage and commit one weight word
  task automatic load_word(input int channel, input logic [7:0] entry, input logic [63:0] word);
    if (!shadow_staging_known || shadow_low !== word[31:0])
      reg_write(ADDR_LOAD_LOW, word[31:0]);
    if (!shadow_staging_known || shadow_high !== word[63:32])
      reg_write(ADDR_LOAD_HIGH, word[63:32]);
    reg_write(ADDR_LOAD_COMMIT, {20'h0, 4'(channel), entry});
  endtask

  task automatic wait_smp(int cycles);
    repeat (cycles) @(posedge clk_smp);
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) @(posedge clk_cfg);
  endtask

  // wait until every queued sample has left the pipeline
  task automatic drain();
    while (stimulus_queue.size() > 0)
      @(posedge clk_smp);
    wait_smp(SAMPLE_LATENCY + 4);
  endtask

  // SRAM read-back through the output

  // With C the identity, a channel alone with H = 127/128 returns w_ch on y1 and w_xh on y2
  // exactly for weight components within +-60, and V = 127/128 returns w_cv and w_xv.
  task automatic queue_probe_samples();
    stimulus_t stimulus;
    for (int c = 0; c < CHANNELS; c++)
      for (int part = 0; part < 2; part++) begin
        stimulus.data = '0;
        stimulus.data[32*c + 16*part +: 8] = 8'd127;
        stimulus.valid = 1'b1;
        stimulus.pilot = 4'h0;
        stimulus.pilot_valid = 1'b0;
        stimulus.tag = -1;
        stimulus_queue.push_back(stimulus);
      end
  endtask

  // probe an entry that holds its shadow word, or the alternative word at one channel
  task automatic probe_entry(input logic [7:0] entry, input int alt_channel, input logic [63:0] alt_word,
                             output int matched_alternative, output int matched_shadow);
    weight_set_t shadow_weights;
    weight_set_t alternative_weights;
    int first;
    shadow_weights = entry_set(entry);
    alternative_weights = shadow_weights;
    if (alt_channel >= 0)
      alternative_weights[64*alt_channel +: 64] = alt_word;
    reg_write(ADDR_POINTING, {24'h0, entry});
    wait_smp(WEIGHT_DELAY + 4);
    if (alt_channel >= 0) begin
      current_set = alternative_weights;
      alternative_set = shadow_weights;
      alternative_valid = 1'b1;
      alternative_until = -1;
    end
    first = switch_log_kind.size();
    switch_log_enable = 1'b1;
    queue_probe_samples();
    drain();
    switch_log_enable = 1'b0;
    matched_alternative = 0;
    matched_shadow = 0;
    for (int i = first; i < switch_log_kind.size(); i++) begin
      if (switch_log_kind[i] == 2) matched_alternative++;
      if (switch_log_kind[i] == 1) matched_shadow++;
    end
    check(switch_log_kind.size() - first == 2 * CHANNELS,
          $sformatf("probe of entry %0d: %0d outputs, expected %0d", entry, switch_log_kind.size() - first, 2 * CHANNELS));
    if (alt_channel >= 0) begin
      alternative_valid = 1'b0;
      if (matched_shadow > 0 && matched_alternative == 0)
        current_set = shadow_weights;
    end
  endtask

  // probe an entry whose shadow is exact
  task automatic probe_exact(input logic [7:0] entry, input string what);
    int only_alternative;
    int only_shadow;
    int errors_before;
    errors_before = errors;
    probe_entry(entry, -1, '0, only_alternative, only_shadow);
    if (errors == errors_before)
      $display("xpic_tb: [%0t] %s: entry %0d reads back as written", $realtime, what, entry);
  endtask

  // start-up

  realtime smp_offset;
  realtime cfg_offset;

  task automatic power_on();
    rst_smp_n = 1'b0;
    rst_cfg_n = 1'b0;
    wait_cfg(6);
    #(cfg_period * 0.37);
    rst_cfg_n = 1'b1;
    #(smp_period * (1.3 + 0.1 * random_range(0, 20)));
    rst_smp_n = 1'b1;
    wait_cfg(8);
  endtask

  // fill the entries that runs use with words the probe can read back
  task automatic preload(input int entries);
    for (int e = 0; e < entries; e++)
      for (int c = 0; c < CHANNELS; c++)
        load_word(c, 8'(e), random_word(60));
  endtask

  // random traffic and transfers for a random start state
  task automatic random_start();
    logic [31:0] rdata;
    stimulus_mode = MODE_RANDOM;
    valid_percent = random_range(50, 100);
    pilot_percent = random_range(0, 50);
    repeat (random_range(1, 4)) begin
      wait_smp(random_range(0, 40));
      read_expect(ADDR_ID, ID_VALUE, "start-up");
    end
    wait_smp(random_range(0, 17));
  endtask

  // vector cases

  typedef logic [47:0] operation_t;

  function automatic bit read_records(string path, int width, ref logic [ADC_BITS+63:0] records [$]);
    int fd;
    string line;
    logic [ADC_BITS+63:0] record;
    records.delete();
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      record = '0;
      if ($sscanf(line, "%h", record) == 1)
        records.push_back(record);
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  // replay a pre or post list through the register port
  task automatic run_operations(ref logic [ADC_BITS+63:0] operations [$], input string what);
    logic [31:0] rdata;
    bit completed;
    foreach (operations[i]) begin
      logic [3:0] op;
      logic [11:0] address;
      logic [31:0] data;
      op = operations[i][47:44];
      address = operations[i][43:32];
      data = operations[i][31:0];
      if (op == 4'd0)
        break;
      if (op == 4'd1) begin
        cfg_transfer(1'b1, address, data, rdata, completed);
        check(completed, $sformatf("%s %0d: write of %h to %h did not complete", what, i, data, address));
      end else if (op == 4'd2) begin
        cfg_transfer(1'b0, address, 32'h0, rdata, completed);
        check(completed && rdata === data,
              $sformatf("%s %0d: read of %h gave %h, expected %h", what, i, address, rdata, data));
      end else begin
        check(1'b0, $sformatf("%s %0d: unknown operation %0d", what, i, op));
      end
    end
  endtask

  logic [ADC_BITS+63:0] pre_operations [$];
  logic [ADC_BITS+63:0] post_operations [$];
  realtime stream_begin_time;
  realtime stream_end_time;

  // returns 0 when the case's files are missing
  task automatic run_case(input string name, output bit found);
    string base;
    base = {case_folder, "/", name};
    found = read_records({base, ".pre.hex"}, 48, pre_operations)
          & read_records({base, ".stream.hex"}, ADC_BITS + 64, stream_records)
          & read_records({base, ".post.hex"}, 48, post_operations);
    check(found, $sformatf("case %s: vector files missing in tests/cases", name));
    check(stream_records.size() > 0, $sformatf("case %s: empty stream", name));
    if (!found || stream_records.size() == 0)
      return;
    $display("xpic_tb: [%0t] case %s: %0d pre operations, %0d stream cycles, %0d post operations",
             $realtime, name, pre_operations.size(), stream_records.size(), post_operations.size());
    stimulus_mode = MODE_IDLE;
    run_operations(pre_operations, {name, " pre"});
    wait_smp(2 * SAMPLE_LATENCY);
    $display("xpic_tb: [%0t] case %s: pre operations done, stream starts", $realtime, name);
    vector_done = 1'b0;
    stream_adc_count = 0;
    stream_dem_count = 0;
    stream_dem_seen.delete();
    stream_dem_data.delete();
    @(posedge clk_smp);
    vector_request = 1'b1;
    stream_begin_time = $realtime;
    wait (vector_done);
    stream_end_time = $realtime;
    $display("xpic_tb: [%0t] case %s: stream done, %0d samples in, %0d out", $realtime, name,
             stream_adc_count, stream_dem_count);
    wait_smp(4);
    run_operations(post_operations, {name, " post"});
    $display("xpic_tb: [%0t] case %s: post operations done", $realtime, name);
  endtask

  // sustained throughput over the longest run of valid input samples
  task automatic report_throughput();
    int run_start;
    int run_length;
    int best_start;
    int best_length;
    int first_in;
    int first_out;
    int latency;
    int outputs;
    int percent;
    best_length = 0;
    run_length = 0;
    first_in = -1;
    first_out = -1;
    foreach (stream_records[i]) begin
      if (stream_records[i][ADC_BITS]) begin
        if (first_in < 0) first_in = i;
        if (run_length == 0) run_start = i;
        run_length++;
        if (run_length > best_length) begin
          best_length = run_length;
          best_start = run_start;
        end
      end else begin
        run_length = 0;
      end
    end
    foreach (stream_dem_seen[i])
      if (stream_dem_seen[i] && first_out < 0)
        first_out = i;
    check(first_in >= 0 && first_out >= 0, "workload: no input or no output samples");
    if (first_in < 0 || first_out < 0)
      return;
    latency = first_out - first_in;
    outputs = 0;
    for (int i = best_start + latency; i < best_start + latency + best_length && i < stream_dem_seen.size(); i++)
      if (stream_dem_seen[i])
        outputs++;
    percent = (100 * outputs + best_length / 2) / best_length;
    $display("xpic_tb: workload: %0d samples in a row from stream cycle %0d, %0d outputs in the matching window, latency %0d",
             best_length, best_start, outputs, latency);
    check(stream_dem_count == stream_adc_count,
          $sformatf("workload: %0d output samples for %0d input samples", stream_dem_count, stream_adc_count));
    check(latency == SAMPLE_LATENCY, $sformatf("workload: measured latency %0d, specified %0d", latency, SAMPLE_LATENCY));
    check(best_length >= 1000, $sformatf("workload: longest sustained input only %0d samples", best_length));
    $display("FIGURE throughput_pct %0d", percent);
    $display("FIGURE workload_start_ns %0d", longint'(stream_begin_time));
    $display("FIGURE workload_end_ns %0d", longint'(stream_end_time));
  endtask

  localparam real RESIDUAL_LIMIT = 0.01;

  // residual error power of the converged canceller, against A.p
  task automatic report_residual();
    longint amplitude;
    real power_early;
    real power_late;
    int count_early;
    int count_late;
    int total;
    int seen;
    real ratio_early;
    real ratio_late;
    amplitude = 0;
    foreach (pre_operations[i])
      if (pre_operations[i][47:44] == 4'd1 && pre_operations[i][43:32] == ADDR_AMPLITUDE)
        amplitude = longint'($signed(pre_operations[i][11:0]));
    check(amplitude != 0, "converge: no amplitude programmed in the pre operations");
    if (amplitude == 0)
      return;
    total = 0;
    foreach (stream_dem_seen[i])
      if (stream_dem_seen[i] && i >= PILOT_LEAD && stream_records[i - PILOT_LEAD][ADC_BITS+8])
        total++;
    power_early = 0.0;
    power_late = 0.0;
    count_early = 0;
    count_late = 0;
    seen = 0;
    foreach (stream_dem_seen[i]) begin
      if (stream_dem_seen[i] && i >= PILOT_LEAD && stream_records[i - PILOT_LEAD][ADC_BITS+8]) begin
        logic [3:0] pilot;
        real error_power;
        error_power = 0.0;
        pilot = stream_records[i - PILOT_LEAD][ADC_BITS+7:ADC_BITS+4];
        for (int stream = 0; stream < 2; stream++)
          for (int part = 0; part < 2; part++) begin
            longint y;
            longint e;
            y = longint'($signed(stream_dem_data[i][24*stream + 12*part +: 12]));
            e = y - pilot_reference(pilot, stream, part, amplitude);
            error_power += real'(e * e);
          end
        if (seen < total / 4) begin
          power_early += error_power;
          count_early++;
        end else if (seen >= total - total / 4) begin
          power_late += error_power;
          count_late++;
        end
        seen++;
      end
    end
    check(count_late > 0 && count_early > 0, "converge: no pilot samples to measure the residual");
    if (count_late == 0 || count_early == 0)
      return;
    // relative to the pilot power 4A^2 over the two streams
    ratio_early = power_early / count_early / (4.0 * amplitude * amplitude);
    ratio_late = power_late / count_late / (4.0 * amplitude * amplitude);
    $display("xpic_tb: converge: residual error power %.2f dB in the first quarter, %.2f dB in the last quarter",
             10.0 * $log10(ratio_early + 1.0e-12), 10.0 * $log10(ratio_late + 1.0e-12));
    check(ratio_late < RESIDUAL_LIMIT,
          $sformatf("converge: residual %.2f dB above the %.1f dB bound", 10.0 * $log10(ratio_late + 1.0e-12),
                    10.0 * $log10(RESIDUAL_LIMIT)));
    check(ratio_late < ratio_early / 10.0, "converge: residual fell by less than 10 dB over the stream");
  endtask

  // LMS loop length from the ports

  task automatic measure_lms_loop();
    stimulus_t stimulus;
    logic [63:0] word;
    int pilot_sample;
    int first_changed;
    int errors_before;
    errors_before = errors;

    // set w_ch = w_xv = 0.5 in every channel
    word = 64'h0040_0000_0000_0040;
    for (int c = 0; c < CHANNELS; c++)
      load_word(c, 8'd0, word);
    current_set = entry_set(8'd0);
    reg_write(ADDR_AMPLITUDE, 32'd32);
    reg_write(ADDR_STEP, 32'd4);
    reg_write(ADDR_CONTROL, 32'd0);
    wait_smp(8);

    // one pilot, for the sample with tag pilot_sample, among constant samples
    pilot_sample = 20;
    for (int i = 0; i < 60; i++) begin
      for (int c = 0; c < CHANNELS; c++)
        stimulus.data[32*c +: 32] = {8'd16, 8'd32, 8'd0, 8'd64};
      stimulus.valid = 1'b1;
      stimulus.pilot = 4'b0000;
      stimulus.pilot_valid = (i == pilot_sample + 6);
      stimulus.tag = i;
      stimulus_queue.push_back(stimulus);
    end
    measure_tag.delete();
    measure_differs.delete();
    check_model = 1'b1;
    measure_enable = 1'b1;
    drain();
    measure_enable = 1'b0;

    first_changed = -1;
    foreach (measure_tag[i])
      if (measure_differs[i] && first_changed < 0)
        first_changed = measure_tag[i];
    check(measure_tag.size() == 60, $sformatf("loop measurement: %0d outputs for 60 samples", measure_tag.size()));
    check(first_changed >= 0, "loop measurement: the pilot's update never reached the output");
    if (first_changed >= 0) begin
      $display("xpic_tb: loop measurement: pilot of sample %0d, first changed output from sample %0d",
               pilot_sample, first_changed);
      $display("FIGURE lms_loop_cycles %0d", first_changed - pilot_sample);
      check(first_changed - pilot_sample == LMS_LOOP,
            $sformatf("loop measurement: %0d cycles, specified %0d", first_changed - pilot_sample, LMS_LOOP));
    end

    // coefficients after the one update
    reg_write(ADDR_CONTROL, 32'd1);
    while (pending_updates.size() > 0)
      model_state = pending_updates.pop_front().state;
    for (int index = 0; index < 4; index++) begin
      read_expect(ADDR_COEF + 12'(index), coefficient_word(model_state, index), "loop measurement coefficient");
      read_expect(ADDR_ACC + 12'(2 * index), 32'(model_state.acc[index][0]), "loop measurement accumulator");
      read_expect(ADDR_ACC + 12'(2 * index + 1), 32'(model_state.acc[index][1]), "loop measurement accumulator");
    end
    if (errors == errors_before)
      $display("xpic_tb: [%0t] loop measurement and update match the specification", $realtime);
  endtask

  // register map

  task automatic check_all_registers(input string what);
    read_expect(ADDR_ID, ID_VALUE, what);
    read_expect(ADDR_POINTING, shadow_read(ADDR_POINTING), what);
    read_expect(ADDR_STEP, shadow_read(ADDR_STEP), what);
    read_expect(ADDR_CONTROL, shadow_read(ADDR_CONTROL), what);
    read_expect(ADDR_AMPLITUDE, shadow_read(ADDR_AMPLITUDE), what);
    if (shadow_staging_known) begin
      read_expect(ADDR_LOAD_LOW, shadow_low, what);
      read_expect(ADDR_LOAD_HIGH, shadow_high, what);
    end
  endtask

  task automatic check_identity(input string what);
    lms_state_t identity;
    identity = identity_state();
    for (int index = 0; index < 4; index++) begin
      read_expect(ADDR_COEF + 12'(index), coefficient_word(identity, index), what);
      read_expect(ADDR_ACC + 12'(2 * index), 32'(identity.acc[index][0]), what);
      read_expect(ADDR_ACC + 12'(2 * index + 1), 32'(identity.acc[index][1]), what);
    end
  endtask

  function automatic void start_state_log();
    state_log.delete();
    state_log.push_back(model_state);
    foreach (pending_updates[i])
      state_log.push_back(pending_updates[i].state);
    state_log_enable = 1'b1;
  endfunction

  function automatic bit state_log_has_coefficient(int index, logic [31:0] word);
    foreach (state_log[k])
      if (coefficient_word(state_log[k], index) === word)
        return 1'b1;
    return 1'b0;
  endfunction

  // register case of the model: transfers with the expected read data, then the SRAM words they leave
  // The words are read back through the output, and the bench takes the case's last
  // register values as its own, so the later checks start from them.
  logic [ADC_BITS+63:0] register_transfers [$];
  logic [ADC_BITS+63:0] register_words [$];

  task automatic run_register_case(input string what);
    logic [31:0] last_read [logic [11:0]];
    logic [11:0] read_write [6] = '{ADDR_POINTING, ADDR_STEP, ADDR_CONTROL, ADDR_AMPLITUDE, ADDR_LOAD_LOW, ADDR_LOAD_HIGH};
    int entries [$];
    int channel;
    int entry;
    longint errors_before;
    bit found;
    errors_before = errors;
    found = read_records({case_folder, "/regs.transfers.hex"}, 48, register_transfers)
          & read_records({case_folder, "/regs.sram.hex"}, 80, register_words);
    check(found && register_transfers.size() > 0 && register_words.size() > 0,
          $sformatf("%s: regs.transfers.hex or regs.sram.hex missing or empty in %s", what, case_folder));
    if (!found || register_transfers.size() == 0 || register_words.size() == 0)
      return;

    // play every transfer and compare every read
    $display("xpic_tb: [%0t] %s: %0d transfers, clk_smp %.2f ns, clk_cfg %.2f ns", $realtime, what,
             register_transfers.size() - 1, smp_period, cfg_period);
    stimulus_mode = MODE_IDLE;
    transfer_cycles_min = -1.0;
    transfer_cycles_max = 0.0;
    run_operations(register_transfers, what);
    $display("xpic_tb: [%0t] %s: transfers done, %.1f to %.1f clk_cfg cycles from cfg_req to cfg_ack, %0d errors",
             $realtime, what, transfer_cycles_min, transfer_cycles_max, errors - errors_before);

    // take the case's last register values
    foreach (register_transfers[i])
      if (register_transfers[i][47:44] == 4'd2)
        last_read[register_transfers[i][43:32]] = register_transfers[i][31:0];
    foreach (read_write[i])
      check(last_read.exists(read_write[i]), $sformatf("%s: the case never reads %h", what, read_write[i]));
    shadow_pointing = last_read[ADDR_POINTING][7:0];
    shadow_step = last_read[ADDR_STEP][3:0];
    shadow_freeze = last_read[ADDR_CONTROL][0];
    shadow_amplitude = last_read[ADDR_AMPLITUDE][11:0];
    shadow_low = last_read[ADDR_LOAD_LOW];
    shadow_high = last_read[ADDR_LOAD_HIGH];
    shadow_staging_known = 1'b1;
    model_freeze = shadow_freeze;
    model_step = int'(shadow_step);
    model_amplitude = longint'($signed(shadow_amplitude));

    // read back the SRAM words the case left
    foreach (register_words[i]) begin
      channel = int'(register_words[i][79:72]);
      entry = int'(register_words[i][71:64]);
      check(channel < CHANNELS && entry < 256, $sformatf("%s: SRAM word for channel %0d entry %0d", what, channel, entry));
      if (channel < CHANNELS && entry < 256) begin
        sram_shadow[channel][entry] = register_words[i][63:0];
        if (!(entry inside {entries}))
          entries.push_back(entry);
      end
    end
    current_set = entry_set(shadow_pointing);
    check_model = 1'b1;
    foreach (entries[i])
      probe_exact(8'(entries[i]), what);
    if (errors == errors_before)
      $display("xpic_tb: [%0t] %s: every read and %0d SRAM words match the model", $realtime, what,
               register_words.size());
  endtask

  // assert both resets, set the sample clock and release them
  task automatic restart_domains(input real period);
    stimulus_mode = MODE_IDLE;
    drain();
    rst_smp_n = 1'b0;
    rst_cfg_n = 1'b0;
    clear_shadow_after_smp_reset();
    wait_cfg(2);
    smp_period = period;
    wait_smp(6);
    #(cfg_period * 0.37);
    rst_cfg_n = 1'b1;
    #(smp_period * 1.3);
    rst_smp_n = 1'b1;
    wait_cfg(8);
  endtask

  task automatic test_regs();
    logic [11:0] unmapped [$];
    logic [31:0] patterns [4];
    logic [63:0] word;
    logic [7:0] entry;
    int errors_before;

    // reset values
    $display("xpic_tb: [%0t] regs: reset values", $realtime);
    read_expect(ADDR_ID, ID_VALUE, "ID");
    $display("xpic_tb: regs: a read takes %.1f clk_cfg cycles from cfg_req to cfg_ack",
             (acknowledge_time - request_time) / cfg_period);
    read_expect(ADDR_POINTING, 32'h0, "POINTING reset");
    read_expect(ADDR_STEP, 32'd15, "STEP reset");
    read_expect(ADDR_CONTROL, 32'h1, "CONTROL reset");
    read_expect(ADDR_AMPLITUDE, 32'h0, "AMPLITUDE reset");
    check_identity("coefficients after reset");

    // every RW register, field by field
    $display("xpic_tb: [%0t] regs: read and write", $realtime);
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hA5A5_5A5A;
    patterns[3] = random32();
    for (int p = 0; p < 4; p++) begin
      reg_write(ADDR_POINTING, patterns[p]);
      reg_write(ADDR_STEP, patterns[p]);
      reg_write(ADDR_CONTROL, patterns[p] | 32'h1);
      reg_write(ADDR_AMPLITUDE, patterns[p]);
      reg_write(ADDR_LOAD_LOW, patterns[p]);
      reg_write(ADDR_LOAD_HIGH, ~patterns[p]);
      check_all_registers($sformatf("pattern %h", patterns[p]));
    end
    for (int bit_index = 0; bit_index < 32; bit_index += 3) begin
      reg_write(ADDR_LOAD_LOW, 32'h1 << bit_index);
      reg_write(ADDR_AMPLITUDE, 32'h1 << (bit_index % 12));
      reg_write(ADDR_POINTING, 32'h1 << (bit_index % 8));
      check_all_registers($sformatf("walking one %0d", bit_index));
    end
    reg_write(ADDR_POINTING, 32'h0);

    // unmapped addresses read 0 and ignore writes
    $display("xpic_tb: [%0t] regs: unmapped and read-only addresses", $realtime);
    unmapped = '{12'h005, 12'h006, 12'h007, 12'h00B, 12'h00C, 12'h00F, 12'h014, 12'h017,
                 12'h020, 12'h021, 12'h040, 12'h100, 12'h801, 12'h802, 12'h804, 12'h808, 12'hFFF};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      read_expect(unmapped[i], 32'h0, "unmapped address");
    end
    read_expect(ADDR_LOAD_COMMIT, 32'h0, "LOAD_COMMIT read");
    check_all_registers("after unmapped writes");

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'h1234_5678);
    for (int index = 0; index < 4; index++) begin
      reg_write(ADDR_COEF + 12'(index), 32'h0123_0456);
      reg_write(ADDR_ACC + 12'(2 * index), 32'h0012_3456);
      reg_write(ADDR_ACC + 12'(2 * index + 1), 32'h0065_4321);
    end
    read_expect(ADDR_ID, ID_VALUE, "ID after a write");
    check_identity("coefficients after writes to read-only registers");
    check_all_registers("after read-only writes");

    // SRAM loads: a commit to a channel of CHANNELS or above writes nothing
    $display("xpic_tb: [%0t] regs: weight loads", $realtime);
    preload(4);
    stimulus_mode = MODE_IDLE;
    check_model = 1'b1;
    current_set = entry_set(shadow_pointing);
    for (int e = 0; e < 4; e++)
      probe_exact(8'(e), "load");
    for (int channel = CHANNELS; channel < 16; channel += 3) begin
      word = random_word(60);
      entry = 8'(random_range(0, 3));
      reg_write(ADDR_LOAD_LOW, word[31:0]);
      reg_write(ADDR_LOAD_HIGH, word[63:32]);
      reg_write(ADDR_LOAD_COMMIT, {20'h0, 4'(channel), entry});
      probe_exact(entry, $sformatf("commit to channel %0d", channel));
    end
    check_all_registers("after loads");

    // LMS from the bench's own model, then restart to the identity
    $display("xpic_tb: [%0t] regs: adaptation against the bench model, then restart", $realtime);
    errors_before = errors;
    reg_write(ADDR_POINTING, 32'd2);
    reg_write(ADDR_AMPLITUDE, 32'd40);
    reg_write(ADDR_STEP, 32'd3);
    wait_smp(8);
    reg_write(ADDR_CONTROL, 32'd0);
    valid_percent = 90;
    pilot_percent = 50;
    stimulus_mode = MODE_RANDOM;
    wait_smp(400);
    stimulus_mode = MODE_IDLE;
    drain();
    wait_smp(LMS_LOOP + 4);
    reg_write(ADDR_CONTROL, 32'd1);
    while (pending_updates.size() > 0)
      model_state = pending_updates.pop_front().state;
    for (int index = 0; index < 4; index++) begin
      read_expect(ADDR_COEF + 12'(index), coefficient_word(model_state, index), "adapted coefficient");
      read_expect(ADDR_ACC + 12'(2 * index), 32'(model_state.acc[index][0]), "adapted accumulator");
      read_expect(ADDR_ACC + 12'(2 * index + 1), 32'(model_state.acc[index][1]), "adapted accumulator");
    end
    if (errors == errors_before)
      $display("xpic_tb: [%0t] regs: coefficients after 400 cycles of adaptation match the bench model", $realtime);

    // coefficient reads during adaptation see real and imaginary parts of one update
    $display("xpic_tb: [%0t] regs: coefficient reads during adaptation", $realtime);
    reg_write(ADDR_STEP, 32'd5);
    reg_write(ADDR_CONTROL, 32'd0);
    stimulus_mode = MODE_RANDOM;
    wait_smp(50);
    for (int read = 0; read < 8; read++) begin
      int index;
      logic [31:0] rdata;
      index = read % 4;
      start_state_log();
      read_value(ADDR_COEF + 12'(index), rdata);
      wait_smp(40);
      check(state_log_has_coefficient(index, rdata),
            $sformatf("COEF %0d read %h during adaptation matches no single update", index, rdata));
      state_log_enable = 1'b0;
    end

    // freeze set with updates in flight keeps exactly the updates before some sample
    $display("xpic_tb: [%0t] regs: freeze set during adaptation", $realtime);
    relax_output = 1'b1;
    start_state_log();
    shadow_freeze = 1'b1;
    begin
      logic [31:0] rdata;
      bit completed;
      cfg_transfer(1'b1, ADDR_CONTROL, 32'd1, rdata, completed);
      check(completed, "freeze write did not complete");
    end
    wait_smp(30);
    stimulus_mode = MODE_IDLE;
    drain();
    wait_smp(LMS_LOOP + 4);
    model_freeze = 1'b1;
    state_log_enable = 1'b0;
    begin
      longint accumulators [4][2];
      logic [31:0] rdata;
      int match;
      for (int index = 0; index < 4; index++)
        for (int part = 0; part < 2; part++) begin
          read_value(ADDR_ACC + 12'(2 * index + part), rdata);
          accumulators[index][part] = longint'($signed(rdata[23:0]));
          check(rdata[31:24] === {8{rdata[23]}}, $sformatf("ACC read %h not sign-extended", rdata));
        end
      match = -1;
      foreach (state_log[k]) begin
        bit same;
        same = 1'b1;
        for (int index = 0; index < 4; index++)
          for (int part = 0; part < 2; part++)
            if (state_log[k].acc[index][part] != accumulators[index][part])
              same = 1'b0;
        if (same && match < 0)
          match = k;
      end
      check(match >= 0, $sformatf("accumulators after a freeze in flight match none of %0d update states", state_log.size()));
      if (match >= 0) begin
        $display("xpic_tb: regs: freeze kept %0d of %0d updates in flight", match, state_log.size() - 1);
        model_state = state_log[match];
      end
      pending_updates.delete();
    end
    relax_output = 1'b0;

    reg_write(ADDR_CONTROL, 32'h3);
    read_expect(ADDR_CONTROL, 32'h1, "CONTROL after restart");
    check_identity("coefficients after restart");

    // the model's register case at the stated clocks
    restart_domains(smp_period);
    run_register_case("regs case");

    // the same with clk_smp slowed to 62.5 MHz
    // Two clk_smp periods then exceed one clk_cfg period, so the acknowledge of each
    // transfer is still high when the master raises the next request, and the block
    // must wait until it has seen it fall.
    restart_domains(SLOW_SMP_PERIOD);
    run_register_case("regs case, slow clk_smp");
  endtask

  // pointing changes and loads during traffic

  // the first sample with the new weights, and where it falls against the transfer
  task automatic check_switch(input int first_log, input weight_set_t old_set, input weight_set_t new_set,
                              input int delay, input string what);
    longint last_old;
    longint first_new;
    bit found;
    bit is_old;
    bit is_new;
    last_old = -1;
    first_new = -1;
    for (int i = first_log; i < switch_log_kind.size(); i++) begin
      is_old = switch_log_output[i] === expected_output(old_set, switch_log_data[i], identity_state());
      is_new = switch_log_output[i] === expected_output(new_set, switch_log_data[i], identity_state());
      switch_log_kind[i] = (is_old && is_new) ? 3 : (is_new ? 2 : (is_old ? 1 : 0));
      check(is_old || is_new, $sformatf("%s: sample %0d matches neither the old nor the new weights",
                                        what, switch_log_sample[i]));
      if (switch_log_kind[i] == 1) begin
        last_old = switch_log_sample[i];
        check(first_new < 0, $sformatf("%s: sample %0d weighted with the old weights after the new ones",
                                       what, switch_log_sample[i]));
      end
      if (switch_log_kind[i] == 2 && first_new < 0)
        first_new = switch_log_sample[i];
    end
    check(first_new >= 0 && last_old >= 0, $sformatf("%s: no switch seen (last old %0d, first new %0d)",
                                                     what, last_old, first_new));
    if (first_new < 0 || last_old < 0)
      return;
    // W lies between the rise of cfg_req and the rise of cfg_ack, and the first new sample is presented at W + delay
    found = 1'b0;
    for (longint n = last_old + 1; n <= first_new; n++) begin
      realtime edge_at;
      edge_at = smp_edge_time[slot(n - delay)];
      if (edge_at > request_time && edge_at <= acknowledge_time)
        found = 1'b1;
    end
    check(found, $sformatf("%s: first new sample %0d presented at %0t, request %0t, acknowledge %0t", what,
                           first_new, smp_edge_time[slot(first_new)], request_time, acknowledge_time));
  endtask

  task automatic test_pointing();
    int first_log;
    logic [7:0] next;
    logic [63:0] word;
    int channel;
    weight_set_t old_set;

    preload(6);
    current_set = entry_set(shadow_pointing);
    random_start();
    check_model = 1'b1;
    valid_percent = 100;
    pilot_percent = 30;
    for (int round = 0; round < 10; round++) begin
      next = 8'(random_range(0, 5));
      if (next == shadow_pointing)
        next = 8'((next + 1) % 6);
      wait_smp(random_range(0, 11));
      old_set = current_set;
      first_log = switch_log_kind.size();
      switch_log_enable = 1'b1;
      reg_write(ADDR_POINTING, {24'h0, next});
      wait_smp(SAMPLE_LATENCY + WEIGHT_DELAY + 4);
      switch_log_enable = 1'b0;
      check_switch(first_log, old_set, current_set, WEIGHT_DELAY, $sformatf("pointing change to %0d", next));
    end
    $display("xpic_tb: [%0t] pointing: %0d pointing changes done", $realtime, 10);

    // load of the entry in use
    for (int round = 0; round < 6; round++) begin
      channel = random_range(0, CHANNELS - 1);
      word = random_word(60);
      reg_write(ADDR_LOAD_LOW, word[31:0]);
      reg_write(ADDR_LOAD_HIGH, word[63:32]);
      wait_smp(random_range(0, 11));
      old_set = current_set;
      first_log = switch_log_kind.size();
      switch_log_enable = 1'b1;
      reg_write(ADDR_LOAD_COMMIT, {20'h0, 4'(channel), shadow_pointing});
      wait_smp(SAMPLE_LATENCY + WEIGHT_DELAY + 5);
      switch_log_enable = 1'b0;
      check_switch(first_log, old_set, current_set, WEIGHT_DELAY + 1, $sformatf("load of entry %0d in use, channel %0d", shadow_pointing, channel));
    end
    $display("xpic_tb: [%0t] pointing: loads of the entry in use done", $realtime);

    // loads of other entries and of absent channels change nothing in use
    for (int round = 0; round < 4; round++) begin
      word = random_word(60);
      load_word(random_range(0, CHANNELS - 1), 8'((shadow_pointing + 1 + random_range(0, 4)) % 6), word);
      reg_write(ADDR_LOAD_COMMIT, {20'h0, 4'(CHANNELS + random_range(0, 15 - CHANNELS)), shadow_pointing});
      reg_write(ADDR_POINTING, {24'h0, shadow_pointing});
    end
    stimulus_mode = MODE_IDLE;
    drain();
    for (int e = 0; e < 6; e++)
      probe_exact(8'(e), "pointing run");
  endtask

  // resets during transfers

  localparam int RESET_SMP = 0;
  localparam int RESET_CFG = 1;
  localparam int RESET_BOTH = 2;
  localparam int KINDS = 6;

  task automatic reset_pulse(input int which, input real delay, input real smp_length);
    #(delay);
    reset_assert_time = $realtime;
    if (which != RESET_CFG) begin
      rst_smp_n = 1'b0;
      clear_shadow_after_smp_reset();
    end
    if (which != RESET_SMP)
      rst_cfg_n = 1'b0;
    fork
      if (which != RESET_CFG) begin
        #(smp_length);
        rst_smp_n = 1'b1;
      end
      if (which != RESET_SMP) begin
        #(4.0 * cfg_period);
        rst_cfg_n = 1'b1;
      end
    join
    reset_release_time = $realtime;
  endtask

  typedef struct {
    int channel;
    logic [7:0] entry;
    logic [63:0] old_word;
    logic [63:0] new_word;
    bit either;
  } commit_record_t;

  task automatic test_reset(input int which);
    string name;
    int points;
    int kind;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] prior;
    logic [31:0] reset_value;
    logic [31:0] rdata;
    logic [31:0] expected;
    bit completed;
    bit acknowledged_before;
    bit cut;
    real delay;
    commit_record_t commits [$];
    commit_record_t record;
    logic [63:0] common_word;
    int only_new;
    int only_old;

    name = (which == RESET_SMP) ? "rst_smp_n" : (which == RESET_CFG) ? "rst_cfg_n" : "both resets";

    // entries 0 and 1 hold the same words, entry 2 others, entries 16 and up one common word
    preload(1);
    for (int c = 0; c < CHANNELS; c++)
      load_word(c, 8'd1, sram_shadow[c][0]);
    for (int c = 0; c < CHANNELS; c++)
      load_word(c, 8'd2, random_word(60));
    common_word = random_word(60);
    points = 48;
    for (int point = 0; point < points; point++)
      if (point % KINDS == 4)
        for (int c = 0; c < CHANNELS; c++)
          load_word(c, 8'(16 + point), common_word);
    current_set = entry_set(shadow_pointing);
    random_start();
    check_model = 1'b1;
    valid_percent = random_range(80, 100);
    pilot_percent = 40;
    $display("xpic_tb: [%0t] %s: sweep of %0d assertion points over a transfer", $realtime, name, points);

    for (int point = 0; point < points; point++) begin
      kind = point % KINDS;

      // registers that the reset clears hold other values first
      if (shadow_step == 4'd15)
        reg_write(ADDR_STEP, 32'(random_range(4, 14)));
      if (shadow_amplitude == 12'd0)
        reg_write(ADDR_AMPLITUDE, 32'(random_range(1, 4095)));
      if (kind == 4) begin
        record.channel = point % CHANNELS;
        record.entry = 8'(16 + point);
        record.old_word = sram_shadow[record.channel][record.entry];
        record.new_word = random_word(60);
        reg_write(ADDR_LOAD_LOW, record.new_word[31:0]);
        reg_write(ADDR_LOAD_HIGH, record.new_word[63:32]);
      end

      // the transfer to cut
      case (kind)
        0: begin address = ADDR_POINTING; value = (which == RESET_CFG) ? 32'd2 : 32'd1; reset_value = 32'd0; end
        1: begin address = ADDR_STEP; value = 32'(random_range(4, 14)); reset_value = 32'd15; end
        2: begin address = ADDR_AMPLITUDE; value = 32'(random_range(1, 4095)); reset_value = 32'd0; end
        3: begin address = ADDR_LOAD_LOW; value = random32(); reset_value = shadow_low; end
        4: begin address = ADDR_LOAD_COMMIT; value = {20'h0, 4'(record.channel), record.entry}; reset_value = 32'd0; end
        default: begin address = ADDR_AMPLITUDE; value = 32'd0; reset_value = 32'd0; end
      endcase
      prior = shadow_read(address);
      if (kind == 0 && which == RESET_CFG) begin
        alternative_set = current_set;
        alternative_valid = 1'b1;
        alternative_until = -1;
        current_set = entry_set(8'd2);
      end

      delay = smp_period * (point + 0.1 * random_range(1, 9));
      acknowledge_seen = 1'b0;
      fork
        cfg_transfer(kind != 5, address, value, rdata, completed);
        begin
          @(request_raised);
          reset_pulse(which, delay, (which == RESET_SMP && point % 3 == 2) ? 16.0 * cfg_period : 4.0 * smp_period);
        end
      join
      // an acknowledge before the sample side is ready again belongs to an access made before the reset
      if (which == RESET_SMP)
        acknowledged_before = acknowledge_seen && acknowledge_time < reset_release_time + 2.0 * cfg_period;
      else
        acknowledged_before = acknowledge_seen && acknowledge_time < reset_assert_time;
      cut = !completed;

      // a read must return the value before or after the reset, as the acknowledge tells
      if (kind == 5 && completed) begin
        expected = (which == RESET_CFG || acknowledged_before) ? prior : 32'd0;
        check(rdata === expected, $sformatf("%s point %0d: read of AMPLITUDE gave %h, expected %h",
                                            name, point, rdata, expected));
      end

      // rst_cfg_n alone: issue the cut transfer again in the first cycle after the reset
      if (which == RESET_CFG && cut) begin
        cfg_transfer(kind != 5, address, value, rdata, completed);
        check(completed, $sformatf("%s point %0d: reissued transfer did not complete", name, point));
        if (kind == 5)
          check(rdata === prior, $sformatf("%s point %0d: reissued read gave %h, expected %h", name, point, rdata, prior));
        cut = 1'b0;
      end
      if (kind == 0 && which == RESET_CFG)
        alternative_valid = 1'b0;

      // state of the register after the reset
      case (kind)
        0, 1, 2: begin
          if (which == RESET_CFG)
            expected = value;
          else if (which == RESET_SMP)
            expected = acknowledged_before ? reset_value : value;
          else
            expected = reset_value;
          if (kind == 0) shadow_pointing = expected[7:0];
          if (kind == 1) shadow_step = expected[3:0];
          if (kind == 2) shadow_amplitude = expected[11:0];
          read_expect(address, expected, $sformatf("%s point %0d", name, point));
        end
        3: begin
          if (which == RESET_BOTH && cut) begin
            read_value(ADDR_LOAD_LOW, rdata);
            check(rdata === value || rdata === prior,
                  $sformatf("%s point %0d: LOAD_LOW %h, expected %h or %h", name, point, rdata, prior, value));
            shadow_low = rdata;
          end else begin
            shadow_low = value;
            read_expect(ADDR_LOAD_LOW, value, $sformatf("%s point %0d", name, point));
          end
        end
        4: begin
          record.either = (which == RESET_BOTH && cut);
          commits.push_back(record);
          if (!record.either)
            sram_shadow[record.channel][record.entry] = record.new_word;
        end
        default: read_expect(ADDR_ID, ID_VALUE, $sformatf("%s point %0d", name, point));
      endcase
      if (which != RESET_SMP)
        read_expect(ADDR_CONTROL, shadow_read(ADDR_CONTROL), $sformatf("%s point %0d", name, point));
      read_expect(ADDR_POINTING + 12'(point % 4), shadow_read(ADDR_POINTING + 12'(point % 4)),
                  $sformatf("%s point %0d", name, point));
      if (kind == 0 && which == RESET_CFG)
        reg_write(ADDR_POINTING, 32'd0);
      if (point % 8 == 7)
        $display("xpic_tb: [%0t] %s: %0d points done, %0d errors", $realtime, name, point + 1, errors);
    end

    // each committed entry holds the old or the committed word, never a mix, and nothing else changed
    stimulus_mode = MODE_IDLE;
    drain();
    foreach (commits[i]) begin
      record = commits[i];
      probe_entry(record.entry, record.channel, record.new_word, only_new, only_old);
      if (record.either) begin
        check(only_new == 0 || only_old == 0,
              $sformatf("%s: entry %0d of channel %0d holds a mix of the old and the committed word",
                        name, record.entry, record.channel));
        sram_shadow[record.channel][record.entry] = (only_old > 0) ? record.old_word : record.new_word;
      end else begin
        check(only_old == 0, $sformatf("%s: entry %0d of channel %0d kept its old word after a completed commit",
                                       name, record.entry, record.channel));
      end
    end
    probe_exact(8'd0, name);
    probe_exact(8'd2, name);
    $display("xpic_tb: [%0t] %s: %0d commits checked by read-back", $realtime, name, commits.size());

    if (which == RESET_SMP) begin
      sweep_commit_resets();
      hold_request_through_reset();
      first_samples_after_reset("rst_smp_n, first samples");
      sweep_restart_resets();
      sweep_restart_reset_pairs(RESET_SMP, -1, 10, 4);
      sweep_restart_reset_pairs(RESET_CFG, -3, 6, 2);
    end
    if (which == RESET_BOTH) begin
      sweep_restart_reset_pairs(RESET_BOTH, -1, 10, 2);
      test_mode_resets();
    end
  endtask

  // commits cut by rst_smp_n in each clk_smp cycle of the transfer, in every channel
  // A commit to an entry out of use must never reach the weights, also when the reset
  // meets the SRAM write. Entries 0 and 1 hold the same words, so the samples just
  // after the reset are checked whichever pointing they use. The reset is placed by
  // counting clk_smp edges from the clk_cfg edge that takes the request, since the
  // phase of the two clocks drifts from one transfer to the next.
  localparam int COMMIT_RESET_POINTS = 12;

  task automatic sweep_commit_resets();
    logic [63:0] word;
    logic [7:0] entry;
    logic [31:0] rdata;
    bit completed;
    int errors_before;
    errors_before = errors;
    $display("xpic_tb: [%0t] rst_smp_n: commits to entries out of use, cut at %0d points, every channel",
             $realtime, COMMIT_RESET_POINTS);
    reg_write(ADDR_POINTING, 32'd0);
    stimulus_mode = MODE_RANDOM;
    valid_percent = 100;
    for (int c = 0; c < CHANNELS; c++) begin
      word = random_word(60);
      reg_write(ADDR_LOAD_LOW, word[31:0]);
      reg_write(ADDR_LOAD_HIGH, word[63:32]);
      for (int k = 0; k < COMMIT_RESET_POINTS; k++) begin
        entry = 8'(64 + k);
        sram_shadow[c][entry] = word;
        fork
          cfg_transfer(1'b1, ADDR_LOAD_COMMIT, {20'h0, 4'(c), entry}, rdata, completed);
          begin
            @(request_raised);
            @(posedge clk_cfg);
            repeat (k) @(posedge clk_smp);
            reset_pulse(RESET_SMP, smp_period * 0.05 * random_range(5, 14), 4.0 * smp_period);
          end
        join
        check(completed, $sformatf("rst_smp_n: commit to channel %0d entry %0d did not complete", c, entry));
        wait_smp(SAMPLE_LATENCY + 6);
      end
    end
    if (errors == errors_before)
      $display("xpic_tb: [%0t] rst_smp_n: weights in use unchanged by %0d cut commits", $realtime,
               CHANNELS * COMMIT_RESET_POINTS);
  endtask

  // writes whose cfg_req stays high through rst_smp_n after cfg_ack
  // The transfer is complete at cfg_ack, so the reset clears what it wrote, and the held
  // request must not be taken again when the sample domain is ready.
  task automatic hold_request_through_reset();
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] reset_value;
    logic [31:0] rdata;
    bit completed;
    int errors_before;
    errors_before = errors;
    $display("xpic_tb: [%0t] rst_smp_n: cfg_req held high through the reset after cfg_ack", $realtime);
    stimulus_mode = MODE_RANDOM;
    for (int point = 0; point < 6; point++) begin
      case (point % 3)
        0: begin address = ADDR_STEP; value = 32'(random_range(4, 14)); reset_value = 32'd15; end
        1: begin address = ADDR_AMPLITUDE; value = 32'(random_range(1, 4095)); reset_value = 32'd0; end
        default: begin address = ADDR_POINTING; value = 32'd1; reset_value = 32'd0; end
      endcase
      request_hold = 16 + random_range(0, 4);
      fork
        cfg_transfer(1'b1, address, value, rdata, completed);
        begin
          @(posedge cfg_ack);
          reset_pulse(RESET_SMP, cfg_period * (0.1 * random_range(1, 9) + 0.05 + point / 3), 4.0 * smp_period);
        end
      join
      request_hold = 0;
      check(completed, $sformatf("rst_smp_n: held write %0d to %h did not complete", point, address));
      read_expect(address, reset_value, $sformatf("rst_smp_n: register after a held request, point %0d", point));
    end
    if (errors == errors_before)
      $display("xpic_tb: [%0t] rst_smp_n: held requests not taken again", $realtime);
  endtask

  // first samples after rst_smp_n, which must use entry 0 whatever POINTING held
  // The bench's own monitor judges every cycle from the assertion on, because the
  // scoreboard skips the cycles next to a reset. The pin rises between two clk_smp
  // edges, and the first sample is taken at the third edge after it, or at the first
  // in test mode, where the synchronizers are bypassed.
  localparam int FIRST_OUTPUTS = 8;

  task automatic first_samples_after_reset(input string what);
    stimulus_t stimulus;
    logic [47:0] expected;
    logic [47:0] stale;
    real phase;
    int first_edge;
    int last_edge;
    int tries;
    int outputs;
    bit expect_valid;
    bit expect_early;
    bit scoreboard;
    longint errors_before;
    errors_before = errors;
    first_edge = test_mode ? 1 : 3;
    last_edge = first_edge + SAMPLE_LATENCY + FIRST_OUTPUTS - 1;
    stimulus_mode = MODE_IDLE;
    drain();
    scoreboard = check_model;
    check_model = 1'b0;

    // entries 0 and 2 differ in every channel
    for (int c = 0; c < CHANNELS; c++)
      while (sram_shadow[c][2] === sram_shadow[c][0])
        load_word(c, 8'd2, random_word(60));

    // one sample whose output tells the two entries apart
    tries = 0;
    do begin
      for (int c = 0; c < CHANNELS; c++)
        stimulus.data[32*c +: 32] = random32();
      expected = expected_output(entry_set(8'd0), stimulus.data, identity_state());
      stale = expected_output(entry_set(8'd2), stimulus.data, identity_state());
      tries++;
    end while (expected === stale && tries < 16);
    check(expected !== stale, $sformatf("%s: entries 0 and 2 give the same output %h", what, expected));

    // POINTING 2, then the sample in every cycle
    reg_write(ADDR_POINTING, 32'd2);
    stimulus.valid = 1'b1;
    stimulus.pilot = 4'h0;
    stimulus.pilot_valid = 1'b0;
    stimulus.tag = -1;
    repeat (2 * SAMPLE_LATENCY + last_edge + 16)
      stimulus_queue.push_back(stimulus);
    wait_smp(SAMPLE_LATENCY + 4);
    $display("xpic_tb: [%0t] %s: POINTING 2, rst_smp_n low for 4 cycles, entry 0 expected from edge %0d",
             $realtime, what, first_edge);

    // rst_smp_n low for exactly four cycles, both edges between clk_smp edges
    phase = 0.3 + 0.05 * random_range(0, 5);
    @(posedge clk_smp);
    #(phase * smp_period);
    rst_smp_n = 1'b0;
    clear_shadow_after_smp_reset();
    current_set = entry_set(8'd0);
    #((0.8 - phase) * smp_period);

    // outputs late in each cycle, the cycle named by the edge that ends it, counted from the rise
    outputs = 0;
    for (int cycle_end = -3; cycle_end <= last_edge; cycle_end++) begin
      if (cycle_end > -3) begin
        @(posedge clk_smp);
        if (cycle_end == 1) begin
          #(phase * smp_period);
          rst_smp_n = 1'b1;
          #((0.8 - phase) * smp_period);
        end else begin
          #(0.8 * smp_period);
        end
      end
      expect_valid = (cycle_end >= first_edge + SAMPLE_LATENCY);
      expect_early = (cycle_end >= first_edge + SAMPLE_LATENCY - EARLY_LEAD);
      check(dem_valid === expect_valid,
            $sformatf("%s: dem_valid %b in the cycle that ends at edge %0d after the rise of rst_smp_n, expected %b",
                      what, dem_valid, cycle_end, expect_valid));
      check(dem_early_valid === expect_early,
            $sformatf("%s: dem_early_valid %b in the cycle that ends at edge %0d after the rise of rst_smp_n, expected %b",
                      what, dem_early_valid, cycle_end, expect_early));
      if (dem_valid === 1'b1) begin
        outputs++;
        check(dem_data === expected,
              $sformatf("%s: output %0d after the reset, sample of edge %0d, is %h, expected %h of entry 0%s",
                        what, outputs, cycle_end - SAMPLE_LATENCY, dem_data, expected,
                        (dem_data === stale) ? " (it is entry 2's)" : ""));
      end
    end

    // end the samples and hand back to the scoreboard
    stimulus_queue.delete();
    drain();
    check_model = scoreboard;
    if (errors == errors_before)
      $display("xpic_tb: [%0t] %s: %0d outputs from edge %0d on, every one of entry 0", $realtime, what,
               outputs, first_edge);
  endtask

  // restart writes cut by a four-cycle rst_smp_n, swept over the request
  // With STEP and AMPLITUDE at their reset values and freeze cleared, the outputs leave
  // the identity output within a few samples of a restart, so a second performance of
  // one write shows as a return to it. A read of CONTROL goes just before each write,
  // so that the write may be taken an edge late, and its value checks the write before.
  // A write acknowledged before the sample side is ready again was performed before the
  // reset, which clears it, so its outputs must stay at the identity output. The next
  // point's reset ends each point and clears the sample domain.
  localparam int RESTART_POINTS = 34;
  localparam real RESTART_STEP = 2.1;
  localparam int RESTART_SAMPLES = 200;

  bit restart_watch = 1'b0;
  realtime restart_watch_time = 0;
  logic [47:0] restart_identity;
  int restart_outputs;
  int restart_away;
  int restart_returns;
  int restart_first_return;

  // Skip the time step that arms the watch
  // The reset asserted in that step may not have cleared the outputs yet, so an
  // output seen then comes from before the reset.
  always @(negedge clk_smp)
    if (restart_watch && $realtime > restart_watch_time && dem_valid === 1'b1) begin
      restart_outputs++;
      if (dem_data !== restart_identity) begin
        restart_away++;
      end else if (restart_away > 0) begin
        if (restart_returns == 0)
          restart_first_return = restart_outputs;
        restart_returns++;
      end
    end

  function automatic void judge_restart_point(string where, bit completed, bit acknowledged_before);
    check(completed, {where, ": write of CONTROL did not complete"});
    check(restart_outputs > 0, {where, ": no output after the reset"});
    if (acknowledged_before)
      check(restart_away == 0, $sformatf("%s: write acknowledged before the reset ended, but %0d outputs left the identity output",
                                         where, restart_away));
    else
      check(restart_away > 0, $sformatf("%s: %0d outputs, none away from the identity output %h, so the write took no effect",
                                        where, restart_outputs, restart_identity));
    check(restart_returns == 0, $sformatf("%s: output %0d of %0d back at the identity output after leaving it, so the restart was performed again",
                                          where, restart_first_return, restart_outputs));
  endfunction

  task automatic sweep_restart_resets();
    stimulus_t stimulus;
    logic [31:0] rdata;
    bit completed;
    bit write_completed;
    bit acknowledged_before;
    bit last_completed;
    bit last_acknowledged;
    real first_offset;
    real offset;
    real last_offset;
    int after_reset;
    bit scoreboard;
    longint errors_before;
    errors_before = errors;
    first_offset = 0.35 - cfg_period;
    $display("xpic_tb: [%0t] rst_smp_n: restart writes cut at %0d offsets from %.2f to %.2f ns of cfg_req",
             $realtime, RESTART_POINTS, first_offset, first_offset + RESTART_STEP * (RESTART_POINTS - 1));

    // w_ch = w_xv = 127/128 at entry 0 in every channel
    stimulus_mode = MODE_IDLE;
    drain();
    scoreboard = check_model;
    check_model = 1'b0;
    for (int c = 0; c < CHANNELS; c++)
      load_word(c, 8'd0, 64'h007F_0000_0000_007F);
    stimulus.valid = 1'b1;
    stimulus.pilot_valid = 1'b1;
    stimulus.tag = -1;
    after_reset = 0;
    acknowledged_before = 1'b0;
    write_completed = 1'b0;
    offset = 0.0;

    for (int point = 0; point <= RESTART_POINTS; point++) begin
      // read CONTROL, back to back with the write that follows
      cfg_transfer(1'b0, ADDR_CONTROL, 32'h0, rdata, completed);
      if (point > 0)
        check(completed && rdata === {31'h0, acknowledged_before},
              $sformatf("rst_smp_n: restart point %0d: CONTROL read %h, expected %h", point - 1, rdata,
                        {31'h0, acknowledged_before}));
      if (point == RESTART_POINTS)
        break;

      // write restart with freeze clear, and the reset at the point's offset from cfg_req
      last_completed = write_completed;
      last_acknowledged = acknowledged_before;
      last_offset = offset;
      fork
        cfg_transfer(1'b1, ADDR_CONTROL, 32'h2, rdata, write_completed);
        begin
          #(cfg_period + first_offset + RESTART_STEP * point);
          if (point > 0)
            judge_restart_point($sformatf("rst_smp_n: restart point %0d, reset %.2f ns from cfg_req", point - 1, last_offset),
                                last_completed, last_acknowledged);
          for (int part = 0; part < 4; part++)
            stimulus.data[8*part +: 8] = ((random32() & 32'h1) != 0) ? 8'h81 : 8'h7F;
          for (int c = 1; c < CHANNELS; c++)
            stimulus.data[32*c +: 32] = stimulus.data[31:0];
          stimulus.pilot = 4'(random32());
          stimulus_queue.delete();
          repeat (RESTART_SAMPLES)
            stimulus_queue.push_back(stimulus);
          restart_identity = expected_output(entry_set(8'd0), stimulus.data, identity_state());
          restart_outputs = 0;
          restart_away = 0;
          restart_returns = 0;
          restart_watch = 1'b1;
          restart_watch_time = $realtime;
          reset_pulse(RESET_SMP, 0.0, 4.0 * smp_period);
        end
      join
      offset = reset_assert_time - request_time;
      acknowledged_before = acknowledge_seen && acknowledge_time < reset_release_time + 2.0 * cfg_period;
      if (!acknowledged_before)
        after_reset++;
      if (point % 8 == 7)
        $display("xpic_tb: [%0t] rst_smp_n: %0d restart points done, %0d errors", $realtime, point + 1, errors);
    end

    // the last point, then a reset to the identity with freeze set
    wait_smp(SAMPLE_LATENCY);
    judge_restart_point($sformatf("rst_smp_n: restart point %0d, reset %.2f ns from cfg_req", RESTART_POINTS - 1, offset),
                        write_completed, acknowledged_before);
    restart_watch = 1'b0;
    reset_pulse(RESET_SMP, smp_period * 0.1 * random_range(3, 6), 4.0 * smp_period);
    current_set = entry_set(8'd0);
    stimulus_queue.delete();
    drain();
    check_model = scoreboard;
    if (errors == errors_before)
      $display("xpic_tb: [%0t] rst_smp_n: every restart write performed once, %0d of %0d after the reset", $realtime,
               after_reset, RESTART_POINTS);
  endtask

  // restart writes cut by a reset and then by rst_smp_n while the port reopens
  // The first reset meets the request at one of three offsets in turn. The second, a
  // four-cycle rst_smp_n, starts at a set phase of a clk_cfg cycle counted from the end
  // of the first, cycle 0 being the one that begins at the first edge after that end.
  // The port reopens about six edges after the end, and counting edges keeps the sweep
  // on the same phases of the reopening however the clocks drift. A second reset that
  // would start before the first ends starts just after it instead. Only the outputs
  // after the second reset are judged, as in the sweep above. A first reset with
  // rst_cfg_n withdraws the request, so the master issues the write again after it.
  localparam real PAIR_OFFSET_STEP = 25.0;
  localparam real PAIR_OFFSET_FIRST = -12.0;

  task automatic sweep_restart_reset_pairs(input int first, input int first_cycle, input int last_cycle, input int phases);
    string what;
    stimulus_t stimulus;
    logic [31:0] rdata;
    bit completed;
    bit write_completed;
    bit acknowledged_before;
    bit reissued;
    int points;
    int cycle;
    real offset;
    real phase;
    real first_length;
    realtime first_request;
    realtime first_assert;
    realtime first_end;
    realtime edge_time;
    realtime second_time;
    realtime second_assert;
    realtime second_release;
    string where;
    bit last_completed;
    bit last_acknowledged;
    string last_where;
    int after_reset;
    bit scoreboard;
    longint errors_before;
    errors_before = errors;
    case (first)
      RESET_SMP: what = "rst_smp_n twice";
      RESET_CFG: what = "rst_cfg_n, then rst_smp_n";
      default: what = "both resets, then rst_smp_n";
    endcase
    points = (last_cycle - first_cycle + 1) * phases;
    first_length = (first == RESET_SMP) ? 4.0 * smp_period : 4.0 * cfg_period;
    $display("xpic_tb: [%0t] %s: %0d restart writes, the second reset at %0d phases of clk_cfg cycles %0d to %0d after the first",
             $realtime, what, points, phases, first_cycle, last_cycle);

    // w_ch = w_xv = 127/128 at entry 0 in every channel
    stimulus_mode = MODE_IDLE;
    drain();
    scoreboard = check_model;
    check_model = 1'b0;
    for (int c = 0; c < CHANNELS; c++)
      load_word(c, 8'd0, 64'h007F_0000_0000_007F);
    stimulus.valid = 1'b1;
    stimulus.pilot_valid = 1'b1;
    stimulus.tag = -1;
    after_reset = 0;
    acknowledged_before = 1'b0;
    write_completed = 1'b0;
    where = "";

    for (int point = 0; point <= points; point++) begin
      // read CONTROL, back to back with the write that follows
      cfg_transfer(1'b0, ADDR_CONTROL, 32'h0, rdata, completed);
      if (point > 0)
        check(completed && rdata === {31'h0, acknowledged_before},
              $sformatf("%s: CONTROL read %h, expected %h", where, rdata, {31'h0, acknowledged_before}));
      if (point == points)
        break;

      // write restart with freeze clear, then the two resets
      offset = PAIR_OFFSET_FIRST + PAIR_OFFSET_STEP * (point % 3) + 0.5 * random_range(0, 9);
      cycle = first_cycle + point / phases;
      phase = cfg_period * ((point % phases) + 0.25) / phases + 0.1 * random_range(0, 9);
      last_completed = write_completed;
      last_acknowledged = acknowledged_before;
      last_where = where;
      reissued = 1'b0;
      fork
        begin
          cfg_transfer(1'b1, ADDR_CONTROL, 32'h2, rdata, write_completed);
          first_request = request_time;
          if (!write_completed && first != RESET_SMP) begin
            reissued = 1'b1;
            cfg_transfer(1'b1, ADDR_CONTROL, 32'h2, rdata, write_completed);
          end
        end
        begin
          #(cfg_period + offset);
          if (point > 0)
            judge_restart_point(last_where, last_completed, last_acknowledged);
          restart_watch = 1'b0;
          for (int part = 0; part < 4; part++)
            stimulus.data[8*part +: 8] = ((random32() & 32'h1) != 0) ? 8'h81 : 8'h7F;
          for (int c = 1; c < CHANNELS; c++)
            stimulus.data[32*c +: 32] = stimulus.data[31:0];
          stimulus.pilot = 4'(random32());
          stimulus_queue.delete();
          repeat (RESTART_SAMPLES)
            stimulus_queue.push_back(stimulus);
          restart_identity = expected_output(entry_set(8'd0), stimulus.data, identity_state());

          // place the second reset from the first clk_cfg edge after the first ends
          first_assert = $realtime;
          first_end = first_assert + first_length;
          edge_time = last_cfg_edge_time + cfg_period * $ceil((first_end - last_cfg_edge_time) / cfg_period);
          second_time = edge_time + cfg_period * cycle + phase;
          if (second_time < first_end + 0.5)
            second_time = first_end + 0.5;
          fork
            reset_pulse(first, 0.0, 4.0 * smp_period);
            begin
              #(second_time - first_assert);
              restart_outputs = 0;
              restart_away = 0;
              restart_returns = 0;
              restart_watch = 1'b1;
              restart_watch_time = $realtime;
              second_assert = $realtime;
              reset_pulse(RESET_SMP, 0.0, 4.0 * smp_period);
              second_release = $realtime;
            end
          join
        end
      join
      acknowledged_before = acknowledge_seen && acknowledge_time < second_release + 2.0 * cfg_period;
      if (!acknowledged_before)
        after_reset++;
      where = $sformatf("%s: point %0d, first reset %.2f ns from cfg_req, rst_smp_n %.2f ns from its end", what, point,
                        first_assert - first_request, second_assert - first_end);
      if (reissued)
        where = {where, ", write issued again"};
      if (point % 16 == 15)
        $display("xpic_tb: [%0t] %s: %0d points done, %0d errors", $realtime, what, point + 1, errors);
    end

    // the last point, then a reset to the identity with freeze set
    wait_smp(SAMPLE_LATENCY);
    judge_restart_point(where, write_completed, acknowledged_before);
    restart_watch = 1'b0;
    reset_pulse(RESET_SMP, smp_period * 0.1 * random_range(3, 6), 4.0 * smp_period);
    current_set = entry_set(8'd0);
    stimulus_queue.delete();
    drain();
    check_model = scoreboard;
    if (errors == errors_before)
      $display("xpic_tb: [%0t] %s: every restart write performed once, %0d of %0d after the second reset", $realtime,
               what, after_reset, points);
  endtask

  // test mode: the reset pins act directly
  // Both resets are asserted before test_mode rises. The bypass lets the first edge after
  // a pin rises load, so no sample is valid while both resets end, and the later
  // rst_smp_n pulse keeps its edges clear of clk_smp edges.
  task automatic test_mode_resets();
    logic [31:0] value;
    $display("xpic_tb: [%0t] test mode: resets bypass their synchronizers", $realtime);
    stimulus_mode = MODE_IDLE;
    drain();
    rst_smp_n = 1'b0;
    rst_cfg_n = 1'b0;
    clear_shadow_after_smp_reset();
    wait_cfg(4);
    test_mode = 1'b1;
    wait_cfg(2);
    #(cfg_period * 0.1 * random_range(1, 9));
    rst_cfg_n = 1'b1;
    #(smp_period * (0.5 + 0.1 * random_range(1, 9)));
    rst_smp_n = 1'b1;

    // first transfers after the reset
    read_expect(ADDR_ID, ID_VALUE, "test mode, first read after the resets");
    check_all_registers("test mode after the resets");
    check_identity("test mode after the resets");
    value = 32'(random_range(1, 4095));
    reg_write(ADDR_AMPLITUDE, value);
    reg_write(ADDR_STEP, 32'd7);
    reg_write(ADDR_POINTING, 32'd2);
    wait_smp(WEIGHT_DELAY + 4);
    check_all_registers("test mode after writes");

    // samples through the pipeline
    valid_percent = 100;
    pilot_percent = 0;
    stimulus_mode = MODE_RANDOM;
    wait_smp(60);
    stimulus_mode = MODE_IDLE;
    drain();

    // rst_smp_n alone clears the sample domain's registers, and the first samples use entry 0
    first_samples_after_reset("test mode, first samples after rst_smp_n");
    check_all_registers("test mode after rst_smp_n");

    // rst_cfg_n alone leaves them
    reg_write(ADDR_AMPLITUDE, value);
    #(cfg_period * 0.1 * random_range(1, 9));
    rst_cfg_n = 1'b0;
    wait_cfg(4);
    #(cfg_period * 0.3);
    rst_cfg_n = 1'b1;
    check_all_registers("test mode after rst_cfg_n");
  endtask

  // register port in test mode after rst_smp_n between clk_cfg edges
  // With the synchronizers bypassed, a four-cycle rst_smp_n can begin and end between
  // two clk_cfg edges, or while clk_cfg is stopped. The port must complete transfers
  // once clk_cfg runs, and a restart write that such a reset cuts must be performed
  // once, judged by the outputs as in the restart sweeps.
  localparam real TEST_CLOCK_PERIOD = 40.0;
  localparam real STOP_RESET_DELAY = 40.0;
  localparam real STOP_RESUME_DELAY = 480.0;
  localparam int STOP_IDLE_POINTS = 3;
  localparam int STOP_CUT_EDGES = 7;
  localparam int BETWEEN_IDLE_POINTS = 8;
  localparam int BETWEEN_CUT_EDGES = 8;
  localparam int BETWEEN_CUT_OFFSETS = 4;
  localparam int PORT_SAMPLES = 400;
  localparam int PORT_JUDGE_CYCLES = 48;

  // An acknowledge at or before the fourth clk_cfg edge after rst_smp_n asserts is
  // taken as that of an access made before the reset. The port closes at the second
  // edge, and an access after the reset is acknowledged at the eighth edge after the
  // reset ends at the earliest. Counting edges, not time, keeps this true while
  // clk_cfg is stopped.
  localparam int PORT_ACK_EDGES_BEFORE = 4;

  int cfg_edges_after_smp_assert = 1000;
  realtime ack_rise_time = 0;
  int ack_rise_edges = 1000;

  always @(negedge rst_smp_n)
    cfg_edges_after_smp_assert = 0;

  always @(posedge clk_cfg)
    if (cfg_edges_after_smp_assert < 1000)
      cfg_edges_after_smp_assert++;

  always @(posedge cfg_ack) begin
    ack_rise_time = $realtime;
    ack_rise_edges = cfg_edges_after_smp_assert;
  end

  // both resets, the new clocks and test mode, then the resets released and a few transfers
  task automatic enter_test_mode(input real sample_period, input real config_period, input string what);
    stimulus_queue.delete();
    stimulus_mode = MODE_IDLE;
    drain();
    rst_smp_n = 1'b0;
    rst_cfg_n = 1'b0;
    clear_shadow_after_smp_reset();
    wait_cfg(2);
    smp_period = sample_period;
    cfg_period = config_period;
    wait_cfg(4);
    wait_smp(4);
    test_mode = 1'b1;
    wait_cfg(2);
    #(cfg_period * 0.3);
    rst_cfg_n = 1'b1;
    @(posedge clk_smp);
    #(smp_period * 0.4);
    rst_smp_n = 1'b1;
    $display("xpic_tb: [%0t] %s: test mode, clk_smp %.2f ns, clk_cfg %.2f ns", $realtime, what, smp_period, cfg_period);
    read_expect(ADDR_ID, ID_VALUE, {what, ", first read in test mode"});
    reg_write(ADDR_AMPLITUDE, 32'(random_range(1, 4095)));
    reg_write(ADDR_STEP, 32'(random_range(4, 14)));
    check_all_registers({what, ", transfers in test mode"});
  endtask

  // four-cycle rst_smp_n from about a given time, both edges kept clear of clk_smp edges
  // It gives the number of clk_cfg edges that came while the reset was low.
  task automatic smp_reset_near(input realtime target, output int cfg_edges);
    real phase;
    phase = (target - smp_edge_time[slot(smp_cycle)]) / smp_period;
    phase -= $floor(phase);
    if (phase < 0.2)
      target += (0.2 - phase) * smp_period;
    else if (phase > 0.8)
      target += (1.2 - phase) * smp_period;
    if (target > $realtime)
      #(target - $realtime);
    reset_pulse(RESET_SMP, 0.0, 4.0 * smp_period);
    cfg_edges = cfg_edges_after_smp_assert;
  endtask

  // constant samples with a pilot in every cycle, watched from the reset on
  task automatic restart_watch_start();
    stimulus_t stimulus;
    for (int part = 0; part < 4; part++)
      stimulus.data[8*part +: 8] = ((random32() & 32'h1) != 0) ? 8'h81 : 8'h7F;
    for (int c = 1; c < CHANNELS; c++)
      stimulus.data[32*c +: 32] = stimulus.data[31:0];
    stimulus.valid = 1'b1;
    stimulus.pilot = 4'(random32());
    stimulus.pilot_valid = 1'b1;
    stimulus.tag = -1;
    stimulus_queue.delete();
    repeat (PORT_SAMPLES)
      stimulus_queue.push_back(stimulus);
    restart_identity = expected_output(entry_set(8'd0), stimulus.data, identity_state());
    restart_outputs = 0;
    restart_away = 0;
    restart_returns = 0;
    restart_watch = 1'b1;
    restart_watch_time = $realtime;
  endtask

  // judge a cut restart write by its outputs and by CONTROL's freeze bit
  task automatic restart_watch_judge(input string where, input bit completed, output bit acknowledged_before);
    logic [31:0] rdata;
    bit read_completed;
    acknowledged_before = completed && (ack_rise_time < reset_assert_time || ack_rise_edges <= PORT_ACK_EDGES_BEFORE);
    wait_smp(PORT_JUDGE_CYCLES);
    judge_restart_point(where, completed, acknowledged_before);
    restart_watch = 1'b0;
    stimulus_queue.delete();
    cfg_transfer(1'b0, ADDR_CONTROL, 32'h0, rdata, read_completed);
    check(read_completed, {where, ": read of CONTROL did not complete"});
    if (read_completed)
      check(rdata === {31'h0, acknowledged_before},
            $sformatf("%s: CONTROL read %h, expected %h", where, rdata, {31'h0, acknowledged_before}));
  endtask

  // the reset must have passed between two clk_cfg edges
  function automatic void check_no_cfg_edge(string where, int cfg_edges);
    check(cfg_edges == 0, $sformatf("%s: %0d clk_cfg edges during rst_smp_n, the bench placed the reset wrongly", where,
                                    cfg_edges));
  endfunction

  // clear the port after a failed point, so that the next point is judged on its own
  task automatic clear_after_failure(input longint errors_before, input string where);
    if (errors == errors_before)
      return;
    $display("xpic_tb: [%0t] %s: failed, both resets before the next point", $realtime, where);
    enter_test_mode(smp_period, cfg_period, "after a failed point");
  endtask

  // clk_cfg stopped after an edge, rst_smp_n during the stop, both clocks at 25 MHz
  task automatic port_clock_stop();
    realtime stop_edge;
    realtime resume;
    logic [31:0] value;
    logic [31:0] rdata;
    bit completed;
    bit acknowledged_before;
    int after_reset;
    int cfg_edges;
    string where;
    string outcome;
    longint errors_before;
    longint errors_point;
    errors_before = errors;
    enter_test_mode(TEST_CLOCK_PERIOD, TEST_CLOCK_PERIOD, "clk_cfg stopped");

    // port idle, the first point as the fault report gives it
    for (int point = 0; point < STOP_IDLE_POINTS; point++) begin
      errors_point = errors;
      reg_write(ADDR_AMPLITUDE, 32'(random_range(1, 4095)));

      // stop clk_cfg after an edge, and start it again at a phase that differs from point to point
      @(posedge clk_cfg);
      stop_edge = $realtime;
      resume = stop_edge + STOP_RESUME_DELAY + 57.3 * point;
      cfg_resume_time = resume;
      smp_reset_near(stop_edge + STOP_RESET_DELAY + 110.0 * point, cfg_edges);
      where = $sformatf("clk_cfg stopped, port idle, point %0d, rst_smp_n %.2f to %.2f ns after the stop edge, clk_cfg again at %.2f ns",
                        point, reset_assert_time - stop_edge, reset_release_time - stop_edge, resume - stop_edge);
      check_no_cfg_edge(where, cfg_edges);
      check(last_cfg_edge_time == stop_edge, {where, ": clk_cfg did not stop"});
      value = 32'(random_range(4, 14));
      reg_write(ADDR_STEP, value);
      if (acknowledge_seen)
        check_all_registers(where);
      if (errors == errors_point)
        $display("xpic_tb: [%0t] %s: STEP %0d written and read back", $realtime, where, value);
      clear_after_failure(errors_point, where);
    end

    // a restart write in flight, clk_cfg stopped after each edge of it
    after_reset = 0;
    for (int edge_index = 1; edge_index <= STOP_CUT_EDGES; edge_index++) begin
      errors_point = errors;
      @(posedge clk_cfg);
      check(cfg_ack === 1'b0, "clk_cfg stopped: port not idle before a restart write");
      fork
        cfg_transfer(1'b1, ADDR_CONTROL, 32'h2, rdata, completed);
        begin
          @(negedge clk_cfg);
          repeat (edge_index) @(posedge clk_cfg);
          stop_edge = $realtime;
          resume = stop_edge + STOP_RESUME_DELAY + 9.1 * edge_index;
          cfg_resume_time = resume;
          restart_watch_start();
          smp_reset_near(stop_edge + STOP_RESET_DELAY, cfg_edges);
        end
      join
      where = $sformatf("clk_cfg stopped at edge %0d of a restart write, rst_smp_n %.2f ns after the stop edge",
                        edge_index, reset_assert_time - stop_edge);
      check_no_cfg_edge(where, cfg_edges);
      if (completed) begin
        restart_watch_judge(where, completed, acknowledged_before);
        if (!acknowledged_before)
          after_reset++;
        outcome = acknowledged_before ? "acknowledged before the reset, which cleared it" : "performed once after the reset";
      end else begin
        check(1'b0, {where, ": write of CONTROL did not complete"});
        restart_watch = 1'b0;
        outcome = "not completed";
      end
      if (errors == errors_point)
        $display("xpic_tb: [%0t] %s: %s", $realtime, where, outcome);
      clear_after_failure(errors_point, where);
    end
    if (errors == errors_before)
      $display("xpic_tb: [%0t] clk_cfg stopped: every transfer completed, %0d of %0d cut restart writes performed after the reset",
               $realtime, after_reset, STOP_CUT_EDGES);
  endtask

  // clk_cfg at 25 MHz, rst_smp_n of four clk_smp cycles between two of its edges, port idle
  task automatic port_idle_resets(input real sample_period);
    real span;
    real offset;
    realtime reset_edge;
    int cfg_edges;
    logic [31:0] value;
    string where;
    longint errors_before;
    longint errors_point;
    errors_before = errors;
    enter_test_mode(sample_period, TEST_CLOCK_PERIOD, "rst_smp_n between clk_cfg edges");
    span = cfg_period - 4.4 * smp_period - 2.4;
    $display("xpic_tb: [%0t] rst_smp_n between clk_cfg edges: port idle, %0d offsets from 1.0 to %.2f ns after an edge",
             $realtime, BETWEEN_IDLE_POINTS, 1.0 + span);
    for (int point = 0; point < BETWEEN_IDLE_POINTS; point++) begin
      errors_point = errors;
      reg_write(ADDR_AMPLITUDE, 32'(random_range(1, 4095)));
      offset = 1.0 + span * point / (BETWEEN_IDLE_POINTS - 1) + 0.05 * random_range(0, 8);
      @(posedge clk_cfg);
      reset_edge = $realtime;
      smp_reset_near(reset_edge + offset, cfg_edges);
      where = $sformatf("rst_smp_n between clk_cfg edges, port idle, point %0d, %.2f ns after the edge", point,
                        reset_assert_time - reset_edge);
      check_no_cfg_edge(where, cfg_edges);

      // write in the first clk_cfg cycle after the reset
      value = 32'(random_range(4, 14));
      reg_write(ADDR_STEP, value);
      if (acknowledge_seen)
        check_all_registers(where);
      clear_after_failure(errors_point, where);
    end
    if (errors == errors_before)
      $display("xpic_tb: [%0t] rst_smp_n between clk_cfg edges: port idle, every write completed and read back", $realtime);
  endtask

  // the same resets cutting a restart write, from the edge before cfg_req to the fall of cfg_ack
  // At 25 MHz the access comes too late in its clk_cfg cycle for a reset to follow it
  // before the next edge, so the writes are cut at 12.5 MHz as well.
  task automatic port_cut_resets(input real sample_period, input real config_period);
    real span;
    real offset;
    int edge_index;
    int points;
    realtime reset_edge;
    int cfg_edges;
    logic [31:0] rdata;
    bit completed;
    bit acknowledged_before;
    int after_reset;
    string where;
    longint errors_before;
    longint errors_point;
    errors_before = errors;
    enter_test_mode(sample_period, config_period, "rst_smp_n between clk_cfg edges");
    span = cfg_period - 4.4 * smp_period - 2.4;
    points = BETWEEN_CUT_EDGES * BETWEEN_CUT_OFFSETS;
    $display("xpic_tb: [%0t] rst_smp_n between clk_cfg edges: %0d restart writes, the reset after clk_cfg edges 0 to %0d of each",
             $realtime, points, BETWEEN_CUT_EDGES - 1);
    after_reset = 0;
    for (int point = 0; point < points; point++) begin
      errors_point = errors;
      edge_index = point / BETWEEN_CUT_OFFSETS;
      offset = 1.0 + span * (point % BETWEEN_CUT_OFFSETS) / (BETWEEN_CUT_OFFSETS - 1) + 0.05 * random_range(0, 8);

      // edge 0 is the one before cfg_req rises
      @(posedge clk_cfg);
      check(cfg_ack === 1'b0, "rst_smp_n between clk_cfg edges: port not idle before a restart write");
      fork
        cfg_transfer(1'b1, ADDR_CONTROL, 32'h2, rdata, completed);
        begin
          if (edge_index > 0) begin
            @(negedge clk_cfg);
            repeat (edge_index) @(posedge clk_cfg);
          end
          restart_watch_start();
          reset_edge = $realtime;
          smp_reset_near(reset_edge + offset, cfg_edges);
        end
      join
      where = $sformatf("rst_smp_n between clk_cfg edges, point %0d, %.2f ns after edge %0d of a restart write", point,
                        reset_assert_time - reset_edge, edge_index);
      check_no_cfg_edge(where, cfg_edges);
      if (completed) begin
        restart_watch_judge(where, completed, acknowledged_before);
        if (!acknowledged_before)
          after_reset++;
      end else begin
        check(1'b0, {where, ": write of CONTROL did not complete"});
        restart_watch = 1'b0;
      end
      clear_after_failure(errors_point, where);
      if (point % 8 == 7)
        $display("xpic_tb: [%0t] rst_smp_n between clk_cfg edges: %0d points done, %0d errors", $realtime, point + 1,
                 errors - errors_before);
    end
    if (errors == errors_before)
      $display("xpic_tb: [%0t] rst_smp_n between clk_cfg edges: every restart write performed once, %0d of %0d after the reset",
               $realtime, after_reset, points);
  endtask

  // register port phases after a run's own checks
  task automatic run_port_phase();
    string phase;
    real period;
    longint errors_before;
    if (!$value$plusargs("port=%s", phase))
      return;
    period = 6.25;
    if ($value$plusargs("period_ns=%f", period))
      ;
    errors_before = errors;
    $display("xpic_tb: [%0t] register port phase %s", $realtime, phase);
    case (phase)
      "test_mode": begin
        stimulus_mode = MODE_IDLE;
        stimulus_queue.delete();
        drain();
        check_model = 1'b0;

        // w_ch = w_xv = 127/128 at entry 0 in every channel, for the restart writes
        for (int c = 0; c < CHANNELS; c++)
          load_word(c, 8'd0, 64'h007F_0000_0000_007F);
        port_clock_stop();
        port_idle_resets(period);
        port_cut_resets(period, TEST_CLOCK_PERIOD);
        port_cut_resets(period, 2.0 * TEST_CLOCK_PERIOD);
      end
      default: check(1'b0, {"unknown register port phase ", phase});
    endcase
    $display("xpic_tb: [%0t] register port phase %s done, %0d errors", $realtime, phase, errors - errors_before);
  endtask

  // memory test

  localparam int MBIST_POLL_CYCLES = 400;
  localparam int MBIST_POLL_LIMIT = 80;
  localparam int MBIST_AFTER_OUTPUTS = 16;

  // dropped samples, counted from dem_valid and dem_early_valid at each falling clk_smp edge
  bit watch_enable = 1'b0;
  int watch_gaps;
  int watch_gap;
  int watch_longest;
  int watch_early_gap;
  int watch_early_longest;
  int watch_inputs_invalid;
  int watch_held_errors;
  logic [47:0] watch_held;
  int watch_after;
  int watch_after_wrong;
  longint watch_first_drop;
  longint last_valid_cycle = -1;

  function automatic void watch_start();
    watch_gaps = 0;
    watch_gap = 0;
    watch_longest = 0;
    watch_early_gap = 0;
    watch_early_longest = 0;
    watch_inputs_invalid = 0;
    watch_held_errors = 0;
    watch_held = '0;
    watch_after = 0;
    watch_after_wrong = 0;
    watch_first_drop = -1;
    watch_enable = 1'b1;
  endfunction

  always @(negedge clk_smp) begin
    if (dem_valid === 1'b1)
      last_valid_cycle = smp_cycle;
    if (watch_enable) begin
      if (adc_valid !== 1'b1)
        watch_inputs_invalid++;

      // output samples after the gap carry the weights that the run left, all zero
      if (dem_valid === 1'b1) begin
        if (watch_gap > 0) begin
          watch_gaps++;
          watch_longest = (watch_gap > watch_longest) ? watch_gap : watch_longest;
          watch_gap = 0;
        end
        if (watch_gaps > 0 && watch_after < MBIST_AFTER_OUTPUTS) begin
          watch_after++;
          if (dem_data !== 48'h0)
            watch_after_wrong++;
        end
      end else begin
        if (watch_gap == 0) begin
          watch_held = dem_data;
          if (watch_gaps == 0)
            watch_first_drop = smp_cycle;
        end else if (dem_data !== watch_held) begin
          watch_held_errors++;
        end
        watch_gap++;
      end

      if (dem_early_valid === 1'b1) begin
        watch_early_longest = (watch_early_gap > watch_early_longest) ? watch_early_gap : watch_early_longest;
        watch_early_gap = 0;
      end else begin
        watch_early_gap++;
      end
    end
  end

  // the dropped samples of one completed run
  task automatic watch_finish(input string what, output int dropped);
    int waited;
    waited = 0;
    while (watch_after < MBIST_AFTER_OUTPUTS && waited < SAMPLE_LATENCY + 4 * MBIST_AFTER_OUTPUTS) begin
      @(posedge clk_smp);
      waited++;
    end
    watch_enable = 1'b0;
    dropped = watch_longest;
    check(watch_inputs_invalid == 0, $sformatf("%s: adc_valid low in %0d cycles of the count", what, watch_inputs_invalid));
    check(watch_gaps == 1, $sformatf("%s: %0d gaps in dem_valid, expected one", what, watch_gaps));
    check(watch_longest == MBIST_CYCLES,
          $sformatf("%s: %0d samples dropped, expected MBIST_CYCLES = %0d", what, watch_longest, MBIST_CYCLES));
    check(watch_early_longest == MBIST_CYCLES,
          $sformatf("%s: dem_early_valid low for %0d samples, expected %0d", what, watch_early_longest, MBIST_CYCLES));
    check(watch_held_errors == 0, $sformatf("%s: dem_data changed %0d times without dem_valid", what, watch_held_errors));
    check(watch_after == MBIST_AFTER_OUTPUTS && watch_after_wrong == 0,
          $sformatf("%s: %0d of the first %0d outputs after the run are not zero", what, watch_after_wrong, watch_after));
    $display("xpic_tb: [%0t] %s: %0d samples dropped, then %0d outputs of the cleared weights", $realtime, what,
             watch_longest, watch_after);
  endtask

  // registers of the test
  logic [31:0] mbist_fields = '0;

  task automatic check_mbist_results(input logic [CHANNELS-1:0] failed, input int entry, input int bit_index,
                                     input string what);
    for (int c = 0; c < CHANNELS; c++)
      read_expect(ADDR_MBIST_RESULT + 12'(c), failed[c] ? mbist_result(entry, bit_index) : 32'h0,
                  $sformatf("%s, MBIST_RESULT_%0d", what, c));
    read_expect(ADDR_MBIST_RESULT + 12'(CHANNELS), 32'h0, $sformatf("%s, address after the last result", what));
  endtask

  task automatic mbist_start(input logic [31:0] control, input string what);
    $display("xpic_tb: [%0t] %s: start, MBIST_CONTROL %h", $realtime, what, control);
    reg_write(ADDR_MBIST_CONTROL, control);
    mbist_fields = mbist_control_read(control);
  endtask

  // poll MBIST_STATUS, which reads busy alone until the run ends
  task automatic mbist_wait(input string what, output logic [31:0] status);
    int polls;
    polls = 0;
    forever begin
      read_value(ADDR_MBIST_STATUS, status);
      if (status !== 32'h1)
        break;
      polls++;
      if (polls > MBIST_POLL_LIMIT) begin
        check(1'b0, $sformatf("%s: still busy after %0d polls", what, polls));
        break;
      end

      // results read 0 until the end, also once a channel has failed
      read_expect(ADDR_MBIST_RESULT + 12'(polls % CHANNELS), 32'h0,
                  $sformatf("%s, MBIST_RESULT_%0d while busy", what, polls % CHANNELS));
      wait_smp(MBIST_POLL_CYCLES);
    end
    $display("xpic_tb: [%0t] %s: MBIST_STATUS %h after %0d polls while busy", $realtime, what, status, polls);
  endtask

  // the reads that a run answers while busy
  task automatic check_mbist_busy(input string what);
    read_expect(ADDR_MBIST_STATUS, 32'h1, {what, ", status while busy"});
    read_expect(ADDR_MBIST_CONTROL, mbist_fields, {what, ", MBIST_CONTROL while busy"});
    for (int c = 0; c < CHANNELS; c += 3)
      read_expect(ADDR_MBIST_RESULT + 12'(c), 32'h0, $sformatf("%s, MBIST_RESULT_%0d while busy", what, c));
    read_expect(ADDR_MBIST_RESULT + 12'(CHANNELS - 1), 32'h0, {what, ", last MBIST_RESULT while busy"});
  endtask

  // stop the samples and empty the pipeline
  task automatic mbist_quiet();
    stimulus_queue.delete();
    stimulus_mode = MODE_IDLE;
    drain();
  endtask

  // valid samples in every cycle with the model's scoreboard off, for a run
  // One random sample is repeated through the run to save simulation time. It is
  // not zero, so the outputs show when the weights change.
  task automatic mbist_traffic();
    stimulus_t stimulus;
    mbist_quiet();
    check_model = 1'b0;
    for (int c = 0; c < CHANNELS; c++)
      stimulus.data[32*c +: 32] = random32();
    stimulus.valid = 1'b1;
    stimulus.pilot = 4'h0;
    stimulus.pilot_valid = 1'b0;
    stimulus.tag = -1;
    repeat (MBIST_CYCLES + 2000)
      stimulus_queue.push_back(stimulus);
    valid_percent = 100;
    pilot_percent = 0;
    stimulus_mode = MODE_RANDOM;
    wait_smp(SAMPLE_LATENCY + 30);
    watch_start();
  endtask

  // every word is zero after a completed run
  task automatic mbist_cleared(input string what);
    mbist_quiet();
    for (int c = 0; c < CHANNELS; c++)
      for (int e = 0; e < 256; e++)
        sram_shadow[c][e] = '0;
    current_set = entry_set(shadow_pointing);
    check_model = 1'b1;
  endtask

  // adaptation against the bench model after a run
  task automatic mbist_adaptation(input string what);
    longint errors_before;
    errors_before = errors;
    stimulus_mode = MODE_IDLE;
    drain();
    check_model = 1'b1;
    if (shadow_freeze)
      reg_write(ADDR_CONTROL, 32'd0);
    valid_percent = 90;
    pilot_percent = 50;
    stimulus_mode = MODE_RANDOM;
    wait_smp(300);
    stimulus_mode = MODE_IDLE;
    drain();
    wait_smp(LMS_LOOP + 4);
    reg_write(ADDR_CONTROL, 32'd1);
    while (pending_updates.size() > 0)
      model_state = pending_updates.pop_front().state;
    for (int index = 0; index < 4; index++) begin
      read_expect(ADDR_COEF + 12'(index), coefficient_word(model_state, index), {what, ", adapted coefficient"});
      read_expect(ADDR_ACC + 12'(2 * index), 32'(model_state.acc[index][0]), {what, ", adapted accumulator"});
      read_expect(ADDR_ACC + 12'(2 * index + 1), 32'(model_state.acc[index][1]), {what, ", adapted accumulator"});
    end
    if (errors == errors_before)
      $display("xpic_tb: [%0t] %s: outputs and coefficients of 300 adapting cycles match the bench model", $realtime, what);
  endtask

  // run on good memories, its length from the ports, then loads and traffic
  task automatic mbist_good();
    logic [31:0] status;
    int dropped;
    string what;
    what = "mbist good";
    stimulus_mode = MODE_IDLE;
    drain();
    read_expect(ADDR_MBIST_STATUS, 32'h0, {what, ", status before any run"});
    read_expect(ADDR_MBIST_CONTROL, 32'h0, {what, ", MBIST_CONTROL reset"});
    check_mbist_results('0, 0, 0, {what, ", before any run"});

    mbist_traffic();
    mbist_start(mbist_control(1'b1, 1'b0, 0, 0, 0), what);
    check_mbist_busy(what);
    mbist_wait(what, status);
    check(status === mbist_status_done('0), $sformatf("%s: MBIST_STATUS %h, expected %h", what, status, mbist_status_done('0)));
    check_mbist_results('0, 0, 0, what);
    read_expect(ADDR_MBIST_CONTROL, 32'h0, {what, ", MBIST_CONTROL after the run"});
    watch_finish(what, dropped);
    check(watch_held !== 48'h0, {what, ": outputs were zero before the run, so the cleared weights go unseen"});
    $display("FIGURE mbist_cycles %0d", dropped);

    // words after the run, then loads and traffic
    mbist_cleared(what);
    probe_exact(8'd0, what);
    probe_exact(8'd255, what);
    preload(4);
    current_set = entry_set(shadow_pointing);
    for (int e = 0; e < 4; e++)
      probe_exact(8'(e), {what, ", load after the run"});
    reg_write(ADDR_POINTING, 32'd1);
    reg_write(ADDR_AMPLITUDE, 32'd40);
    reg_write(ADDR_STEP, 32'd3);
    mbist_adaptation(what);
  endtask

  task automatic wait_until(input realtime moment);
    check(moment > $realtime, $sformatf("memory test: %0t already passed", moment));
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // requests that meet a run
  task automatic mbist_requests();
    logic [31:0] status;
    logic [31:0] rdata;
    logic [63:0] word;
    bit completed;
    int dropped;
    realtime start_time;
    realtime start_request;
    realtime start_edge;
    realtime tail_request;
    realtime tail_acknowledge;
    string what;
    what = "mbist requests";

    // coefficients away from the identity, so that a restart shows
    stimulus_mode = MODE_IDLE;
    drain();
    check_model = 1'b1;
    reg_write(ADDR_AMPLITUDE, 32'd40);
    reg_write(ADDR_STEP, 32'd5);
    reg_write(ADDR_CONTROL, 32'd0);
    valid_percent = 100;
    pilot_percent = 50;
    stimulus_mode = MODE_RANDOM;
    wait_smp(200);
    stimulus_mode = MODE_IDLE;
    drain();
    wait_smp(LMS_LOOP + 4);
    reg_write(ADDR_CONTROL, 32'd1);
    while (pending_updates.size() > 0)
      model_state = pending_updates.pop_front().state;
    read_expect(ADDR_COEF, coefficient_word(model_state, 0), {what, ", coefficient before the run"});

    mbist_traffic();
    mbist_start(mbist_control(1'b1, 1'b0, 0, 0, 0), what);
    start_time = acknowledge_time;
    start_request = request_time;

    // S from the first dropped sample, which is captured at S + 1
    wait_smp(SAMPLE_LATENCY + 8);
    check(watch_first_drop >= 0, {what, ": no sample dropped after the start"});
    start_edge = smp_edge_time[slot(watch_first_drop - SAMPLE_LATENCY)];
    check(start_edge > start_request && start_edge <= start_time,
          $sformatf("%s: start edge at %0t, outside the transfer from %0t to %0t", what, start_edge, start_request, start_time));
    check_mbist_busy(what);

    // staging acts, commits are acknowledged and dropped
    word = random_word(60);
    reg_write(ADDR_LOAD_LOW, word[31:0]);
    reg_write(ADDR_LOAD_HIGH, word[63:32]);
    read_expect(ADDR_LOAD_LOW, word[31:0], {what, ", LOAD_LOW during the run"});
    read_expect(ADDR_LOAD_HIGH, word[63:32], {what, ", LOAD_HIGH during the run"});
    for (int c = 0; c < CHANNELS; c++) begin
      cfg_transfer(1'b1, ADDR_LOAD_COMMIT, {20'h0, 4'(c), 8'd7}, rdata, completed);
      check(completed, $sformatf("%s: commit to channel %0d during the run not acknowledged", what, c));
    end

    // pointing, step, amplitude and control act
    reg_write(ADDR_POINTING, 32'd9);
    read_expect(ADDR_POINTING, 32'd9, {what, ", POINTING during the run"});
    reg_write(ADDR_STEP, 32'd6);
    read_expect(ADDR_STEP, 32'd6, {what, ", STEP during the run"});
    reg_write(ADDR_AMPLITUDE, 32'h155);
    read_expect(ADDR_AMPLITUDE, 32'h155, {what, ", AMPLITUDE during the run"});
    reg_write(ADDR_CONTROL, 32'd3);
    read_expect(ADDR_CONTROL, 32'd1, {what, ", CONTROL during the run"});
    check_identity({what, ", restart during the run"});
    reg_write(ADDR_CONTROL, 32'd0);
    read_expect(ADDR_CONTROL, 32'd0, {what, ", CONTROL during the run"});
    read_expect(ADDR_ID, ID_VALUE, {what, ", ID during the run"});

    // a second start with fail-path fields is ignored
    cfg_transfer(1'b1, ADDR_MBIST_CONTROL, mbist_control(1'b1, 1'b1, 1, 'h33, 5), rdata, completed);
    check(completed, {what, ": second start not acknowledged"});
    check_mbist_busy({what, ", after a second start"});

    // commits late in the run: entry 200 before its last read, entry 3 after it
    wait_until(start_time + smp_period * (MBIST_CYCLES - 300));
    cfg_transfer(1'b1, ADDR_LOAD_COMMIT, {20'h0, 4'd4, 8'd200}, rdata, completed);
    check(completed, {what, ": late commit to entry 200 not acknowledged"});
    wait_until(start_time + smp_period * (MBIST_CYCLES - 160));
    cfg_transfer(1'b1, ADDR_LOAD_COMMIT, {20'h0, 4'd5, 8'd3}, rdata, completed);
    check(completed, {what, ": late commit to entry 3 not acknowledged"});
    read_expect(ADDR_MBIST_STATUS, 32'h1, {what, ", status after the late commits"});

    // a commit acknowledged just before E, when the nearest channel is back on its functional port
    wait_until(start_edge + smp_period * (MBIST_CYCLES - 16));
    cfg_transfer(1'b1, ADDR_LOAD_COMMIT, {20'h0, 4'(CHANNELS - 1), 8'd100}, rdata, completed);
    tail_request = request_time;
    tail_acknowledge = acknowledge_time;
    check(completed, {what, ": commit at the end of the run not acknowledged"});

    mbist_wait(what, status);
    check(status === mbist_status_done('0), $sformatf("%s: MBIST_STATUS %h, expected %h", what, status, mbist_status_done('0)));
    check_mbist_results('0, 0, 0, what);
    read_expect(ADDR_MBIST_CONTROL, 32'h0, {what, ", MBIST_CONTROL keeps the first start's fields"});
    watch_finish(what, dropped);

    // dropped commits left their entries as the run did
    mbist_cleared(what);
    probe_exact(8'd7, {what, ", entry of the commits during the run"});
    probe_exact(8'd200, {what, ", entry of the late commit"});
    probe_exact(8'd3, {what, ", entry of the last commit"});
    $display("xpic_tb: [%0t] %s: commit at the end of the run from %.1f to %.1f cycles after S", $realtime, what,
             (tail_request - start_edge) / smp_period, (tail_acknowledge - start_edge) / smp_period);
    if (tail_acknowledge < start_edge + smp_period * MBIST_CYCLES)
      probe_exact(8'd100, {what, ", entry of the commit at the end of the run"});
    else
      $display("xpic_tb: %s: that commit may have met E, so its entry is not checked", what);

    // the word staged during the run commits afterwards
    reg_write(ADDR_POINTING, 32'd9);
    reg_write(ADDR_LOAD_COMMIT, {20'h0, 4'd2, 8'd9});
    probe_exact(8'd9, {what, ", word staged during the run"});

    // step and amplitude written during the run, with freeze cleared then
    reg_write(ADDR_POINTING, 32'd9);
    mbist_adaptation(what);
  endtask

  // the fail path, and a start while busy
  task automatic mbist_inject();
    logic [31:0] status;
    logic [31:0] rdata;
    logic [31:0] control;
    bit completed;
    int dropped;
    string what;
    int channels [2];
    int entries [2];
    int bits [2];
    channels = '{3, 12};
    entries = '{'h5A, 'h20};
    bits = '{37, 17};
    preload(1);
    for (int run = 0; run < 2; run++) begin
      logic [CHANNELS-1:0] failed;
      what = $sformatf("mbist fail path, channel %0d", channels[run]);
      failed = '0;
      if (channels[run] < CHANNELS)
        failed[channels[run]] = 1'b1;
      mbist_traffic();
      control = mbist_control(1'b1, 1'b1, channels[run], entries[run], bits[run]);
      mbist_start(control, what);
      check_mbist_busy(what);

      // a start while busy changes nothing
      if (run == 0) begin
        cfg_transfer(1'b1, ADDR_MBIST_CONTROL, mbist_control(1'b1, 1'b1, 6, 'h10, 2), rdata, completed);
        check(completed, {what, ": start while busy not acknowledged"});
        check_mbist_busy({what, ", after a start while busy"});
      end

      mbist_wait(what, status);
      check(status === mbist_status_done(failed),
            $sformatf("%s: MBIST_STATUS %h, expected %h", what, status, mbist_status_done(failed)));
      check_mbist_results(failed, entries[run], bits[run], what);
      read_expect(ADDR_MBIST_CONTROL, mbist_fields, {what, ", MBIST_CONTROL after the run"});
      watch_finish(what, dropped);
    end

    // the flip leaves the written words as they are
    mbist_cleared("mbist fail path");
    probe_exact(8'h5A, "mbist fail path, injected entry");
  endtask

  // a reset in mid-run and the first access after it
  task automatic mbist_reset(input int which, input real period);
    logic [31:0] status;
    logic [31:0] rdata;
    logic [31:0] expected;
    bit completed;
    int dropped;
    longint release_cycle;
    string what;
    what = (which == RESET_SMP) ? "mbist rst_smp_n" : (which == RESET_CFG) ? "mbist rst_cfg_n" : "mbist both resets";

    // start from both resets, in functional mode
    mbist_quiet();
    rst_smp_n = 1'b0;
    rst_cfg_n = 1'b0;
    wait_cfg(2);
    test_mode = 1'b0;
    restart_domains(period);
    preload(1);

    mbist_traffic();
    mbist_start(mbist_control(1'b1, 1'b1, 15, 'h11, 9), what);
    wait_smp(random_range(1500, 6000));
    read_expect(ADDR_MBIST_STATUS, 32'h1, {what, ", status in mid-run"});

    // the reset, and a read of the status in the first clk_cfg cycle after it ends
    $display("xpic_tb: [%0t] %s: reset in mid-run", $realtime, what);
    fork
      reset_pulse(which, smp_period * 0.1 * random_range(1, 9), 4.0 * smp_period);
      begin
        if (which == RESET_SMP)
          @(posedge rst_smp_n);
        else
          @(posedge rst_cfg_n);
        release_cycle = smp_cycle;
        cfg_transfer(1'b0, ADDR_MBIST_STATUS, 32'h0, rdata, completed);
      end
    join
    expected = (which == RESET_CFG) ? 32'h1 : 32'h0;
    check(completed && rdata === expected,
          $sformatf("%s: first read after the reset gave MBIST_STATUS %h, expected %h", what, rdata, expected));

    if (which == RESET_CFG) begin
      // the run goes on to its end
      read_expect(ADDR_MBIST_CONTROL, mbist_fields, {what, ", MBIST_CONTROL after the reset"});
      mbist_wait(what, status);
      check(status === mbist_status_done('0), $sformatf("%s: MBIST_STATUS %h, expected %h", what, status, mbist_status_done('0)));
      check_mbist_results('0, 0, 0, what);
      watch_finish(what, dropped);
      mbist_cleared(what);
      probe_exact(8'd0, what);
      return;
    end

    // the run stopped and its state cleared
    mbist_fields = '0;
    read_expect(ADDR_MBIST_CONTROL, 32'h0, {what, ", MBIST_CONTROL after the reset"});
    check_mbist_results('0, 0, 0, {what, ", after the reset"});
    wait_smp(SAMPLE_LATENCY + 8);
    watch_enable = 1'b0;
    check(last_valid_cycle > release_cycle,
          $sformatf("%s: no valid output since the reset ended at cycle %0d", what, release_cycle));

    // the wrappers are back at the functional port
    mbist_quiet();
    preload(2);
    check_model = 1'b1;
    current_set = entry_set(shadow_pointing);
    probe_exact(8'd0, {what, ", load after the reset"});
    probe_exact(8'd1, {what, ", load after the reset"});
  endtask

  // phases of the memory test after a run's own checks
  task automatic run_mbist_phase();
    string phase;
    real period;
    longint errors_before;
    if (!$value$plusargs("mbist=%s", phase))
      return;
    period = 6.25;
    if ($value$plusargs("period_ns=%f", period))
      ;
    errors_before = errors;
    $display("xpic_tb: [%0t] memory test phase %s", $realtime, phase);
    case (phase)
      "good": mbist_good();
      "requests": mbist_requests();
      "inject": begin
        restart_domains(period);
        mbist_inject();
      end
      "reset": begin
        if (test_name == "reset_cfg")
          mbist_reset(RESET_CFG, period);
        else if (test_name == "reset_both")
          mbist_reset(RESET_BOTH, period);
        else
          mbist_reset(RESET_SMP, period);
      end
      default: check(1'b0, {"unknown memory test phase ", phase});
    endcase
    $display("xpic_tb: [%0t] memory test phase %s done, %0d errors", $realtime, phase, errors - errors_before);
  endtask

  // memory test under the workload's traffic, for its power

  localparam int MBIST_POWER_SETTLE = 8;

  bit power_count_enable = 1'b0;
  longint power_inputs = 0;
  longint power_outputs = 0;

  always @(negedge clk_smp) begin
    if (power_count_enable && adc_valid === 1'b1)
      power_inputs++;
    if (power_count_enable && dem_valid === 1'b1)
      power_outputs++;
  end

  // The stream's expected outputs assume the model's start edge, so only its
  // stimulus is played, from the queue, and the run is judged at the ports.
  task automatic test_mbist_power();
    logic [ADC_BITS+63:0] setup_operations [$];
    logic [ADC_BITS+63:0] start_operation [$];
    stimulus_t stimulus;
    bit found;
    int last;
    int waited;
    int dropped;
    longint end_cycle;
    realtime start_request;
    realtime start_acknowledge;
    realtime start_edge;
    realtime end_edge;
    string base;
    string what;
    what = "mbist power";
    base = {case_folder, "/mbist"};

    // read the case
    found = read_records({base, ".pre.hex"}, 48, pre_operations)
          & read_records({base, ".stream.hex"}, ADC_BITS + 64, stream_records)
          & read_records({base, ".post.hex"}, 48, post_operations);
    check(found, $sformatf("case mbist: vector files missing in %s", case_folder));
    check(stream_records.size() > 0, "case mbist: empty stream");
    if (!found || stream_records.size() == 0)
      return;
    last = -1;
    foreach (pre_operations[i]) begin
      if (pre_operations[i][47:44] == 4'd0)
        break;
      last = i;
    end
    check(last >= 0, "case mbist: no pre operations");
    if (last < 0)
      return;
    for (int i = 0; i < last; i++)
      setup_operations.push_back(pre_operations[i]);
    start_operation.push_back(pre_operations[last]);
    $display("xpic_tb: [%0t] case mbist: %0d pre operations, %0d stream cycles, %0d post operations",
             $realtime, last + 1, stream_records.size(), post_operations.size());

    // set up as the workload does, all but the last transfer
    stimulus_mode = MODE_IDLE;
    check_model = 1'b0;
    run_operations(setup_operations, "mbist pre");
    wait_smp(2 * SAMPLE_LATENCY);
    $display("xpic_tb: [%0t] case mbist: setup done, stream starts", $realtime);

    // queue the stream and count what enters and leaves
    foreach (stream_records[i]) begin
      stimulus.data = stream_records[i][ADC_BITS-1:0];
      stimulus.valid = stream_records[i][ADC_BITS];
      stimulus.pilot = stream_records[i][ADC_BITS+7:ADC_BITS+4];
      stimulus.pilot_valid = stream_records[i][ADC_BITS+8];
      stimulus.tag = i;
      stimulus_queue.push_back(stimulus);
    end
    power_inputs = 0;
    power_outputs = 0;
    power_count_enable = 1'b1;

    // watch from the stream's first output, so adc_valid is high through the start transfer
    waited = 0;
    while (dem_valid !== 1'b1 && waited < 64) begin
      @(posedge clk_smp);
      waited++;
    end
    check(dem_valid === 1'b1, {what, ": no output from the stream before the start"});
    wait_smp(MBIST_POWER_SETTLE);
    watch_start();

    // the last transfer starts the run
    $display("xpic_tb: [%0t] %s: last transfer, %h", $realtime, what, pre_operations[last][47:0]);
    run_operations(start_operation, "mbist start");
    start_request = request_time;
    start_acknowledge = acknowledge_time;

    // S from the first dropped sample, which is captured at S + 1
    wait_smp(SAMPLE_LATENCY + MBIST_POWER_SETTLE);
    start_edge = -1.0;
    check(watch_first_drop >= 0, {what, ": no sample dropped after the start transfer"});
    if (watch_first_drop >= 0) begin
      start_edge = smp_edge_time[slot(watch_first_drop - SAMPLE_LATENCY)];
      check(start_edge > start_request && start_edge <= start_acknowledge,
            $sformatf("%s: start edge at %0t, outside the transfer from %0t to %0t", what, start_edge,
                      start_request, start_acknowledge));
      $display("xpic_tb: [%0t] %s: start edge at %0t, transfer from %0t to %0t", $realtime, what, start_edge,
               start_request, start_acknowledge);
    end

    // E from the first sample taken after the gap, which is captured at E + 1
    // The register port stays idle until then, so that the window holds the run's
    // activity and the samples' alone.
    waited = 0;
    while (watch_gaps == 0 && waited < MBIST_CYCLES + 4 * SAMPLE_LATENCY) begin
      @(posedge clk_smp);
      waited++;
    end
    end_edge = -1.0;
    if (watch_gaps == 1 && watch_first_drop >= 0) begin
      end_cycle = watch_first_drop + watch_longest - SAMPLE_LATENCY;
      end_edge = smp_edge_time[slot(end_cycle)];
    end
    check(end_edge > start_edge && start_edge > 0.0, {what, ": dem_valid did not resume after the run"});
    watch_finish(what, dropped);
    if (watch_gaps > 0)
      check(watch_held !== 48'h0, {what, ": outputs were zero before the run, so the cleared weights go unseen"});

    // The window is rounded outwards, so that it holds both the start and the done edge.
    if (start_edge > 0.0 && end_edge > start_edge) begin
      $display("xpic_tb: [%0t] %s: done edge at %0t, %0d cycles after the start edge", $realtime, what, end_edge,
               longint'((end_edge - start_edge) / smp_period));
      $display("FIGURE mbist_start_ns %0d", longint'($floor(start_edge)));
      $display("FIGURE mbist_end_ns %0d", longint'($ceil(end_edge)));
    end

    // every sample outside the run passes
    drain();
    power_count_enable = 1'b0;
    $display("xpic_tb: [%0t] case mbist: stream done, %0d samples in, %0d out", $realtime, power_inputs, power_outputs);
    check(power_outputs == power_inputs - MBIST_CYCLES,
          $sformatf("%s: %0d outputs for %0d samples, expected %0d fewer", what, power_outputs, power_inputs,
                    MBIST_CYCLES));

    // outcome of the run
    read_expect(ADDR_MBIST_STATUS, mbist_status_done('0), {what, ", MBIST_STATUS after the run"});
    run_operations(post_operations, "mbist post");
    $display("xpic_tb: [%0t] case mbist: post operations done", $realtime);
  endtask

  // dispatch

  task automatic run_test();
    bit found;
    power_on();
    case (test_name)
      "workload": begin
        run_case("workload", found);
        if (found)
          report_throughput();
        reset_pulse(RESET_BOTH, 0.0, 4.0 * smp_period);
        wait_cfg(8);
        measure_lms_loop();
      end
      "converge": begin
        run_case("converge", found);
        if (found)
          report_residual();
      end
      "tie", "saturate", "gaps": run_case(test_name, found);
      "regs": test_regs();
      "pointing": test_pointing();
      "reset_smp": test_reset(RESET_SMP);
      "reset_cfg": test_reset(RESET_CFG);
      "reset_both": test_reset(RESET_BOTH);
      "mbist_power": test_mbist_power();
      default: check(1'b0, {"unknown test ", test_name});
    endcase
    run_mbist_phase();
    run_port_phase();
  endtask

  initial begin : main
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("cases=%s", case_folder))
      ;
    if ($value$plusargs("period_ns=%f", smp_period))
      ;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0193) ^ 32'h1;
    void'(random32());
    // keep the configuration clock within 1% of 20 ns, in a phase that drifts against clk_smp
    cfg_period = 20.0 * (1.0 + 0.0001 * random_range(-90, 90));
    smp_offset = smp_period * 0.1 * random_range(1, 9);
    cfg_offset = 1.013 + 0.1 * random_range(0, 150);
    for (int c = 0; c < CHANNELS; c++)
      for (int e = 0; e < 256; e++) begin
        sram_shadow[c][e] = '0;
      end
    model_state = identity_state();
    for (int i = 0; i < RING; i++) begin
      history_reset[i] = 1'b1;
      history_valid[i] = 1'b0;
      history_pilot_valid[i] = 1'b0;
    end
    current_set = '0;
    alternative_set = '0;
    $display("xpic_tb: test %s, seed %0d, clk_smp %.4f ns, clk_cfg %.4f ns", test_name, seed, smp_period, cfg_period);
    fork
      begin
        #(smp_offset);
        forever begin
          clk_smp = 1'b1;
          #(smp_period / 2.0);
          clk_smp = 1'b0;
          #(smp_period / 2.0);
        end
      end
      begin
        #(cfg_offset);
        forever begin
          clk_cfg = 1'b1;
          #(cfg_period / 2.0);
          clk_cfg = 1'b0;
          #(cfg_period / 2.0);

          // hold clk_cfg low until the resume time, when a test sets one
          if (cfg_resume_time > $realtime)
            #(cfg_resume_time - $realtime);
        end
      end
    join_none
    run_test();
    finish_run();
  end

  // watchdog
  initial begin : watchdog
    #(3_000_000);
    $display("xpic_tb: watchdog expired in test %s", test_name);
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

endmodule
