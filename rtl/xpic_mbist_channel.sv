// Memory test of one channel

module xpic_mbist_channel (
  input  logic        clk,
  input  logic        rst_hold_n,
  input  logic        scan_en,
  input  logic        select_in,
  input  logic        clear_in,
  input  logic        access_in,
  input  logic        write_in,
  input  logic [7:0]  address_in,
  input  logic [2:0]  background_in,
  input  logic        polarity_in,
  input  logic        flip_in,
  output logic        select,
  output logic        clear,
  output logic        access,
  output logic        write,
  output logic [7:0]  address,
  output logic [2:0]  background,
  output logic        polarity,
  output logic        flip,
  input  logic        inject_select,
  input  logic [5:0]  inject_bit,
  input  logic        test_read,
  input  logic [7:0]  test_read_address,
  input  logic [2:0]  test_read_background,
  input  logic        test_read_polarity,
  input  logic [63:0] weight,
  output logic        failed,
  output logic [7:0]  failed_entry,
  output logic [5:0]  failed_bit
);

  // Clock gate
  // The gate also opens in reset, because every register behind it clears
  // synchronously. It opens from a registered copy of the reset, so that the
  // reset reaches only flip-flops, one edge later, while it is still held.
  logic test_clk;
  logic gate_enable;
  logic reset_q;
  logic read_first_q;
  logic read_second_q;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_hold_n;
  end

  assign gate_enable = reset_q | select_in | select | test_read | read_first_q | read_second_q;

  xpic_clock_gate u_test_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  // Command stage
  always_ff @(posedge test_clk) begin
    if (!rst_hold_n) begin
      select <= 1'b0;
      clear <= 1'b0;
      access <= 1'b0;
    end else begin
      select <= select_in;
      clear <= clear_in;
      access <= access_in;
    end
  end

  always_ff @(posedge test_clk) begin
    write <= write_in;
    address <= address_in;
    background <= background_in;
    polarity <= polarity_in;
    flip <= flip_in;
  end

  // Read pipeline to the weight register
  // The wrapper's BIST registers hold a read at edge t, the weight register takes
  // its word at t + 2, and the compare registers the outcome at t + 3.
  logic       flip_q;
  logic [7:0] address_first_q;
  logic [2:0] background_first_q;
  logic       polarity_first_q;
  logic       flip_first_q;
  logic [7:0] address_second_q;
  logic [2:0] background_second_q;
  logic       polarity_second_q;
  logic       flip_second_q;

  always_ff @(posedge test_clk) begin
    if (!rst_hold_n) begin
      read_first_q <= 1'b0;
      read_second_q <= 1'b0;
    end else begin
      read_first_q <= test_read;
      read_second_q <= read_first_q;
    end
  end

  always_ff @(posedge test_clk) begin
    flip_q <= flip;
    address_first_q <= test_read_address;
    background_first_q <= test_read_background;
    polarity_first_q <= test_read_polarity;
    flip_first_q <= flip_q & inject_select;
    address_second_q <= address_first_q;
    background_second_q <= background_first_q;
    polarity_second_q <= polarity_first_q;
    flip_second_q <= flip_first_q;
  end

  // Expected word
  logic [5:0]  stripe_select;
  logic [63:0] expected;

  always_comb begin
    for (int b = 1; b <= 6; b++) begin
      stripe_select[b-1] = (background_second_q == 3'(b));
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      expected[i] = polarity_second_q ^ (|(stripe_select & 6'(i))) ^ (flip_second_q & (inject_bit == 6'(i)));
    end
  end

  // Find the lowest failing bit
  // A tree of pairs keeps the encoder at six multiplexer levels.
  logic [63:0] mismatch;
  logic        mismatch_found;
  logic [5:0]  mismatch_bit;

  assign mismatch = weight ^ expected;

  for (genvar level = 0; level < 6; level++) begin : gen_level
    localparam int NODES = 32 >> level;

    logic [NODES-1:0] found;
    logic [level:0]   index [NODES];

    for (genvar node = 0; node < NODES; node++) begin : gen_node
      logic low_found;
      logic high_found;
      logic [level:0] low_index;
      logic [level:0] high_index;

      if (level == 0) begin : gen_leaf
        assign low_found = mismatch[2*node];
        assign high_found = mismatch[2*node+1];
        assign low_index = 1'b0;
        assign high_index = 1'b1;
      end else begin : gen_inner
        assign low_found = gen_level[level-1].found[2*node];
        assign high_found = gen_level[level-1].found[2*node+1];
        assign low_index = {1'b0, gen_level[level-1].index[2*node]};
        assign high_index = {1'b1, gen_level[level-1].index[2*node+1]};
      end

      assign found[node] = low_found | high_found;
      assign index[node] = low_found ? low_index : high_index;
    end
  end

  assign mismatch_found = gen_level[5].found[0];
  assign mismatch_bit = gen_level[5].index[0];

  // First failure of the run
  always_ff @(posedge test_clk) begin
    if (!rst_hold_n || clear) begin
      failed <= 1'b0;
      failed_entry <= '0;
      failed_bit <= '0;
    end else if (read_second_q && mismatch_found && !failed) begin
      failed <= 1'b1;
      failed_entry <= address_second_q;
      failed_bit <= mismatch_bit;
    end
  end

endmodule
