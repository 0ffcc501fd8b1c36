// Scan shift test

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHANNELS = 10;

  localparam int CHAINS = 8;
  localparam int CONFIG_CHAIN = 7;
  localparam real HALF_PERIOD = 20.0;
  localparam int ERROR_PRINT_LIMIT = 20;

  // both clocks stopped until a chain of their own shifts
  logic clk_smp = 1'b0;
  logic clk_cfg = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [47:0] dem_data;
  logic dem_valid;
  logic dem_early_valid;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  // shift mode, resets released, functional inputs low
  xpic dut (
    .clk_smp         (clk_smp),
    .rst_smp_n       (1'b1),
    .clk_cfg         (clk_cfg),
    .rst_cfg_n       (1'b1),
    .adc_data        ({(32 * CHANNELS){1'b0}}),
    .adc_valid       (1'b0),
    .pilot_data      (4'h0),
    .pilot_valid     (1'b0),
    .dem_data        (dem_data),
    .dem_valid       (dem_valid),
    .dem_early_valid (dem_early_valid),
    .cfg_req         (1'b0),
    .cfg_write       (1'b0),
    .cfg_addr        (12'h000),
    .cfg_wdata       (32'h0000_0000),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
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
        $display("scan_shift_tb: ERROR [%t] %s", $realtime, message);
    end
  endfunction

  // pattern of each chain: a preamble, then one load for each bit of the position
  // The preamble has a walking one, alternating bits, pairs and scrambled bits, with
  // the one's place and the phases set by the chain, so a chain fed from another
  // chain's input does not pass. In load j every flop receives bit j of its own
  // position, so a flop out of place differs from the expected bit in one load at least.
  localparam int PREAMBLE = 128;
  int block_length [CHAINS] = '{default: 1};

  function automatic logic pattern_bit(int chain, int index);
    logic [31:0] mixed;
    int offset;
    if (index < 16)
      return index == 3 + chain;
    if (index < 48)
      return 1'((index + chain) % 2);
    if (index < 80)
      return 1'(((index + chain) / 2) % 2);
    if (index < PREAMBLE) begin
      mixed = 32'(index) * 32'h9e37_79b1 ^ 32'(chain + 1) * 32'h85eb_ca6b;
      mixed ^= mixed >> 15;
      mixed *= 32'h2c1b_3c6d;
      mixed ^= mixed >> 12;
      return mixed[0];
    end
    offset = index - PREAMBLE;
    return 1'(((block_length[chain] - offset % block_length[chain]) >> (offset / block_length[chain])) & 1);
  endfunction

  // compare one flop with the bit shifted into its place
  longint flops_checked = 0;

  function automatic void check_flop(int chain, int position, logic inverted, int shifted, logic value,
                                     string name);
    logic expected;
    if (shifted < position)
      return;
    flops_checked++;
    expected = pattern_bit(chain, shifted - position) ^ inverted;
    check(value === expected, $sformatf("chain %0d position %0d (%s) holds %b, expected %b",
                                        chain, position, name, value, expected));
  endfunction

  `include "scan_chains.svh"

  // shift a group of chains on one clock, watching scan_out from the first full load
  int shifted [CHAINS] = '{default: 0};

  task automatic shift_once(input int first, input int last, input bit config_side);
    for (int chain = first; chain <= last; chain++)
      scan_in[chain] = pattern_bit(chain, shifted[chain]);
    #(HALF_PERIOD);
    if (config_side)
      clk_cfg = 1'b1;
    else
      clk_smp = 1'b1;
    #(HALF_PERIOD);
    clk_cfg = 1'b0;
    clk_smp = 1'b0;
    for (int chain = first; chain <= last; chain++) begin
      int length = CHAIN_LENGTH[chain];
      shifted[chain]++;
      if (shifted[chain] >= length)
        check(scan_out[chain] === (pattern_bit(chain, shifted[chain] - length) ^ CHAIN_INVERTED[chain]),
              $sformatf("scan_out[%0d] is %b after %0d shifts, expected bit %0d of the pattern",
                        chain, scan_out[chain], shifted[chain], shifted[chain] - length));
    end
  endtask

  task automatic shift_group(input int first, input int last, input bit config_side);
    int longest = 1;
    int loads;
    for (int chain = first; chain <= last; chain++)
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    loads = $clog2(longest + 1);
    for (int chain = first; chain <= last; chain++)
      block_length[chain] = longest;
    $display("scan_shift_tb: [%t] shifting chains %0d to %0d on %s, %0d cycles of preamble and %0d loads of %0d",
             $realtime, first, last, config_side ? "clk_cfg" : "clk_smp", PREAMBLE, loads, longest);
    repeat (PREAMBLE)
      shift_once(first, last, config_side);
    for (int load = 0; load < loads; load++) begin
      repeat (longest)
        shift_once(first, last, config_side);
      flops_checked = 0;
      check_contents(shifted);
      $display("scan_shift_tb: [%t] load %0d in place, %0d flops checked, %0d errors so far",
               $realtime, load, flops_checked, errors);
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan_shift_tb: chain %0d has %0d flops", chain, CHAIN_LENGTH[chain]);

    // sample domain chains together, then the configuration chain alone
    // The sample chains are checked again after the configuration chain, to see
    // that they held still while clk_cfg ran.
    shift_group(0, CONFIG_CHAIN - 1, 1'b0);
    shift_group(CONFIG_CHAIN, CONFIG_CHAIN, 1'b1);

    $display("scan_shift_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0)
      $display("SCAN PASS");
    else begin
      $display("SCAN FAIL");
      $error("%0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

endmodule
