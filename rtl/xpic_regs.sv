// Register map

module xpic_regs #(
  parameter int CHANNELS = 10
) (
  input  logic                   clk_smp,
  input  logic                   rst_smp_n,
  input  logic                   rst_smp_sync_n,
  input  logic                   rst_smp_hold_n,
  input  logic                   clk_cfg,
  input  logic                   rst_cfg_n,
  input  logic                   rst_cfg_sync_n,
  input  logic                   test_mode,
  input  logic                   cfg_req,
  input  logic                   cfg_write,
  input  logic [11:0]            cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,
  input  logic [95:0]            coef,
  input  logic [191:0]           acc,
  output logic [7:0]             pointing,
  output logic [3:0]             step,
  output logic                   freeze,
  output logic                   restart,
  output logic [11:0]            amplitude,
  output logic [CHANNELS-1:0]    load_strobe,
  output logic [7:0]             load_entry,
  output logic [63:0]            load_data,
  output logic                   mbist_start,
  output logic                   inject_enable,
  output logic [7:0]             inject_entry,
  output logic [5:0]             inject_bit,
  output logic [CHANNELS-1:0]    inject_select,
  input  logic                   mbist_busy,
  input  logic                   mbist_done,
  input  logic [CHANNELS-1:0]    mbist_failed,
  input  logic [8*CHANNELS-1:0]  mbist_failed_entry,
  input  logic [6*CHANNELS-1:0]  mbist_failed_bit
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_POINTING = 12'h001;
  localparam logic [11:0] ADDR_STEP = 12'h002;
  localparam logic [11:0] ADDR_CONTROL = 12'h003;
  localparam logic [11:0] ADDR_AMPLITUDE = 12'h004;
  localparam logic [11:0] ADDR_LOAD_LOW = 12'h008;
  localparam logic [11:0] ADDR_LOAD_HIGH = 12'h009;
  localparam logic [11:0] ADDR_LOAD_COMMIT = 12'h00A;
  localparam logic [11:0] ADDR_COEF = 12'h010;
  localparam logic [11:0] ADDR_ACC = 12'h018;
  localparam logic [11:0] ADDR_MBIST_CONTROL = 12'h030;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h031;
  localparam logic [11:0] ADDR_MBIST_RESULT = 12'h050;
  localparam logic [7:0]  CHANNEL_COUNT = 8'(CHANNELS);
  localparam logic [31:0] ID_VALUE = {16'h5850, CHANNEL_COUNT, 8'h01};

  logic                access;
  logic                access_write;
  logic [11:0]         access_addr;
  logic [31:0]         access_wdata;
  logic [31:0]         read_data;
  logic                write_pointing;
  logic                write_step;
  logic                write_control;
  logic                write_amplitude;
  logic                write_load_low;
  logic                write_load_high;
  logic                write_commit;
  logic                write_mbist;
  logic [CHANNELS-1:0] commit_strobe;

  // Crossing from the register port
  xpic_cdc_handshake u_handshake (
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .rst_cfg_sync_n (rst_cfg_sync_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .clk_smp        (clk_smp),
    .rst_smp_n      (rst_smp_n),
    .rst_smp_hold_n (rst_smp_hold_n),
    .test_mode      (test_mode),
    .access         (access),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (read_data)
  );

  // Decode writes
  assign write_pointing = access & access_write & (access_addr == ADDR_POINTING);
  assign write_step = access & access_write & (access_addr == ADDR_STEP);
  assign write_control = access & access_write & (access_addr == ADDR_CONTROL);
  assign write_amplitude = access & access_write & (access_addr == ADDR_AMPLITUDE);
  assign write_load_low = access & access_write & (access_addr == ADDR_LOAD_LOW);
  assign write_load_high = access & access_write & (access_addr == ADDR_LOAD_HIGH);
  assign write_commit = access & access_write & (access_addr == ADDR_LOAD_COMMIT);
  assign write_mbist = access & access_write & (access_addr == ADDR_MBIST_CONTROL) & ~mbist_busy;

  // Select the channel of a commit
  // A commit that meets a memory test is dropped.
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_commit
    assign commit_strobe[c] = write_commit & ~mbist_busy & (access_wdata[11:8] == 4'(c));
  end

  // Pointing and load control
  // These feed the SRAM input registers, so they clear at a clock edge from the
  // reset that is synchronized on assertion too.
  always_ff @(posedge clk_smp) begin
    if (!rst_smp_hold_n) begin
      pointing <= '0;
      load_entry <= '0;
      load_strobe <= '0;
    end else begin
      if (write_pointing) begin
        pointing <= access_wdata[7:0];
      end
      if (write_commit) begin
        load_entry <= access_wdata[7:0];
      end
      load_strobe <= commit_strobe;
    end
  end

  // Staged weight word
  always_ff @(posedge clk_smp) begin
    if (write_load_low) begin
      load_data[31:0] <= access_wdata;
    end
    if (write_load_high) begin
      load_data[63:32] <= access_wdata;
    end
  end

  // Adaptation controls
  always_ff @(posedge clk_smp or negedge rst_smp_sync_n) begin
    if (!rst_smp_sync_n) begin
      step <= 4'd15;
      freeze <= 1'b1;
      restart <= 1'b0;
      amplitude <= '0;
    end else begin
      if (write_step) begin
        step <= access_wdata[3:0];
      end
      if (write_control) begin
        freeze <= access_wdata[0];
      end
      restart <= write_control & access_wdata[1];
      if (write_amplitude) begin
        amplitude <= access_wdata[11:0];
      end
    end
  end

  // Memory test control
  // A write while the test runs changes nothing. The run uses the fields of the
  // write that starts it.
  logic [3:0] inject_channel;

  always_ff @(posedge clk_smp or negedge rst_smp_sync_n) begin
    if (!rst_smp_sync_n) begin
      inject_enable <= 1'b0;
      inject_channel <= '0;
      inject_entry <= '0;
      inject_bit <= '0;
    end else if (write_mbist) begin
      inject_enable <= access_wdata[8];
      inject_channel <= access_wdata[15:12];
      inject_entry <= access_wdata[23:16];
      inject_bit <= access_wdata[29:24];
    end
  end

  assign mbist_start = write_mbist & access_wdata[0];

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_inject
    assign inject_select[c] = inject_enable & (inject_channel == 4'(c));
  end

  // Read multiplexer
  logic [1:0]  coef_index;
  logic [1:0]  acc_index;
  logic [11:0] coef_re;
  logic [11:0] coef_im;
  logic [23:0] acc_word;

  assign coef_index = access_addr[1:0];
  assign acc_index = access_addr[2:1];
  assign coef_re = coef[24*coef_index +: 12];
  assign coef_im = coef[24*coef_index+12 +: 12];
  assign acc_word = acc[48*acc_index+24*access_addr[0] +: 24];

  always_comb begin
    read_data = '0;
    if (access_addr == ADDR_ID) begin
      read_data = ID_VALUE;
    end
    if (access_addr == ADDR_POINTING) begin
      read_data[7:0] = pointing;
    end
    if (access_addr == ADDR_STEP) begin
      read_data[3:0] = step;
    end
    if (access_addr == ADDR_CONTROL) begin
      read_data[0] = freeze;
    end
    if (access_addr == ADDR_AMPLITUDE) begin
      read_data[11:0] = amplitude;
    end
    if (access_addr == ADDR_LOAD_LOW) begin
      read_data = load_data[31:0];
    end
    if (access_addr == ADDR_LOAD_HIGH) begin
      read_data = load_data[63:32];
    end
    if (access_addr[11:2] == ADDR_COEF[11:2]) begin
      read_data = {{4{coef_im[11]}}, coef_im, {4{coef_re[11]}}, coef_re};
    end
    if (access_addr[11:3] == ADDR_ACC[11:3]) begin
      read_data = {{8{acc_word[23]}}, acc_word};
    end
    if (access_addr == ADDR_MBIST_CONTROL) begin
      read_data[8] = inject_enable;
      read_data[15:12] = inject_channel;
      read_data[23:16] = inject_entry;
      read_data[29:24] = inject_bit;
    end
    if (access_addr == ADDR_MBIST_STATUS) begin
      read_data[0] = mbist_busy;
      read_data[1] = mbist_done;
      read_data[2] = mbist_done & ~|mbist_failed;
      read_data[16 +: CHANNELS] = mbist_busy ? '0 : mbist_failed;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (access_addr == ADDR_MBIST_RESULT + 12'(c) && !mbist_busy) begin
        read_data[0] = mbist_failed[c];
        read_data[15:8] = mbist_failed_entry[8*c +: 8];
        read_data[21:16] = mbist_failed_bit[6*c +: 6];
      end
    end
  end

endmodule
