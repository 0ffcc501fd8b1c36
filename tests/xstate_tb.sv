// Four-state reset check

`timescale 1ns/1ps

module xstate_tb;

  parameter int CHANNELS = 10;

  localparam real SMP_HALF = 3.125;
  localparam real CFG_HALF = 10.0;
  localparam int RESET_CYCLES = 4;
  localparam int ACK_LIMIT = 64;
  localparam int TRAFFIC_CYCLES = 600;
  localparam int ERROR_PRINT_LIMIT = 20;

  // clocks, free-running from the start
  logic clk_smp = 1'b0;
  logic clk_cfg = 1'b0;

  always #(SMP_HALF) clk_smp = ~clk_smp;

  initial begin
    #1.7;
    forever #(CFG_HALF) clk_cfg = ~clk_cfg;
  end

  // every input known from time 0, the design itself unknown
  logic rst_smp_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic [32*CHANNELS-1:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic [3:0] pilot_data = '0;
  logic pilot_valid = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;

  logic [47:0] dem_data;
  logic dem_valid;
  logic dem_early_valid;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0] scan_out;

  xpic dut (
    .clk_smp         (clk_smp),
    .rst_smp_n       (rst_smp_n),
    .clk_cfg         (clk_cfg),
    .rst_cfg_n       (rst_cfg_n),
    .adc_data        (adc_data),
    .adc_valid       (adc_valid),
    .pilot_data      (pilot_data),
    .pilot_valid     (pilot_valid),
    .dem_data        (dem_data),
    .dem_valid       (dem_valid),
    .dem_early_valid (dem_early_valid),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // results
  longint checks = 0;
  longint errors = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= ERROR_PRINT_LIMIT)
        $display("xstate_tb: ERROR [%t] %s", $realtime, message);
    end
  endfunction

  // check the sample side's outputs every cycle once its reset has been asserted
  bit smp_armed = 1'b0;
  bit dem_data_due = 1'b0;
  longint smp_checked = 0;

  always @(negedge clk_smp) begin
    if (smp_armed) begin
      smp_checked++;
      check(!$isunknown(dem_valid), $sformatf("dem_valid is %b", dem_valid));
      check(!$isunknown(dem_early_valid), $sformatf("dem_early_valid is %b", dem_early_valid));
      check(scan_out === 8'h00, $sformatf("scan_out is %b in functional mode", scan_out));
      if (dem_valid === 1'b1)
        dem_data_due = 1'b1;
      if (dem_data_due)
        check(!$isunknown(dem_data), $sformatf("dem_data is %h after dem_valid", dem_data));
    end
  end

  // check the configuration side's outputs in the same way
  bit cfg_armed = 1'b0;
  bit read_pending = 1'b0;
  longint cfg_checked = 0;

  always @(negedge clk_cfg) begin
    if (cfg_armed) begin
      cfg_checked++;
      check(!$isunknown(cfg_ack), $sformatf("cfg_ack is %b", cfg_ack));
      check(scan_out === 8'h00, $sformatf("scan_out is %b in functional mode", scan_out));
      if (cfg_ack === 1'b1 && read_pending)
        check(!$isunknown(cfg_rdata), $sformatf("cfg_rdata is %h with cfg_ack after a read", cfg_rdata));
    end
  end

  // check the outputs before the next clock edge
  // A control flop without a reset whose input is already cleared becomes known at
  // the first edge, so only a check ahead of that edge sees it.
  task automatic check_at_assertion();
    check(dem_valid === 1'b0, $sformatf("dem_valid is %b at the reset assertion", dem_valid));
    check(dem_early_valid === 1'b0, $sformatf("dem_early_valid is %b at the reset assertion", dem_early_valid));
    check(cfg_ack === 1'b0, $sformatf("cfg_ack is %b at the reset assertion", cfg_ack));
    check(scan_out === 8'h00, $sformatf("scan_out is %b at the reset assertion", scan_out));
  endtask

  // assert both resets together for their minimum lengths
  task automatic reset_both();
    rst_smp_n = 1'b0;
    rst_cfg_n = 1'b0;
    #0.5;
    check_at_assertion();
    smp_armed = 1'b1;
    cfg_armed = 1'b1;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk_smp);
        @(negedge clk_smp);
        rst_smp_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk_cfg);
        @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
      end
    join
    $display("xstate_tb: [%t] both resets released", $realtime);
  endtask

  // one register transfer, four-phase
  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge clk_cfg);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    read_pending = !write;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ACK_LIMIT);
    check(cfg_ack === 1'b1, $sformatf("no cfg_ack for address %h", address));
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(negedge clk_cfg);
      waited++;
    end
    read_pending = 1'b0;
  endtask

  task automatic cfg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  // samples and pilots from a fixed generator, three valid cycles in four
  logic [31:0] random_state = 32'h2468_ace1;
  bit traffic_on = 1'b0;
  longint traffic_cycle = 0;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(negedge clk_smp) begin
    if (traffic_on) begin
      traffic_cycle++;
      for (int word = 0; word < CHANNELS; word++)
        adc_data[32*word +: 32] = random32();
      adc_valid = (traffic_cycle % 4) != 3;
      pilot_data = random32() % 16;
      pilot_valid = traffic_cycle % 2;
    end else begin
      adc_valid = 1'b0;
      pilot_valid = 1'b0;
    end
  end

  // set up the block: weights at entry 0, then the controls
  task automatic configure();
    logic [31:0] identity;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      cfg_write_word(12'h008, 32'h0812_f440 ^ (channel << 4));
      cfg_write_word(12'h009, 32'h0c20_06fa ^ (channel << 12));
      cfg_write_word(12'h00a, {20'h0, 4'(channel), 8'h00});
    end
    cfg_write_word(12'h001, 32'h0);
    cfg_write_word(12'h002, 32'd8);
    cfg_write_word(12'h004, 32'd96);
    cfg_write_word(12'h003, 32'h0);
    cfg_access(1'b0, 12'h000, 32'h0, identity);
    $display("xstate_tb: [%t] weights loaded for %0d channels, ID reads %h", $realtime, CHANNELS, identity);
  endtask

  // read the coefficients while samples flow
  task automatic read_coefficients();
    logic [31:0] value;
    for (int index = 0; index < 4; index++) begin
      cfg_access(1'b0, 12'h010 + 12'(index), 32'h0, value);
      $display("xstate_tb: [%t] COEF_%0d%0d reads %h", $realtime, index / 2, index % 2, value);
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("xstate_tb: design starts unknown, every input driven");

    // first reset from the unknown state, ahead of the first clock edge
    #1;
    reset_both();
    $display("xstate_tb: [%t] outputs checked since the assertion", $realtime);
    configure();

    // traffic with register reads
    traffic_on = 1'b1;
    fork
      repeat (TRAFFIC_CYCLES) @(posedge clk_smp);
      read_coefficients();
    join
    $display("xstate_tb: [%t] %0d traffic cycles, dem_data checked since dem_valid %s",
             $realtime, traffic_cycle, dem_data_due ? "rose" : "never rose");
    check(dem_data_due, "dem_valid never rose in traffic");

    // both resets again in mid-traffic, then traffic once more
    @(negedge clk_smp);
    #1;
    reset_both();
    configure();
    repeat (TRAFFIC_CYCLES / 2) @(posedge clk_smp);
    traffic_on = 1'b0;
    repeat (20) @(posedge clk_smp);

    $display("xstate_tb: %0d clk_smp and %0d clk_cfg cycles checked, %0d checks, %0d errors",
             smp_checked, cfg_checked, checks, errors);
    if (errors == 0 && checks > 0)
      $display("XSTATE PASS");
    else begin
      $display("XSTATE FAIL");
      $error("%0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

endmodule
