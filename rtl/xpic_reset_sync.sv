// Reset synchronizer

module xpic_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1,
  parameter bit TEST_BYPASS = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first;
  logic second;

  // Assert at once or at the clock edge
  // The second form has no asynchronous clear, so the reset it gives reaches its
  // flops only at a clock edge, in assertion as in release.
  if (ASYNC_ASSERT) begin : gen_async
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first <= 1'b0;
        second <= 1'b0;
      end else begin
        first <= 1'b1;
        second <= first;
      end
    end
  end else begin : gen_sync
    always_ff @(posedge clk) begin
      first <= rst_n;
      second <= first;
    end
  end

  // Bypass in test mode
  // The bypass is a library mux that synthesis keeps whole. Built from gates, it
  // let synthesis read the reset pin in a redundant term after it, which no case
  // analysis of test_mode removes, so the crossing check saw the pin reach the
  // flip-flops of the domain in functional mode. A chain whose output is data,
  // not a reset, has no bypass and works alike in both modes.
  if (TEST_BYPASS) begin : gen_bypass
    sg13g2_mux2_1 u_bypass (
      .A0 (second),
      .A1 (rst_n),
      .S  (test_mode),
      .X  (rst_sync_n)
    );
  end else begin : gen_chain
    assign rst_sync_n = second;
  end

endmodule
