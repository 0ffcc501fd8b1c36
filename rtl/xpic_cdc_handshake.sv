// Register port crossing

module xpic_cdc_handshake (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        rst_cfg_sync_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        rst_smp_hold_n,
  input  logic        test_mode,
  output logic        access,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        sample_ready_chain;
  logic        sample_ready;
  logic        sample_ready_delayed;
  logic        sample_open;
  logic        ready_echo_sync;
  logic        withdrawal_seen;
  logic        acknowledge_sync;
  logic        config_ready_chain;
  logic        config_ready;
  logic        request_sync;
  logic        pending;
  logic        request;
  logic        request_next;
  logic        accept;
  logic        complete;
  logic        acknowledge;
  logic        idle_seen;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] readback;

  // Sample domain ready, seen from the configuration side
  // The flag falls at once with rst_smp_n, and its fall passes two more flops
  // before any logic reads it. The chain has no test-mode bypass, so in both
  // modes it stays cleared until two clk_cfg edges after the reset ends, and the
  // flag falls even when no clk_cfg edge comes during the reset.
  xpic_reset_sync #(
    .TEST_BYPASS (1'b0)
  ) u_sample_ready_chain (
    .clk        (clk_cfg),
    .rst_n      (rst_smp_n),
    .test_mode  (test_mode),
    .rst_sync_n (sample_ready_chain)
  );

  xpic_sync u_sample_ready_sync (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_sync_n),
    .d     (sample_ready_chain),
    .q     (sample_ready)
  );

  // Acknowledge into the configuration domain
  xpic_sync u_acknowledge_sync (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_sync_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Open the port one edge after the ready flag
  // The request then rises no earlier than two edges after the flag, so the sample
  // side, which watches the flag, always sees the request low in between. A flag
  // high for one edge only, left in the synchronizer by a reset that cleared the
  // chain just after it sampled, never opens the port.
  always_ff @(posedge clk_cfg or negedge rst_cfg_sync_n) begin
    if (!rst_cfg_sync_n) begin
      sample_ready_delayed <= 1'b0;
    end else begin
      sample_ready_delayed <= sample_ready;
    end
  end

  assign sample_open = sample_ready & sample_ready_delayed;

  // Accept and complete a transfer
  // A new request waits for the acknowledge of the last one to fall, so the held
  // words never change while the sample side may still read them. Nothing is
  // accepted in reset either, since sample_ready is cleared with this side.
  assign accept = cfg_req & ~pending & ~cfg_ack & ~acknowledge_sync & sample_open;
  assign complete = pending & acknowledge_sync & sample_open;

  // Hold the request words
  always_ff @(posedge clk_cfg) begin
    if (accept) begin
      held_write <= cfg_write;
      held_addr <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

  // Raise, withdraw and reissue the request
  // The request is withdrawn whenever the sample domain is not ready, also after
  // cfg_ack, and is raised again only for a transfer still pending.
  always_comb begin
    request_next = 1'b0;
    if (accept || complete) begin
      request_next = 1'b1;
    end else if (pending) begin
      request_next = sample_open;
    end else if (cfg_ack) begin
      request_next = request & sample_open & cfg_req;
    end
  end

  always_ff @(posedge clk_cfg or negedge rst_cfg_sync_n) begin
    if (!rst_cfg_sync_n) begin
      pending <= 1'b0;
      request <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      pending <= accept | (pending & ~complete);
      request <= request_next;
      cfg_ack <= complete | (cfg_ack & cfg_req);
    end
  end

  // Take the read-back word
  always_ff @(posedge clk_cfg) begin
    if (complete) begin
      cfg_rdata <= readback;
    end
  end

  // Configuration domain ready, seen from the sample side
  // Its last two flops and the rest of this side clear at a clock edge, because
  // the access strobe reaches the SRAM load registers. Like the other side's
  // chain, it has no test-mode bypass.
  xpic_reset_sync #(
    .TEST_BYPASS (1'b0)
  ) u_config_ready_chain (
    .clk        (clk_smp),
    .rst_n      (rst_cfg_n),
    .test_mode  (test_mode),
    .rst_sync_n (config_ready_chain)
  );

  xpic_sync #(
    .RESET ("sync")
  ) u_config_ready_sync (
    .clk   (clk_smp),
    .rst_n (rst_smp_hold_n),
    .d     (config_ready_chain),
    .q     (config_ready)
  );

  // Request into the sample domain
  // This synchronizer has no reset, so it follows the request through a reset of
  // the sample domain and never shows a low that the request did not have.
  xpic_sync #(
    .RESET ("none")
  ) u_request_sync (
    .clk   (clk_smp),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // Echo of the ready flag into the sample domain
  xpic_sync #(
    .RESET ("none")
  ) u_ready_echo_sync (
    .clk   (clk_smp),
    .rst_n (1'b1),
    .d     (sample_ready),
    .q     (ready_echo_sync)
  );

  // Perform the access
  // After its reset the sample side takes no request until it has seen the
  // configuration side's ready flag low and then, at a later edge, the request low.
  // A request seen before that may have been raised after the reset began, and the
  // configuration side will withdraw it and issue it again, so taking it would
  // perform it twice. Every reset of this domain clears the flag's chain at once,
  // in test mode too, and the chain stays cleared until two clk_cfg edges after
  // the reset ends, so the flag falls after every such reset, also when no clk_cfg
  // edge comes during it. A low flag means that the configuration side has closed
  // the port, so the low request that follows is a withdrawn one.
  assign access = request_sync & ~acknowledge & idle_seen & config_ready;
  assign access_write = held_write;
  assign access_addr = held_addr;
  assign access_wdata = held_wdata;

  always_ff @(posedge clk_smp) begin
    if (!rst_smp_hold_n) begin
      acknowledge <= 1'b0;
      withdrawal_seen <= 1'b0;
      idle_seen <= 1'b0;
    end else begin
      acknowledge <= access | (acknowledge & request_sync & config_ready);
      withdrawal_seen <= withdrawal_seen | ~ready_echo_sync;
      idle_seen <= idle_seen | (~request_sync & withdrawal_seen);
    end
  end

  // Capture the read-back word
  always_ff @(posedge clk_smp) begin
    if (access) begin
      readback <= access_rdata;
    end
  end

endmodule
