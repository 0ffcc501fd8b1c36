// Beam-sum tree

module xpic_beam_tree #(
  parameter int CHANNELS = 10
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   adc_valid,
  input  logic                   mbist_busy,
  input  logic [72*CHANNELS-1:0] contrib,
  output logic [63:0]            s,
  output logic                   s_valid,
  output logic                   early_valid
);

  localparam int LOW_CHANNELS = (CHANNELS + 1) / 2;
  localparam int HIGH_CHANNELS = CHANNELS - LOW_CHANNELS;
  localparam int LOW_WIDTH = 18 + $clog2(LOW_CHANNELS);
  localparam int HIGH_WIDTH = 18 + $clog2(HIGH_CHANNELS);
  localparam int SUM_WIDTH = 18 + $clog2(CHANNELS);

  // Valid line, S0 to S2 in the channels, then T1 to T3
  // Samples taken while the memory test runs are invalid, because the test
  // changes the weight registers.
  logic [5:0] valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[4:0], adc_valid & ~mbist_busy};
    end
  end

  assign early_valid = valid_q[2];
  assign s_valid = valid_q[5];

  // One tree for each of co_i, co_q, cross_i, cross_q
  for (genvar k = 0; k < 4; k++) begin : g_part

    // Add each half of the channels (T1)
    logic signed [LOW_WIDTH-1:0] low_next;
    logic signed [HIGH_WIDTH-1:0] high_next;
    logic signed [LOW_WIDTH-1:0] low_q;
    logic signed [HIGH_WIDTH-1:0] high_q;

    always_comb begin
      low_next = '0;
      for (int c = 0; c < LOW_CHANNELS; c++) begin
        low_next = low_next + LOW_WIDTH'(signed'(contrib[72*c+18*k +: 18]));
      end
    end

    always_comb begin
      high_next = '0;
      for (int c = LOW_CHANNELS; c < CHANNELS; c++) begin
        high_next = high_next + HIGH_WIDTH'(signed'(contrib[72*c+18*k +: 18]));
      end
    end

    always_ff @(posedge clk) begin
      low_q <= low_next;
      high_q <= high_next;
    end

    // Join the halves into the exact sum (T2)
    logic signed [SUM_WIDTH-1:0] sum_q;

    always_ff @(posedge clk) begin
      sum_q <= SUM_WIDTH'(low_q) + SUM_WIDTH'(high_q);
    end

    // Round half up and saturate to 16 bits (T3)
    logic signed [SUM_WIDTH-1:0] rounded;
    logic signed [15:0] saturated;

    assign rounded = (sum_q + SUM_WIDTH'(4)) >>> 3;

    always_comb begin
      if (rounded > 32767) begin
        saturated = 16'sh7fff;
      end else if (rounded < -32768) begin
        saturated = 16'sh8000;
      end else begin
        saturated = rounded[15:0];
      end
    end

    always_ff @(posedge clk) begin
      s[16*k +: 16] <= saturated;
    end

  end

endmodule
