// Output registers

module xpic_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] y,
  input  logic        y_valid,
  input  logic        early_valid,
  output logic [47:0] dem_data,
  output logic        dem_valid,
  output logic        dem_early_valid
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dem_data <= '0;
      dem_valid <= 1'b0;
      dem_early_valid <= 1'b0;
    end else begin
      if (y_valid) begin
        dem_data <= y;
      end
      dem_valid <= y_valid;
      dem_early_valid <= early_valid;
    end
  end

endmodule
