// Channel weight memory

module xpic_weight_ram (
  input  logic        clk,
  input  logic        rst_hold_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  pointing,
  input  logic        load_strobe,
  input  logic [7:0]  load_entry,
  input  logic [63:0] load_data,
  input  logic        test_select,
  input  logic        test_access,
  input  logic        test_write,
  input  logic [7:0]  test_address,
  input  logic [2:0]  test_background,
  input  logic        test_polarity,
  output logic        test_read,
  output logic [7:0]  test_read_address,
  output logic [2:0]  test_read_background,
  output logic        test_read_polarity,
  output logic [63:0] weight_out,
  output logic        weight_hold
);

  // Port mode
  // The BIST port is selected two edges after the command's select, and no
  // access of either port is set at the edges next to a change of A_BIST_EN.
  logic select_q;
  logic bist_select_q;
  logic bist_enable_q;
  logic test_busy;

  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      select_q <= 1'b0;
      bist_enable_q <= 1'b0;
    end else begin
      select_q <= test_select;
      bist_enable_q <= test_select & test_access & select_q & bist_select_q;
    end
  end

  always_ff @(posedge clk) begin
    bist_select_q <= select_q;
  end

  assign test_busy = test_select | select_q | bist_select_q;

  // SRAM input registers
  // They clear synchronously, never asynchronously, so a reset cannot move an SRAM
  // input between clock edges. A write turns the read off, so A_DOUT keeps the last
  // word read while the weight register holds.
  logic [7:0]  address_next;
  logic [7:0]  address_q;
  logic [63:0] data_q;
  logic        enable_q;
  logic        write_q;
  logic        read_q;
  logic        reread_q;
  logic        data_clk;

  assign address_next = load_strobe ? load_entry : pointing;

  // A read of the address that the cycle before also read returns the same
  // word, so the weight register holds through it as through a write. Around
  // a memory test the functional port stays idle and the weight register takes
  // every word, so the first read after the test loads it.
  // In reset the port keeps reading the pointing entry, which POINTING's reset
  // makes entry 0, so the weight register holds that word when the first sample
  // after the reset arrives. A read stopped in reset would leave the old entry's
  // word on A_DOUT for the first samples.
  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      address_q <= pointing;
      enable_q <= ~test_busy;
      write_q <= 1'b0;
      read_q <= ~test_busy;
      reread_q <= 1'b0;
      weight_hold <= 1'b0;
    end else begin
      address_q <= address_next;
      enable_q <= ~test_busy;
      write_q <= ~test_busy & load_strobe;
      read_q <= ~test_busy & ~load_strobe;
      reread_q <= ~test_busy & ~load_strobe & read_q & (address_next == address_q);
      weight_hold <= ~test_select & (write_q | reread_q);
    end
  end

  // Write data, clocked only for a load
  xpic_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load_strobe),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= load_data;
  end

  // BIST strobes
  logic bist_write_q;
  logic bist_read_q;

  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      bist_write_q <= 1'b0;
      bist_read_q <= 1'b0;
    end else begin
      bist_write_q <= test_access & test_write;
      bist_read_q <= test_access & ~test_write;
    end
  end

  // BIST address and pattern, clocked only for an access
  logic       bist_clk;
  logic [7:0] bist_address_q;
  logic [2:0] bist_background_q;
  logic       bist_polarity_q;

  xpic_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (test_access),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  always_ff @(posedge bist_clk) begin
    bist_address_q <= test_address;
    bist_background_q <= test_background;
    bist_polarity_q <= test_polarity;
  end

  // Decode the background into the written word
  logic [5:0]  stripe_select;
  logic [63:0] bist_data;

  always_comb begin
    for (int b = 1; b <= 6; b++) begin
      stripe_select[b-1] = (bist_background_q == 3'(b));
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      bist_data[i] = bist_polarity_q ^ (|(stripe_select & 6'(i)));
    end
  end

  // Compare pipeline taps
  assign test_read = bist_enable_q & bist_read_q;
  assign test_read_address = bist_address_q;
  assign test_read_background = bist_background_q;
  assign test_read_polarity = bist_polarity_q;

  // Port enables at the pins
  // Test mode holds the BIST port off in shift and capture.
  logic bist_mode;
  logic bist_memory_enable;

  assign bist_mode = bist_select_q & ~test_mode;
  assign bist_memory_enable = bist_enable_q & ~test_mode;

  // Weight SRAM
  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (enable_q),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (address_q),
    .A_DIN       (data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (weight_out),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write_q),
    .A_BIST_REN  (bist_read_q),
    .A_BIST_ADDR (bist_address_q),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Check SRAM inputs change only at a rising edge
  // The check is clocked on both edges. At a rising edge it compares what the
  // inputs held just before it with what they held at the falling edge, so a
  // change inside the low phase, such as from a reset, fails.
  logic [150:0] sram_inputs;

  assign sram_inputs = {address_q, data_q, enable_q, write_q, read_q, bist_mode, bist_memory_enable, bist_write_q,
                        bist_read_q, bist_address_q, bist_data};

  sram_inputs_at_edge: assert property (@(clk) !clk && $past(clk) |-> $stable(sram_inputs));

  // Check no access next to a change of port
  // The edges before and after A_BIST_EN changes must see both enables low.
  bist_mode_change_idle: assert property (@(posedge clk) bist_mode != $past(bist_mode)
                                          |-> !enable_q && !bist_memory_enable && !$past(enable_q)
                                              && !$past(bist_memory_enable));

endmodule
