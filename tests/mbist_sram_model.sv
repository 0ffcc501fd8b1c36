// Weight SRAM model with planted faults

`timescale 1ns/1ps

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // fault kinds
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

  // Fault setting, written by the test through hierarchical references.
  // The cell is (fault_entry, fault_bit); the second cell (fault_other_entry,
  // fault_other_bit) is the other entry of an alias or the victim of a coupling.
  // A coupling acts on a rising aggressor when fault_rise is set, else on a falling one.
  int fault_kind = FAULT_NONE;
  int fault_entry = 0;
  int fault_bit = 0;
  int fault_other_entry = 0;
  int fault_other_bit = 0;
  bit fault_rise = 1'b1;

  // observations for the test
  int protocol_errors = 0;
  int test_accesses = 0;
  int fault_activations = 0;

  logic [63:0] memory [256];
  logic [63:0] read_data = 'x;

  assign A_DOUT = read_data;

  initial
    for (int e = 0; e < 256; e++)
      memory[e] = 'x;

  // cell faults on one stored word
  function automatic logic [63:0] constrain(int entry, logic [63:0] old_word, logic [63:0] new_word);
    logic [63:0] word;
    word = new_word;
    if (entry == fault_entry) begin
      case (fault_kind)
        FAULT_STUCK_0: word[fault_bit] = 1'b0;
        FAULT_STUCK_1: word[fault_bit] = 1'b1;
        FAULT_NO_RISE: if (old_word[fault_bit] === 1'b0) word[fault_bit] = 1'b0;
        FAULT_NO_FALL: if (old_word[fault_bit] === 1'b1) word[fault_bit] = 1'b1;
        default: ;
      endcase
    end
    return word;
  endfunction

  function automatic bit aggressor_moves(logic old_value, logic new_value);
    if (fault_rise)
      return old_value === 1'b0 && new_value === 1'b1;
    return old_value === 1'b1 && new_value === 1'b0;
  endfunction

  // one write of the array, with the faults that a write sensitizes
  function automatic void write_word(int entry, logic [63:0] data, logic [63:0] mask);
    logic [63:0] old_word;
    logic [63:0] new_word;
    old_word = memory[entry];
    new_word = (old_word & ~mask) | (data & mask);
    new_word = constrain(entry, old_word, new_word);
    if (entry == fault_entry) begin
      case (fault_kind)
        FAULT_WORD_SET:
          if (aggressor_moves(old_word[fault_bit], new_word[fault_bit])) begin
            new_word[fault_other_bit] = fault_rise;
            fault_activations++;
          end
        FAULT_WORD_INVERT:
          if (aggressor_moves(old_word[fault_bit], new_word[fault_bit])) begin
            new_word[fault_other_bit] = ~new_word[fault_other_bit];
            fault_activations++;
          end
        FAULT_NEIGHBOUR_INVERT:
          if (aggressor_moves(old_word[fault_bit], new_word[fault_bit])) begin
            memory[fault_other_entry][fault_other_bit] = ~memory[fault_other_entry][fault_other_bit];
            fault_activations++;
          end
        FAULT_WRITE_ALIAS: begin
          memory[fault_other_entry] = constrain(fault_other_entry, memory[fault_other_entry], new_word);
          fault_activations++;
        end
        default: ;
      endcase
    end
    memory[entry] = new_word;
  endfunction

  function automatic logic [63:0] read_word(int entry);
    logic [63:0] word;
    word = memory[entry];
    if (fault_kind == FAULT_READ_ALIAS && entry == fault_entry) begin
      fault_activations++;
      word = memory[fault_other_entry];
    end
    if (fault_kind == FAULT_STUCK_0 && entry == fault_entry)
      word[fault_bit] = 1'b0;
    if (fault_kind == FAULT_STUCK_1 && entry == fault_entry)
      word[fault_bit] = 1'b1;
    return word;
  endfunction

  // one operation of the selected port
  // An unknown enable or address leaves the output unknown, and on a possible
  // write every word unknown, as the array cannot tell what was done.
  function automatic void operate(logic enable, logic write, logic read, logic [7:0] address,
                                  logic [63:0] data, logic [63:0] mask);
    if (enable === 1'b0)
      return;
    if (enable !== 1'b1 || $isunknown(write) || $isunknown(read) || $isunknown(address)) begin
      if (write !== 1'b0)
        for (int e = 0; e < 256; e++)
          memory[e] = 'x;
      read_data = 'x;
      return;
    end
    if (write === 1'b1) begin
      write_word(int'(address), data, mask);
      if (read === 1'b1)
        read_data = memory[address];
    end else if (read === 1'b1) begin
      read_data = read_word(int'(address));
    end
  endfunction

  // Port selection
  // A_BIST_EN is sampled at the clock edge like the other inputs, so each clock
  // pin acts only for its own port.
  always @(posedge A_CLK) begin
    if (A_BIST_EN === 1'b0) begin
      operate(A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);
    end else if (A_BIST_EN !== 1'b1 && (A_MEN === 1'b1 || A_BIST_MEN === 1'b1)) begin
      protocol_errors++;
      $display("%m: [%0t] A_BIST_EN unknown with an enable not low", $realtime);
      read_data = 'x;
    end
  end

  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN === 1'b1) begin
      if (A_BIST_MEN === 1'b1)
        test_accesses++;
      operate(A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
    end
  end

  // Mode change
  // No access may be made at the edge before or the edge after a change of
  // A_BIST_EN. A violation is counted, and the word read becomes unknown.
  logic previous_bist_en = 1'bx;
  logic previous_enabled = 1'b0;
  logic enabled_now;

  always @(posedge A_CLK) begin
    enabled_now = (A_MEN === 1'b1) || (A_BIST_MEN === 1'b1);
    if (!$isunknown({A_BIST_EN, previous_bist_en}) && A_BIST_EN != previous_bist_en && (enabled_now || previous_enabled)) begin
      protocol_errors++;
      $display("%m: [%0t] access next to a change of A_BIST_EN from %b to %b", $realtime, previous_bist_en, A_BIST_EN);
      read_data = 'x;
    end
    previous_bist_en = A_BIST_EN;
    previous_enabled = enabled_now;
  end

endmodule
