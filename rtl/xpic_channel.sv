// Channel weighting

module xpic_channel #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [31:0] sample,
  input  logic [63:0] weight_in,
  input  logic        weight_hold,
  output logic [63:0] weight,
  output logic [71:0] contrib
);

  // Input register S0
  logic [31:0] sample_q;

  always_ff @(posedge clk) begin
    sample_q <= sample;
  end

  // Weight register
  // It takes A_DOUT with no logic in front, because the read leaves almost no margin,
  // so a load is held by gating its clock.
  logic weight_load;
  logic weight_clk;
  logic [63:0] weight_q;

  assign weight_load = ~weight_hold;

  xpic_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weight_load),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_q <= weight_in;
  end

  assign weight = weight_q;

  // Unpack samples and weights
  logic signed [7:0] h_i;
  logic signed [7:0] h_q;
  logic signed [7:0] v_i;
  logic signed [7:0] v_q;
  logic signed [7:0] ch_re;
  logic signed [7:0] ch_im;
  logic signed [7:0] cv_re;
  logic signed [7:0] cv_im;
  logic signed [7:0] xh_re;
  logic signed [7:0] xh_im;
  logic signed [7:0] xv_re;
  logic signed [7:0] xv_im;

  assign h_i = sample_q[7:0];
  assign h_q = sample_q[15:8];
  assign v_i = sample_q[23:16];
  assign v_q = sample_q[31:24];
  assign ch_re = weight_q[7:0];
  assign ch_im = weight_q[15:8];
  assign cv_re = weight_q[23:16];
  assign cv_im = weight_q[31:24];
  assign xh_re = weight_q[39:32];
  assign xh_im = weight_q[47:40];
  assign xv_re = weight_q[55:48];
  assign xv_im = weight_q[63:56];

  // Complex products S1
  // Each register holds one complex product component, the sum of two 8 x 8 products.
  logic signed [16:0] co_h_i;
  logic signed [16:0] co_h_q;
  logic signed [16:0] co_v_i;
  logic signed [16:0] co_v_q;
  logic signed [16:0] cross_h_i;
  logic signed [16:0] cross_h_q;
  logic signed [16:0] cross_v_i;
  logic signed [16:0] cross_v_q;

  always_ff @(posedge clk) begin
    co_h_i <= ch_re * h_i - ch_im * h_q;
    co_h_q <= ch_re * h_q + ch_im * h_i;
    co_v_i <= cv_re * v_i - cv_im * v_q;
    co_v_q <= cv_re * v_q + cv_im * v_i;
    cross_h_i <= xh_re * h_i - xh_im * h_q;
    cross_h_q <= xh_re * h_q + xh_im * h_i;
    cross_v_i <= xv_re * v_i - xv_im * v_q;
    cross_v_q <= xv_re * v_q + xv_im * v_i;
  end

  // Contributions S2
  logic signed [17:0] co_i;
  logic signed [17:0] co_q;
  logic signed [17:0] cross_i;
  logic signed [17:0] cross_q;

  always_ff @(posedge clk) begin
    co_i <= co_h_i + co_v_i;
    co_q <= co_h_q + co_v_q;
    cross_i <= cross_h_i + cross_v_i;
    cross_q <= cross_h_q + cross_v_q;
  end

  assign contrib = {cross_q, cross_i, co_q, co_i};

endmodule
