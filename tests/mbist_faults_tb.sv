// Memory test against planted SRAM faults

`timescale 1ns/1ps

module mbist_faults_tb;

  localparam int CHANNELS = 10;
  localparam int OPERATIONS = 7 * 10 * 256;
  localparam int POLL_CYCLES = 1000;
  localparam int POLL_LIMIT = 40;
  localparam real SMP_PERIOD = 6.25;
  localparam real CFG_PERIOD = 20.0;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_MBIST_CONTROL = 12'h030;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h031;
  localparam logic [11:0] ADDR_MBIST_RESULT = 12'h050;

  // fault kinds of the model
  localparam int FAULT_NONE = 0;
  localparam int FAULT_STUCK_0 = 1;
  localparam int FAULT_STUCK_1 = 2;
  localparam int FAULT_NO_RISE = 3;
  localparam int FAULT_NO_FALL = 4;
  localparam int FAULT_WRITE_ALIAS = 5;
  localparam int FAULT_READ_ALIAS = 6;
  localparam int FAULT_WORD_SET = 7;
  localparam int FAULT_WORD_INVERT = 8;
  localparam int FAULT_NEIGHBOUR_INVERT = 9;

  logic clk_smp = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [47:0] dem_data;
  logic dem_valid;
  logic dem_early_valid;
  logic [7:0] scan_out;

  xpic dut (
    .clk_smp        (clk_smp),
    .rst_smp_n      (rst_smp_n),
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .adc_data       ('0),
    .adc_valid      (1'b0),
    .pilot_data     (4'h0),
    .pilot_valid    (1'b0),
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
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  initial begin
    #1.7;
    forever begin
      clk_smp = 1'b1;
      #(SMP_PERIOD / 2.0);
      clk_smp = 1'b0;
      #(SMP_PERIOD / 2.0);
    end
  end

  initial begin
    #4.3;
    forever begin
      clk_cfg = 1'b1;
      #(CFG_PERIOD / 2.0);
      clk_cfg = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  int checks = 0;
  int errors = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("mbist_faults: ERROR [%0t] %s", $realtime, message);
    end
  endfunction

  // register port transfer
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    int waited;
    @(negedge clk_cfg);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < 64) begin
      @(negedge clk_cfg);
      waited++;
    end
    check(cfg_ack === 1'b1, $sformatf("no cfg_ack for address %h", address));
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < 64) begin
      @(negedge clk_cfg);
      waited++;
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    transfer(1'b1, address, data, rdata);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    transfer(1'b0, address, 32'h0, data);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    check(data === expected, $sformatf("%s: read of %h gave %h, expected %h", what, address, data, expected));
  endtask

  // fault settings, copied into each channel's model on plant_update
  int plant_kind [CHANNELS];
  int plant_entry [CHANNELS];
  int plant_bit [CHANNELS];
  int plant_other_entry [CHANNELS];
  int plant_other_bit [CHANNELS];
  bit plant_rise [CHANNELS];
  int protocol_errors [CHANNELS];
  int test_accesses [CHANNELS];
  int fault_activations [CHANNELS];
  event plant_update;
  event count_update;

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_model
    always @(plant_update) begin
      dut.gen_channel[c].u_weight_ram.u_sram.fault_kind = plant_kind[c];
      dut.gen_channel[c].u_weight_ram.u_sram.fault_entry = plant_entry[c];
      dut.gen_channel[c].u_weight_ram.u_sram.fault_bit = plant_bit[c];
      dut.gen_channel[c].u_weight_ram.u_sram.fault_other_entry = plant_other_entry[c];
      dut.gen_channel[c].u_weight_ram.u_sram.fault_other_bit = plant_other_bit[c];
      dut.gen_channel[c].u_weight_ram.u_sram.fault_rise = plant_rise[c];
    end

    always @(count_update) begin
      protocol_errors[c] = dut.gen_channel[c].u_weight_ram.u_sram.protocol_errors;
      test_accesses[c] = dut.gen_channel[c].u_weight_ram.u_sram.test_accesses;
      fault_activations[c] = dut.gen_channel[c].u_weight_ram.u_sram.fault_activations;
    end
  end

  task automatic apply_plants();
    -> plant_update;
    #0.01;
  endtask

  task automatic read_counts();
    -> count_update;
    #0.01;
  endtask

  // planted faults: kind, channel, cells, and the entry and bit the test must report
  typedef struct {
    string name;
    int kind;
    int channel;
    int entry;
    int bit_index;
    int other_entry;
    int other_bit;
    bit rise;
    int report_entry;
    int report_bit;
  } fault_t;

  fault_t faults [$];

  function automatic void add_fault(string name, int kind, int channel, int entry, int bit_index,
                                    int other_entry, int other_bit, bit rise, int report_entry, int report_bit);
    fault_t fault;
    fault.name = name;
    fault.kind = kind;
    fault.channel = channel;
    fault.entry = entry;
    fault.bit_index = bit_index;
    fault.other_entry = other_entry;
    fault.other_bit = other_bit;
    fault.rise = rise;
    fault.report_entry = report_entry;
    fault.report_bit = report_bit;
    faults.push_back(fault);
  endfunction

  // A read that returns the wrong one of D and ~D differs in every bit, so an
  // alias reports bit 0.
  initial begin
    add_fault("stuck-at 0", FAULT_STUCK_0, 0, 'h17, 41, 0, 0, 1'b1, 'h17, 41);
    add_fault("stuck-at 1", FAULT_STUCK_1, 1, 'hE3, 6, 0, 0, 1'b1, 'hE3, 6);
    add_fault("transition 0 to 1 lost", FAULT_NO_RISE, 2, 'h80, 63, 0, 0, 1'b1, 'h80, 63);
    add_fault("transition 1 to 0 lost", FAULT_NO_FALL, 3, 'h01, 0, 0, 0, 1'b1, 'h01, 0);
    add_fault("address, writes of 40 reach C5", FAULT_WRITE_ALIAS, 4, 'h40, 0, 'hC5, 0, 1'b1, 'hC5, 0);
    add_fault("address, reads of 9C return 1C", FAULT_READ_ALIAS, 5, 'h9C, 0, 'h1C, 0, 1'b1, 'h9C, 0);
    add_fault("word coupling, bit 12 rising sets bit 45", FAULT_WORD_SET, 6, 'h33, 12, 0, 45, 1'b1, 'h33, 45);
    add_fault("word coupling, bit 50 falling inverts bit 3", FAULT_WORD_INVERT, 7, 'h6E, 50, 0, 3, 1'b0, 'h6E, 3);
    add_fault("neighbour coupling, A0 bit 20 rising inverts A1 bit 33", FAULT_NEIGHBOUR_INVERT, 8, 'hA0, 20,
              'hA1, 33, 1'b1, 'hA1, 33);
    add_fault("neighbour coupling, 5F bit 7 falling inverts 5E bit 7", FAULT_NEIGHBOUR_INVERT, 9, 'h5F, 7,
              'h5E, 7, 1'b0, 'h5E, 7);
  end

  // one run through the register port, and its status and results
  int runs = 0;

  task automatic run_test(input string what, input int failed_channel, input int entry, input int bit_index);
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] result;
    int polls;
    write_register(ADDR_MBIST_CONTROL, 32'h1);
    runs++;
    polls = 0;
    forever begin
      repeat (POLL_CYCLES) @(posedge clk_smp);
      read_register(ADDR_MBIST_STATUS, status);
      if (status !== 32'h1 || polls >= POLL_LIMIT)
        break;
      polls++;
    end
    expected = 32'h2;
    if (failed_channel < 0)
      expected[2] = 1'b1;
    else
      expected[16 + failed_channel] = 1'b1;
    check(status === expected, $sformatf("%s: MBIST_STATUS %h, expected %h", what, status, expected));
    for (int c = 0; c < CHANNELS; c++) begin
      read_register(ADDR_MBIST_RESULT + 12'(c), result);
      expected = (c == failed_channel) ? {10'h0, 6'(bit_index), 8'(entry), 7'h0, 1'b1} : 32'h0;
      check(result === expected, $sformatf("%s: MBIST_RESULT_%0d %h, expected %h", what, c, result, expected));
    end
    $display("mbist_faults: [%0t] %s: MBIST_STATUS %h", $realtime, what, status);
  endtask

  int unplanted = -1;

  initial begin : main
    int errors_before;
    if ($value$plusargs("unplanted=%d", unplanted))
      $display("mbist_faults: fault %0d is left out but still expected", unplanted);
    for (int c = 0; c < CHANNELS; c++) begin
      plant_kind[c] = FAULT_NONE;
      plant_entry[c] = 0;
      plant_bit[c] = 0;
      plant_other_entry[c] = 0;
      plant_other_bit[c] = 0;
      plant_rise[c] = 1'b1;
    end
    apply_plants();

    // reset both domains
    repeat (6) @(posedge clk_cfg);
    rst_cfg_n = 1'b1;
    #(SMP_PERIOD * 1.3);
    rst_smp_n = 1'b1;
    repeat (8) @(posedge clk_cfg);
    read_expect(ADDR_ID, 32'h5850_0A01, "ID");

    // good memories
    run_test("good memories", -1, 0, 0);

    // each fault alone
    foreach (faults[i]) begin
      fault_t fault;
      fault = faults[i];
      errors_before = errors;
      if (i != unplanted) begin
        plant_kind[fault.channel] = fault.kind;
        plant_entry[fault.channel] = fault.entry;
        plant_bit[fault.channel] = fault.bit_index;
        plant_other_entry[fault.channel] = fault.other_entry;
        plant_other_bit[fault.channel] = fault.other_bit;
        plant_rise[fault.channel] = fault.rise;
        apply_plants();
      end
      read_counts();
      begin
        int activations_before;
        activations_before = fault_activations[fault.channel];
        run_test($sformatf("%s in channel %0d", fault.name, fault.channel), fault.channel, fault.report_entry,
                 fault.report_bit);
        read_counts();
        if (fault.kind >= FAULT_WRITE_ALIAS)
          check(fault_activations[fault.channel] > activations_before,
                $sformatf("%s: the fault never acted", fault.name));
      end
      plant_kind[fault.channel] = FAULT_NONE;
      apply_plants();
      $display("mbist_faults: [%0t] %s in channel %0d at entry %h bit %0d: %s", $realtime, fault.name,
               fault.channel, fault.report_entry, fault.report_bit, (errors == errors_before) ? "reported" : "MISSED");
    end

    // good memories again, after every fault is taken out
    run_test("good memories after the faults", -1, 0, 0);

    // every run made every operation once in each memory, and never broke the mode change
    read_counts();
    for (int c = 0; c < CHANNELS; c++) begin
      check(test_accesses[c] == runs * OPERATIONS,
            $sformatf("channel %0d: %0d accesses through the test port in %0d runs, expected %0d", c,
                      test_accesses[c], runs, runs * OPERATIONS));
      check(protocol_errors[c] == 0, $sformatf("channel %0d: %0d accesses next to a mode change", c, protocol_errors[c]));
    end

    $display("mbist_faults: %0d runs, %0d checks, %0d errors", runs, checks, errors);
    if (errors == 0 && checks > 0)
      $display("MBIST FAULTS PASS");
    else begin
      $display("MBIST FAULTS FAIL");
      $error("%0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

  initial begin : watchdog
    #(4_000_000);
    $display("mbist_faults: watchdog expired");
    $display("MBIST FAULTS FAIL");
    $error("watchdog expired");
    $finish;
  end

endmodule
