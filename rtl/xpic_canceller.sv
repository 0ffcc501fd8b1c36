// Cross-polar canceller

module xpic_canceller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] s,
  input  logic        s_valid,
  input  logic [3:0]  pilot_data,
  input  logic        pilot_valid,
  input  logic [11:0] amplitude,
  input  logic [95:0] coef,
  output logic [47:0] y,
  output logic        y_valid,
  output logic [51:0] e,
  output logic [63:0] s_error,
  output logic        update
);

  localparam int WIDTH = 30;
  localparam int SAMPLE_WIDTH = 16;
  localparam int DIGITS = 6;
  localparam int TERMS = 4;
  localparam int ROWS = TERMS * DIGITS + TERMS;
  localparam int PARTIAL_ROWS = 4;
  localparam int FRACTION = 14;
  localparam int HIGH = WIDTH - FRACTION;

  // mark the bits that Booth rows can set
  function automatic logic [ROWS*WIDTH-1:0] product_varying();
    logic [ROWS*WIDTH-1:0] mask;
    mask = '0;
    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        mask[(term*DIGITS+digit)*WIDTH+2*digit +: SAMPLE_WIDTH+1] = '1;
        mask[(TERMS*DIGITS+term)*WIDTH+2*digit] = 1'b1;
      end
    end
    return mask;
  endfunction

  localparam logic [ROWS*WIDTH-1:0] PRODUCT_VARYING = product_varying();

  // The constant row removes the offset of every Booth row and adds half an
  // output LSB, so that the sum arrives rounded.
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'((1 << (FRACTION - 1)) - TERMS * (((1 << (2 * DIGITS)) - 1) / 3) * (1 << SAMPLE_WIDTH));

  logic [SAMPLE_WIDTH-1:0]       sample [4];
  logic [12:0]                   multiplier [8];
  logic [ROWS*WIDTH-1:0]         product_rows [4];
  logic [PARTIAL_ROWS*WIDTH-1:0] partial [4];
  logic [HIGH-1:0]               high_sum_next [4];
  logic [HIGH-1:0]               high_carry_next [4];
  logic [3:0]                    low_carry_next;
  logic [12:0]                   pilot_term_next [4];
  logic [HIGH-1:0]               high_sum [4];
  logic [HIGH-1:0]               high_carry [4];
  logic [3:0]                    low_carry;
  logic [12:0]                   pilot_term [4];
  logic [11:0]                   y_next [4];
  logic [12:0]                   e_next [4];
  logic [63:0]                   sample_l1;
  logic [63:0]                   sample_l2;
  logic [3:0]                    pilot_sign;
  logic                          valid_l1;
  logic                          valid_l2;
  logic                          pilot_valid_l1;
  logic                          pilot_valid_l2;

  // unpack beam sums and coefficients
  for (genvar part = 0; part < 4; part++) begin : g_sample
    assign sample[part] = s[SAMPLE_WIDTH*part +: SAMPLE_WIDTH];
  end

  for (genvar index = 0; index < 8; index++) begin : g_multiplier
    assign multiplier[index] = {coef[12*index +: 12], 1'b0};
  end

  // form partial products of each output component
  for (genvar component = 0; component < 4; component++) begin : g_product
    localparam int STREAM = component / 2;
    localparam int PHASE = component % 2;

    for (genvar term = 0; term < TERMS; term++) begin : g_term
      localparam int BEAM = term / 2;
      localparam int IMAGINARY = term % 2;
      localparam int COEFFICIENT = 2 * (2 * STREAM + BEAM) + IMAGINARY;
      localparam int SOURCE = 2 * BEAM + (PHASE ^ IMAGINARY);
      localparam bit NEGATE = (IMAGINARY == 1) && (PHASE == 0);

      logic [DIGITS-1:0]   increment;
      logic [2*DIGITS-1:0] increment_row;

      for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        logic [SAMPLE_WIDTH:0] row;

        xpic_booth_row #(
          .WIDTH(SAMPLE_WIDTH)
        ) u_booth (
          .multiplicand(sample[SOURCE]),
          .digit       (multiplier[COEFFICIENT][2*digit +: 3]),
          .negate      (NEGATE),
          .row         (row),
          .increment   (increment[digit])
        );

        assign product_rows[component][(term*DIGITS+digit)*WIDTH +: WIDTH] = WIDTH'(row) << (2 * digit);
        assign increment_row[2*digit] = increment[digit];
        assign increment_row[2*digit+1] = 1'b0;
      end

      assign product_rows[component][(TERMS*DIGITS+term)*WIDTH +: WIDTH] = WIDTH'(increment_row);
    end

    xpic_csa_tree #(
      .WIDTH     (WIDTH),
      .ROWS_IN   (ROWS),
      .ROWS_OUT  (PARTIAL_ROWS),
      .VARYING   (PRODUCT_VARYING),
      .REGISTERED(1'b1)
    ) u_partial (
      .clk     (clk),
      .rows_in (product_rows[component]),
      .rows_out(partial[component])
    );
  end

  // reduce to two rows with the rounding offset
  for (genvar component = 0; component < 4; component++) begin : g_sum
    logic [2*WIDTH-1:0] sum_rows;
    logic [FRACTION:0]  low_sum;

    xpic_csa_tree #(
      .WIDTH   (WIDTH),
      .ROWS_IN (PARTIAL_ROWS + 1),
      .ROWS_OUT(2)
    ) u_sum (
      .clk     (clk),
      .rows_in ({partial[component], OFFSET}),
      .rows_out(sum_rows)
    );

    // Only the carry out of the dropped fraction is kept, because y and e
    // both take the same carry into their lowest bit.
    assign low_sum = {1'b0, sum_rows[FRACTION-1:0]} + {1'b0, sum_rows[WIDTH +: FRACTION]};
    assign low_carry_next[component] = low_sum[FRACTION];
    assign high_sum_next[component] = sum_rows[FRACTION +: HIGH];
    assign high_carry_next[component] = sum_rows[WIDTH+FRACTION +: HIGH];

    // negate the pilot reference
    assign pilot_term_next[component] = pilot_sign[component] ? {amplitude[11], amplitude} : -{amplitude[11], amplitude};
  end

  // round, saturate and form the error
  for (genvar component = 0; component < 4; component++) begin : g_output
    logic [HIGH-1:0] total;
    logic            overflow;
    logic [12:0]     error_sum;
    logic [12:0]     error_carry;
    logic [12:0]     error_free;
    logic [12:0]     error_high;
    logic [12:0]     error_low;

    assign total = high_sum[component] + high_carry[component] + HIGH'(low_carry[component]);
    assign overflow = total[HIGH-1:11] != {(HIGH-11){total[HIGH-1]}};

    xpic_csa #(
      .WIDTH(13)
    ) u_error (
      .a    (high_sum[component][12:0]),
      .b    (high_carry[component][12:0]),
      .c    (pilot_term[component]),
      .sum  (error_sum),
      .carry(error_carry)
    );

    assign error_free = error_sum + error_carry + 13'(low_carry[component]);
    assign error_high = pilot_term[component] + 13'd2047;
    assign error_low = pilot_term[component] - 13'd2048;

    assign y_next[component] = overflow ? {total[HIGH-1], {11{~total[HIGH-1]}}} : total[11:0];
    assign e_next[component] = overflow ? (total[HIGH-1] ? error_low : error_high) : error_free;
  end

  // data registers
  always_ff @(posedge clk) begin
    pilot_sign <= pilot_data;
    sample_l1 <= s;
    high_sum <= high_sum_next;
    high_carry <= high_carry_next;
    low_carry <= low_carry_next;
    y <= {y_next[3], y_next[2], y_next[1], y_next[0]};
  end

  // Error path clocks
  // Only the update reads the error, its beam sums and the pilot term, so these
  // registers take a new value only for a valid sample that carries a pilot.
  logic error_clk_l2;
  logic error_clk_l3;

  xpic_clock_gate u_error_gate_l2 (
    .clk         (clk),
    .enable      (valid_l1 & pilot_valid_l1),
    .test_enable (scan_en),
    .gated_clk   (error_clk_l2)
  );

  xpic_clock_gate u_error_gate_l3 (
    .clk         (clk),
    .enable      (valid_l2 & pilot_valid_l2),
    .test_enable (scan_en),
    .gated_clk   (error_clk_l3)
  );

  always_ff @(posedge error_clk_l2) begin
    pilot_term <= pilot_term_next;
    sample_l2 <= sample_l1;
  end

  always_ff @(posedge error_clk_l3) begin
    s_error <= sample_l2;
    e <= {e_next[3], e_next[2], e_next[1], e_next[0]};
  end

  // valid and pilot flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_l1 <= 1'b0;
      pilot_valid_l1 <= 1'b0;
      valid_l2 <= 1'b0;
      pilot_valid_l2 <= 1'b0;
      y_valid <= 1'b0;
      update <= 1'b0;
    end else begin
      valid_l1 <= s_valid;
      pilot_valid_l1 <= pilot_valid;
      valid_l2 <= valid_l1;
      pilot_valid_l2 <= pilot_valid_l1;
      y_valid <= valid_l2;
      update <= valid_l2 & pilot_valid_l2;
    end
  end

endmodule
