// Memory test sequencer

module xpic_mbist #(
  parameter int CHANNELS = 10
) (
  input  logic       clk,
  input  logic       rst_hold_n,
  input  logic       scan_en,
  input  logic       start,
  input  logic       inject_enable,
  input  logic [7:0] inject_entry,
  output logic       busy,
  output logic       done,
  output logic       select,
  output logic       clear,
  output logic       access,
  output logic       write,
  output logic [7:0] address,
  output logic [2:0] background,
  output logic       polarity,
  output logic       flip
);

  // March C- elements
  localparam logic [2:0] M0 = 3'd0;
  localparam logic [2:0] M1 = 3'd1;
  localparam logic [2:0] M2 = 3'd2;
  localparam logic [2:0] M3 = 3'd3;
  localparam logic [2:0] M4 = 3'd4;
  localparam logic [2:0] M5 = 3'd5;

  // Cycles from the last select to done
  // The far channel sees the falling select CHANNELS edges later, and its wrapper
  // reloads the weight register five edges after that.
  localparam int TAIL_CYCLES = CHANNELS + 5;
  localparam int TAIL_WIDTH = $clog2(TAIL_CYCLES);
  localparam logic [TAIL_WIDTH-1:0] TAIL_START = TAIL_WIDTH'(TAIL_CYCLES - 1);

  logic                  test_clk;
  logic [2:0]            element;
  logic [TAIL_WIDTH-1:0] tail;
  logic                  finish;
  logic                  gate_enable;
  logic                  reset_q;

  // Clock gate of the counters
  // It also opens in reset, because the registers behind it clear synchronously.
  // It opens from a registered copy of the reset, so that the reset reaches only
  // flip-flops, one edge later, while it is still held.
  always_ff @(posedge clk) begin
    reset_q <= ~rst_hold_n;
  end

  assign gate_enable = busy | start | reset_q;

  xpic_clock_gate u_test_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  // Run state
  assign finish = busy & ~select & (tail == '0);

  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (finish) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  // Position in the march
  logic       paired;
  logic       descending;
  logic       last_address;
  logic [2:0] element_next;
  logic [7:0] address_next;
  logic [2:0] background_next;
  logic       select_next;
  logic       access_next;
  logic       write_next;
  logic       polarity_next;

  assign paired = (element >= M1) & (element <= M4);
  assign descending = (element == M3) | (element == M4);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);

  // Next operation
  // A paired element reads an entry and writes it in the next cycle. Otherwise
  // the next operation opens an entry, the next element or the next background.
  always_comb begin
    select_next = select;
    access_next = access;
    write_next = write;
    element_next = element;
    address_next = address;
    background_next = background;
    polarity_next = polarity;
    if (select && !access && !clear) begin
      access_next = 1'b1;
      write_next = 1'b1;
      element_next = M0;
      address_next = 8'd0;
      background_next = 3'd1;
      polarity_next = 1'b0;
    end else if (access && paired && !write) begin
      write_next = 1'b1;
      polarity_next = ~polarity;
    end else if (access) begin
      if (!last_address) begin
        address_next = descending ? address - 8'd1 : address + 8'd1;
      end else if (element != M5) begin
        element_next = element + 3'd1;
        address_next = ((element_next == M3) | (element_next == M4)) ? 8'd255 : 8'd0;
      end else if (background != 3'd0) begin
        element_next = M0;
        address_next = 8'd0;
        background_next = (background == 3'd6) ? 3'd0 : background + 3'd1;
      end else begin
        select_next = 1'b0;
        access_next = 1'b0;
      end
      write_next = (element_next == M0);
      polarity_next = (element_next == M2) | (element_next == M4);
    end
  end

  // Command register
  always_ff @(posedge test_clk) begin
    if (!rst_hold_n) begin
      select <= 1'b0;
      clear <= 1'b0;
      access <= 1'b0;
    end else if (start) begin
      select <= 1'b1;
      clear <= 1'b1;
      access <= 1'b0;
    end else begin
      select <= select_next;
      clear <= 1'b0;
      access <= access_next;
    end
  end

  always_ff @(posedge test_clk) begin
    if (start) begin
      element <= M0;
      tail <= TAIL_START;
    end else begin
      write <= write_next;
      element <= element_next;
      address <= address_next;
      background <= background_next;
      polarity <= polarity_next;
      flip <= inject_enable & (address_next == inject_entry);
      if (busy && !select) begin
        tail <= tail - 1'b1;
      end
    end
  end

endmodule
