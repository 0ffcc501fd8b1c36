// Channel weight memory

module xpic_weight_ram (
  input  logic        clk,
  input  logic        rst_hold_n,
  input  logic        scan_en,
  input  logic [7:0]  pointing,
  input  logic        load_strobe,
  input  logic [7:0]  load_entry,
  input  logic [63:0] load_data,
  output logic [63:0] weight_out,
  output logic        weight_hold
);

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
  // word, so the weight register holds through it as through a write.
  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      address_q <= '0;
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      reread_q <= 1'b0;
      weight_hold <= 1'b0;
    end else begin
      address_q <= address_next;
      enable_q <= 1'b1;
      write_q <= load_strobe;
      read_q <= ~load_strobe;
      reread_q <= ~load_strobe & read_q & (address_next == address_q);
      weight_hold <= write_q | reread_q;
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
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (64'h0),
    .A_BIST_BM   (64'h0)
  );

  // Check SRAM inputs change only at a rising edge
  // The check is clocked on both edges. At a rising edge it compares what the
  // inputs held just before it with what they held at the falling edge, so a
  // change inside the low phase, such as from a reset, fails.
  logic [74:0] sram_inputs;

  assign sram_inputs = {address_q, data_q, enable_q, write_q, read_q};

  sram_inputs_at_edge: assert property (@(clk) !clk && $past(clk) |-> $stable(sram_inputs));

endmodule
