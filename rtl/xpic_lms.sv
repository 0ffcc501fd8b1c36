// LMS coefficient update

module xpic_lms (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [51:0]  e,
  input  logic [63:0]  s_error,
  input  logic         update,
  input  logic [3:0]   step,
  input  logic         freeze,
  input  logic         restart,
  output logic [95:0]  coef,
  output logic [191:0] acc
);

  localparam int WIDTH = 30;
  localparam int SAMPLE_WIDTH = 16;
  localparam int DIGITS = 7;
  localparam int TERMS = 2;
  localparam int ROWS = TERMS * DIGITS + TERMS;
  localparam int GRADIENT_ROWS = 6;

  // mark the bits that Booth rows can set
  function automatic logic [(ROWS+1)*WIDTH-1:0] product_varying();
    logic [(ROWS+1)*WIDTH-1:0] mask;
    mask = '0;
    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        mask[(term*DIGITS+digit)*WIDTH+2*digit +: SAMPLE_WIDTH+1] = '1;
        mask[(TERMS*DIGITS+term)*WIDTH+2*digit] = 1'b1;
      end
    end
    return mask;
  endfunction

  localparam logic [(ROWS+1)*WIDTH-1:0] PRODUCT_VARYING = product_varying();

  // constant row for the offset of every Booth row
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(-(TERMS * (((1 << (2 * DIGITS)) - 1) / 3) * (1 << SAMPLE_WIDTH)));

  logic [SAMPLE_WIDTH-1:0]        sample [4];
  logic [14:0]                    multiplier [4];
  logic [ROWS*WIDTH-1:0]          product_rows [8];
  logic [GRADIENT_ROWS*WIDTH-1:0] gradient_rows [8];
  logic [WIDTH-1:0]               gradient_next [8];
  logic [WIDTH-1:0]               gradient [8];
  logic [23:0]                    accumulator_next [8];
  logic [23:0]                    accumulator [8];
  logic [11:0]                    coefficient_next [8];
  logic [11:0]                    coefficient [8];
  logic [3:0]                     shift;
  logic                           update_l4;
  logic                           update_l5;

  // unpack errors and beam sums
  for (genvar part = 0; part < 4; part++) begin : g_unpack
    assign sample[part] = s_error[SAMPLE_WIDTH*part +: SAMPLE_WIDTH];
    assign multiplier[part] = {e[13*part+12], e[13*part +: 13], 1'b0};
  end

  // form partial products of each gradient
  for (genvar index = 0; index < 8; index++) begin : g_product
    localparam int STREAM = index / 4;
    localparam int BEAM = (index / 2) % 2;
    localparam int IMAGINARY = index % 2;

    for (genvar term = 0; term < TERMS; term++) begin : g_term
      localparam int ERROR = 2 * STREAM + (IMAGINARY ^ term);
      localparam int SOURCE = 2 * BEAM + term;
      localparam bit NEGATE = (IMAGINARY == 1) && (term == 1);

      logic [DIGITS-1:0]   increment;
      logic [2*DIGITS-1:0] increment_row;

      for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        logic [SAMPLE_WIDTH:0] row;

        xpic_booth_row #(
          .WIDTH(SAMPLE_WIDTH)
        ) u_booth (
          .multiplicand(sample[SOURCE]),
          .digit       (multiplier[ERROR][2*digit +: 3]),
          .negate      (NEGATE),
          .row         (row),
          .increment   (increment[digit])
        );

        assign product_rows[index][(term*DIGITS+digit)*WIDTH +: WIDTH] = WIDTH'(row) << (2 * digit);
        assign increment_row[2*digit] = increment[digit];
        assign increment_row[2*digit+1] = 1'b0;
      end

      assign product_rows[index][(TERMS*DIGITS+term)*WIDTH +: WIDTH] = WIDTH'(increment_row);
    end

    // Take new partial products only for an update, since no other cycle
    // reads them.
    logic partial_clk;

    xpic_clock_gate u_partial_gate (
      .clk         (clk),
      .enable      (update),
      .test_enable (scan_en),
      .gated_clk   (partial_clk)
    );

    // The constant row joins here, where it costs no level, and not in
    // front of the gradient register, where it would.
    xpic_csa_tree #(
      .WIDTH     (WIDTH),
      .ROWS_IN   (ROWS + 1),
      .ROWS_OUT  (GRADIENT_ROWS),
      .VARYING   (PRODUCT_VARYING),
      .CONSTANT  ({OFFSET, {(ROWS*WIDTH){1'b0}}}),
      .REGISTERED(1'b1)
    ) u_partial (
      .clk     (partial_clk),
      .rows_in ({OFFSET, product_rows[index]}),
      .rows_out(gradient_rows[index])
    );
  end

  // finish the gradient
  for (genvar index = 0; index < 8; index++) begin : g_gradient
    logic [2*WIDTH-1:0] sum_rows;

    xpic_csa_tree #(
      .WIDTH   (WIDTH),
      .ROWS_IN (GRADIENT_ROWS),
      .ROWS_OUT(2)
    ) u_sum (
      .clk     (clk),
      .rows_in (gradient_rows[index]),
      .rows_out(sum_rows)
    );

    assign gradient_next[index] = sum_rows[WIDTH-1:0] + sum_rows[2*WIDTH-1:WIDTH];
  end

  // map the step to a shift of the gradient
  assign shift = (step < 4'd4) ? 4'd0 : step - 4'd4;

  // scale, round and subtract
  for (genvar index = 0; index < 8; index++) begin : g_accumulate
    logic [WIDTH:0] shifted;
    logic [WIDTH:0] difference;
    logic           in_range;

    // The bit shifted out just below the LSB is the rounding bit. Rounding
    // half up and subtracting is acc + ~(g >>> shift) + 1 - round, so its
    // complement is the carry in.
    assign shifted = $signed({gradient[index], 1'b0}) >>> shift;
    assign difference = {{(WIDTH-23){accumulator[index][23]}}, accumulator[index]} + {~shifted[WIDTH], ~shifted[WIDTH:1]} + {{WIDTH{1'b0}}, ~shifted[0]};
    assign in_range = difference[WIDTH:23] == {(WIDTH-22){difference[WIDTH]}};
    assign accumulator_next[index] = in_range ? difference[23:0] : {difference[WIDTH], {23{~difference[WIDTH]}}};
  end

  // round accumulators to coefficients
  for (genvar index = 0; index < 8; index++) begin : g_coefficient
    assign coefficient_next[index] = (accumulator[index][23:12] == 12'h7ff) ? 12'h7ff : accumulator[index][23:12] + 12'(accumulator[index][11]);
  end

  // gradient registers, loaded for an update only
  for (genvar index = 0; index < 8; index++) begin : g_gradient_register
    logic gradient_clk;

    xpic_clock_gate u_gradient_gate (
      .clk         (clk),
      .enable      (update_l4),
      .test_enable (scan_en),
      .gated_clk   (gradient_clk)
    );

    logic [WIDTH-1:0] gradient_q;

    always_ff @(posedge gradient_clk) begin
      gradient_q <= gradient_next[index];
    end

    assign gradient[index] = gradient_q;
  end

  // update flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_l4 <= 1'b0;
      update_l5 <= 1'b0;
    end else begin
      update_l4 <= update;
      update_l5 <= update_l4;
    end
  end

  // accumulators and coefficients, identity after reset
  for (genvar index = 0; index < 8; index++) begin : g_state
    localparam logic [23:0] ACC_IDENTITY = (index == 0 || index == 6) ? 24'h400000 : 24'h000000;
    localparam logic [11:0] COEF_IDENTITY = (index == 0 || index == 6) ? 12'h400 : 12'h000;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator[index] <= ACC_IDENTITY;
      end else if (restart) begin
        accumulator[index] <= ACC_IDENTITY;
      end else if (update_l5 && !freeze) begin
        accumulator[index] <= accumulator_next[index];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        coefficient[index] <= COEF_IDENTITY;
      end else begin
        coefficient[index] <= coefficient_next[index];
      end
    end

    assign acc[24*index +: 24] = accumulator[index];
    assign coef[12*index +: 12] = coefficient[index];
  end

endmodule
