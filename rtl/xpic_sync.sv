// Two-flop synchronizer

module xpic_sync #(
  parameter string RESET = "async"
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first;
  logic second;

  // Clear at once, at the clock edge or never
  // The sample side clears at the clock edge, because its flops feed the SRAM load
  // path and must never change between edges.
  if (RESET == "async") begin : gen_async
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first <= 1'b0;
        second <= 1'b0;
      end else begin
        first <= d;
        second <= first;
      end
    end
  end else if (RESET == "sync") begin : gen_sync
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first <= 1'b0;
        second <= 1'b0;
      end else begin
        first <= d;
        second <= first;
      end
    end
  end else begin : gen_free
    always_ff @(posedge clk) begin
      first <= d;
      second <= first;
    end
  end

  assign q = second;

endmodule
