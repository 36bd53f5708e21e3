// ---------------------------------------------------------------------------
// link_trainer.sv : link trainer block top
// ---------------------------------------------------------------------------

module link_trainer #(
  parameter int LANES = 14
) (
  // Clocks, resets and power
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic         rst_trn_n,
  input  logic         pwr_iso_en,
  output logic         pwr_done,

  // North
  input  logic [23:0]  rx_smp_data,
  input  logic         rx_smp_valid,
  input  logic         rx_smp_first,
  input  logic [7:0]   rx_byte_data,
  input  logic         rx_byte_valid,
  output logic [767:0] ff_tap,

  // South
  output logic [1:0]   tx_pilot_data,
  output logic         tx_pilot_valid,
  output logic [7:0]   tx_byte_data,
  output logic         tx_byte_valid,
  output logic [767:0] fb_tap,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Read only once the chains are stitched after synthesis
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // =========================================================================
  // Domain boundary
  // =========================================================================

  logic        trainer_clk;
  logic        trainer_rst_n;
  logic        bridge_req;
  logic        bridge_we;
  logic [7:0]  bridge_addr;
  logic [31:0] bridge_wdata;
  logic        fb_valid;

  logic [1:0]  trainer_tx_pilot_data;
  logic        trainer_tx_pilot_valid;
  logic [7:0]  trainer_tx_byte_data;
  logic        trainer_tx_byte_valid;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic        ff_we;
  logic [5:0]  ff_index;
  logic [15:0] ff_data;
  logic        fb_we;
  logic [5:0]  fb_index;
  logic [15:0] fb_data;
  logic        rx_rate_we;
  logic [3:0]  rx_rate;
  logic [3:0]  ff_shift;
  logic        tx_rate_we;
  logic [3:0]  tx_rate;
  logic        pass_start;
  logic        ff_done;
  logic        fb_header;
  logic        fb_good;
  logic        stream_sent;
  logic [12:0] trainer_scan_out;

  // =========================================================================
  // Always-on domain (VDD)
  // =========================================================================

  always_on u_always_on (
    .clk_core               (clk_core),
    .clk_reg                (clk_reg),
    .rst_core_n             (rst_core_n),
    .rst_reg_n              (rst_reg_n),
    .rst_trn_n              (rst_trn_n),
    .pwr_iso_en             (pwr_iso_en),
    .pwr_done               (pwr_done),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .reg_req                (reg_req),
    .reg_we                 (reg_we),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_ack                (reg_ack),
    .reg_err                (reg_err),
    .reg_rdata              (reg_rdata),
    .ff_tap                 (ff_tap),
    .fb_tap                 (fb_tap),
    .tx_pilot_data          (tx_pilot_data),
    .tx_pilot_valid         (tx_pilot_valid),
    .tx_byte_data           (tx_byte_data),
    .tx_byte_valid          (tx_byte_valid),
    .scan_out               (scan_out),
    .trainer_clk            (trainer_clk),
    .trainer_rst_n          (trainer_rst_n),
    .trainer_bridge_req     (bridge_req),
    .trainer_bridge_we      (bridge_we),
    .trainer_bridge_addr    (bridge_addr),
    .trainer_bridge_wdata   (bridge_wdata),
    .trainer_fb_valid       (fb_valid),
    .trainer_tx_pilot_data  (trainer_tx_pilot_data),
    .trainer_tx_pilot_valid (trainer_tx_pilot_valid),
    .trainer_tx_byte_data   (trainer_tx_byte_data),
    .trainer_tx_byte_valid  (trainer_tx_byte_valid),
    .trainer_bridge_ack     (bridge_ack),
    .trainer_bridge_rdata   (bridge_rdata),
    .trainer_ff_we          (ff_we),
    .trainer_ff_index       (ff_index),
    .trainer_ff_data        (ff_data),
    .trainer_fb_we          (fb_we),
    .trainer_fb_index       (fb_index),
    .trainer_fb_data        (fb_data),
    .trainer_rx_rate_we     (rx_rate_we),
    .trainer_rx_rate        (rx_rate),
    .trainer_ff_shift       (ff_shift),
    .trainer_tx_rate_we     (tx_rate_we),
    .trainer_tx_rate        (tx_rate),
    .trainer_pass_start     (pass_start),
    .trainer_ff_done        (ff_done),
    .trainer_fb_header      (fb_header),
    .trainer_fb_good        (fb_good),
    .trainer_stream_sent    (stream_sent),
    .trainer_scan_out       (trainer_scan_out)
  );

  // =========================================================================
  // Switched domain (VDD_TRN)
  // =========================================================================

  trainer #(.LANES(LANES)) u_trainer (
    .clk            (trainer_clk),
    .rst_n          (trainer_rst_n),
    .scan_en        (scan_en),
    .rx_smp_data    (rx_smp_data),
    .rx_smp_valid   (rx_smp_valid),
    .rx_smp_first   (rx_smp_first),
    .rx_byte_data   (rx_byte_data),
    .rx_byte_valid  (rx_byte_valid),
    .tx_pilot_data  (trainer_tx_pilot_data),
    .tx_pilot_valid (trainer_tx_pilot_valid),
    .tx_byte_data   (trainer_tx_byte_data),
    .tx_byte_valid  (trainer_tx_byte_valid),
    .bridge_req     (bridge_req),
    .bridge_we      (bridge_we),
    .bridge_addr    (bridge_addr),
    .bridge_wdata   (bridge_wdata),
    .bridge_ack     (bridge_ack),
    .bridge_rdata   (bridge_rdata),
    .fb_valid       (fb_valid),
    .ff_we          (ff_we),
    .ff_index       (ff_index),
    .ff_data        (ff_data),
    .fb_we          (fb_we),
    .fb_index       (fb_index),
    .fb_data        (fb_data),
    .rx_rate_we     (rx_rate_we),
    .rx_rate        (rx_rate),
    .ff_shift       (ff_shift),
    .tx_rate_we     (tx_rate_we),
    .tx_rate        (tx_rate),
    .pass_start     (pass_start),
    .ff_done        (ff_done),
    .fb_header      (fb_header),
    .fb_good        (fb_good),
    .stream_sent    (stream_sent),
    .scan_out       (trainer_scan_out)
  );

endmodule
