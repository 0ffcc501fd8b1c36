// XPIC block

module xpic #(
  parameter int CHANNELS = 10
) (
  input  logic                   clk_smp,
  input  logic                   rst_smp_n,
  input  logic                   clk_cfg,
  input  logic                   rst_cfg_n,
  input  logic [32*CHANNELS-1:0] adc_data,
  input  logic                   adc_valid,
  input  logic [3:0]             pilot_data,
  input  logic                   pilot_valid,
  output logic [47:0]            dem_data,
  output logic                   dem_valid,
  output logic                   dem_early_valid,
  input  logic                   cfg_req,
  input  logic                   cfg_write,
  input  logic [11:0]            cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

  logic                   rst_smp_sync_n;
  logic                   rst_smp_hold_n;
  logic                   rst_cfg_sync_n;
  logic [7:0]             pointing;
  logic [3:0]             step;
  logic                   freeze;
  logic                   restart;
  logic [11:0]            amplitude;
  logic [CHANNELS-1:0]    load_strobe;
  logic [7:0]             load_entry;
  logic [63:0]            load_data;
  logic [72*CHANNELS-1:0] contrib;
  logic [63:0]            s;
  logic                   s_valid;
  logic                   early_valid;
  logic [47:0]            y;
  logic                   y_valid;
  logic [51:0]            e;
  logic [63:0]            s_error;
  logic                   update;
  logic [95:0]            coef;
  logic [191:0]           acc;
  logic                   mbist_start;
  logic                   mbist_busy;
  logic                   mbist_done;
  logic                   inject_enable;
  logic [7:0]             inject_entry;
  logic [5:0]             inject_bit;
  logic [CHANNELS-1:0]    inject_select;
  logic [CHANNELS-1:0]    mbist_failed;
  logic [8*CHANNELS-1:0]  mbist_failed_entry;
  logic [6*CHANNELS-1:0]  mbist_failed_bit;

  // Memory test command, index CHANNELS from the sequencer
  logic [CHANNELS:0]      command_select;
  logic [CHANNELS:0]      command_clear;
  logic [CHANNELS:0]      command_access;
  logic [CHANNELS:0]      command_write;
  logic [7:0]             command_address [CHANNELS+1];
  logic [2:0]             command_background [CHANNELS+1];
  logic [CHANNELS:0]      command_polarity;
  logic [CHANNELS:0]      command_flip;

  // Reset synchronizers
  xpic_reset_sync u_reset_smp (
    .clk        (clk_smp),
    .rst_n      (rst_smp_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_smp_sync_n)
  );

  xpic_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_reset_hold (
    .clk        (clk_smp),
    .rst_n      (rst_smp_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_smp_hold_n)
  );

  xpic_reset_sync u_reset_cfg (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_cfg_sync_n)
  );

  // Memory test sequencer
  xpic_mbist #(
    .CHANNELS (CHANNELS)
  ) u_mbist (
    .clk           (clk_smp),
    .rst_hold_n    (rst_smp_hold_n),
    .scan_en       (scan_en),
    .start         (mbist_start),
    .inject_enable (inject_enable),
    .inject_entry  (inject_entry),
    .busy          (mbist_busy),
    .done          (mbist_done),
    .select        (command_select[CHANNELS]),
    .clear         (command_clear[CHANNELS]),
    .access        (command_access[CHANNELS]),
    .write         (command_write[CHANNELS]),
    .address       (command_address[CHANNELS]),
    .background    (command_background[CHANNELS]),
    .polarity      (command_polarity[CHANNELS]),
    .flip          (command_flip[CHANNELS])
  );

  // Channels and their weight memories
  // The memory test command passes from the east end, channel CHANNELS - 1, to
  // channel 0.
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel
    logic [63:0] memory_word;
    logic [63:0] weight;
    logic        weight_hold;
    logic        test_read;
    logic [7:0]  test_read_address;
    logic [2:0]  test_read_background;
    logic        test_read_polarity;

    xpic_mbist_channel u_mbist (
      .clk                  (clk_smp),
      .rst_hold_n           (rst_smp_hold_n),
      .scan_en              (scan_en),
      .select_in            (command_select[c+1]),
      .clear_in             (command_clear[c+1]),
      .access_in            (command_access[c+1]),
      .write_in             (command_write[c+1]),
      .address_in           (command_address[c+1]),
      .background_in        (command_background[c+1]),
      .polarity_in          (command_polarity[c+1]),
      .flip_in              (command_flip[c+1]),
      .select               (command_select[c]),
      .clear                (command_clear[c]),
      .access               (command_access[c]),
      .write                (command_write[c]),
      .address              (command_address[c]),
      .background           (command_background[c]),
      .polarity             (command_polarity[c]),
      .flip                 (command_flip[c]),
      .inject_select        (inject_select[c]),
      .inject_bit           (inject_bit),
      .test_read            (test_read),
      .test_read_address    (test_read_address),
      .test_read_background (test_read_background),
      .test_read_polarity   (test_read_polarity),
      .weight               (weight),
      .failed               (mbist_failed[c]),
      .failed_entry         (mbist_failed_entry[8*c +: 8]),
      .failed_bit           (mbist_failed_bit[6*c +: 6])
    );

    xpic_weight_ram u_weight_ram (
      .clk                  (clk_smp),
      .rst_hold_n           (rst_smp_hold_n),
      .scan_en              (scan_en),
      .test_mode            (test_mode),
      .pointing             (pointing),
      .load_strobe          (load_strobe[c]),
      .load_entry           (load_entry),
      .load_data            (load_data),
      .test_select          (command_select[c]),
      .test_access          (command_access[c]),
      .test_write           (command_write[c]),
      .test_address         (command_address[c]),
      .test_background      (command_background[c]),
      .test_polarity        (command_polarity[c]),
      .test_read            (test_read),
      .test_read_address    (test_read_address),
      .test_read_background (test_read_background),
      .test_read_polarity   (test_read_polarity),
      .weight_out           (memory_word),
      .weight_hold          (weight_hold)
    );

    xpic_channel #(
      .CHANNEL (c)
    ) u_channel (
      .clk         (clk_smp),
      .scan_en     (scan_en),
      .sample      (adc_data[32*c +: 32]),
      .weight_in   (memory_word),
      .weight_hold (weight_hold),
      .weight      (weight),
      .contrib     (contrib[72*c +: 72])
    );
  end

  // Beam sums
  xpic_beam_tree #(
    .CHANNELS (CHANNELS)
  ) u_tree (
    .clk         (clk_smp),
    .rst_n       (rst_smp_sync_n),
    .adc_valid   (adc_valid),
    .mbist_busy  (mbist_busy),
    .contrib     (contrib),
    .s           (s),
    .s_valid     (s_valid),
    .early_valid (early_valid)
  );

  // Canceller and adaptation
  xpic_canceller u_canceller (
    .clk         (clk_smp),
    .rst_n       (rst_smp_sync_n),
    .scan_en     (scan_en),
    .s           (s),
    .s_valid     (s_valid),
    .pilot_data  (pilot_data),
    .pilot_valid (pilot_valid),
    .amplitude   (amplitude),
    .coef        (coef),
    .y           (y),
    .y_valid     (y_valid),
    .e           (e),
    .s_error     (s_error),
    .update      (update)
  );

  xpic_lms u_lms (
    .clk     (clk_smp),
    .rst_n   (rst_smp_sync_n),
    .scan_en (scan_en),
    .e       (e),
    .s_error (s_error),
    .update  (update),
    .step    (step),
    .freeze  (freeze),
    .restart (restart),
    .coef    (coef),
    .acc     (acc)
  );

  // Demodulator outputs
  xpic_output u_output (
    .clk             (clk_smp),
    .rst_n           (rst_smp_sync_n),
    .y               (y),
    .y_valid         (y_valid),
    .early_valid     (early_valid),
    .dem_data        (dem_data),
    .dem_valid       (dem_valid),
    .dem_early_valid (dem_early_valid)
  );

  // Register port and map
  xpic_regs #(
    .CHANNELS (CHANNELS)
  ) u_regs (
    .clk_smp            (clk_smp),
    .rst_smp_n          (rst_smp_n),
    .rst_smp_sync_n     (rst_smp_sync_n),
    .rst_smp_hold_n     (rst_smp_hold_n),
    .clk_cfg            (clk_cfg),
    .rst_cfg_n          (rst_cfg_n),
    .rst_cfg_sync_n     (rst_cfg_sync_n),
    .test_mode          (test_mode),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .coef               (coef),
    .acc                (acc),
    .pointing           (pointing),
    .step               (step),
    .freeze             (freeze),
    .restart            (restart),
    .amplitude          (amplitude),
    .load_strobe        (load_strobe),
    .load_entry         (load_entry),
    .load_data          (load_data),
    .mbist_start        (mbist_start),
    .inject_enable      (inject_enable),
    .inject_entry       (inject_entry),
    .inject_bit         (inject_bit),
    .inject_select      (inject_select),
    .mbist_busy         (mbist_busy),
    .mbist_done         (mbist_done),
    .mbist_failed       (mbist_failed),
    .mbist_failed_entry (mbist_failed_entry),
    .mbist_failed_bit   (mbist_failed_bit)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
