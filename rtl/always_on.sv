// ---------------------------------------------------------------------------
// always_on.sv : always-on domain of the link trainer
// ---------------------------------------------------------------------------

module always_on #(
  parameter int TAPS = 48
) (
  // Clocks, resets and power
  input  logic                clk_core,
  input  logic                clk_reg,
  input  logic                rst_core_n,
  input  logic                rst_reg_n,
  input  logic                rst_trn_n,
  input  logic                pwr_iso_en,
  output logic                pwr_done,
  input  logic                test_mode,
  input  logic                scan_en,

  // Register port
  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [11:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic                reg_err,
  output logic [31:0]         reg_rdata,

  // Block outputs
  output logic [TAPS*16-1:0]  ff_tap,
  output logic [TAPS*16-1:0]  fb_tap,
  output logic [1:0]          tx_pilot_data,
  output logic                tx_pilot_valid,
  output logic [7:0]          tx_byte_data,
  output logic                tx_byte_valid,
  output logic [15:0]         scan_out,

  // Into the trainer
  output logic                trainer_clk,
  output logic                trainer_rst_n,
  output logic                trainer_bridge_req,
  output logic                trainer_bridge_we,
  output logic [7:0]          trainer_bridge_addr,
  output logic [31:0]         trainer_bridge_wdata,
  output logic                trainer_fb_valid,

  // Out of the trainer, before the clamps
  input  logic [1:0]          trainer_tx_pilot_data,
  input  logic                trainer_tx_pilot_valid,
  input  logic [7:0]          trainer_tx_byte_data,
  input  logic                trainer_tx_byte_valid,
  input  logic                trainer_bridge_ack,
  input  logic [31:0]         trainer_bridge_rdata,
  input  logic                trainer_ff_we,
  input  logic [5:0]          trainer_ff_index,
  input  logic [15:0]         trainer_ff_data,
  input  logic                trainer_fb_we,
  input  logic [5:0]          trainer_fb_index,
  input  logic [15:0]         trainer_fb_data,
  input  logic                trainer_rx_rate_we,
  input  logic [3:0]          trainer_rx_rate,
  input  logic [3:0]          trainer_ff_shift,
  input  logic                trainer_tx_rate_we,
  input  logic [3:0]          trainer_tx_rate,
  input  logic                trainer_pass_start,
  input  logic                trainer_ff_done,
  input  logic                trainer_fb_header,
  input  logic                trainer_fb_good,
  input  logic                trainer_stream_sent,
  input  logic [12:0]         trainer_scan_out
);

  // =========================================================================
  // Isolation clamps
  // =========================================================================

  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic        ff_we;
  logic [5:0]  ff_index;
  logic [15:0] ff_data;
  logic        fb_we;
  logic [5:0]  fb_index;
  logic [15:0] fb_data;
  logic        rx_rate_we;
  logic [3:0]  rx_rate_in;
  logic [3:0]  ff_shift_in;
  logic        tx_rate_we;
  logic [3:0]  tx_rate_in;
  logic        pass_start;
  logic        ff_done;
  logic        fb_header;
  logic        fb_good;
  logic        sent;

  isolation_clamp #(.WIDTH(3)) u_clamp_pilot (
    .iso      (pwr_iso_en),
    .data_in  ({trainer_tx_pilot_valid, trainer_tx_pilot_data}),
    .data_out ({tx_pilot_valid, tx_pilot_data})
  );

  isolation_clamp #(.WIDTH(9)) u_clamp_byte (
    .iso      (pwr_iso_en),
    .data_in  ({trainer_tx_byte_valid, trainer_tx_byte_data}),
    .data_out ({tx_byte_valid, tx_byte_data})
  );

  isolation_clamp #(.WIDTH(33)) u_clamp_bridge (
    .iso      (pwr_iso_en),
    .data_in  ({trainer_bridge_ack, trainer_bridge_rdata}),
    .data_out ({bridge_ack, bridge_rdata})
  );

  isolation_clamp #(.WIDTH(23)) u_clamp_ff_tap (
    .iso      (pwr_iso_en),
    .data_in  ({trainer_ff_we, trainer_ff_index, trainer_ff_data}),
    .data_out ({ff_we, ff_index, ff_data})
  );

  isolation_clamp #(.WIDTH(23)) u_clamp_fb_tap (
    .iso      (pwr_iso_en),
    .data_in  ({trainer_fb_we, trainer_fb_index, trainer_fb_data}),
    .data_out ({fb_we, fb_index, fb_data})
  );

  isolation_clamp #(.WIDTH(14)) u_clamp_rate (
    .iso      (pwr_iso_en),
    .data_in  ({trainer_rx_rate_we, trainer_rx_rate, trainer_ff_shift, trainer_tx_rate_we, trainer_tx_rate}),
    .data_out ({rx_rate_we, rx_rate_in, ff_shift_in, tx_rate_we, tx_rate_in})
  );

  isolation_clamp #(.WIDTH(5)) u_clamp_event (
    .iso      (pwr_iso_en),
    .data_in  ({trainer_pass_start, trainer_ff_done, trainer_fb_header, trainer_fb_good, trainer_stream_sent}),
    .data_out ({pass_start, ff_done, fb_header, fb_good, sent})
  );

  // Chains 3 to 15 leave the switched domain. Chains 0 to 2 are stitched
  // after synthesis.
  isolation_clamp #(.WIDTH(13)) u_clamp_scan (
    .iso      (pwr_iso_en),
    .data_in  (trainer_scan_out),
    .data_out (scan_out[15:3])
  );

  assign scan_out[2:0] = 3'b000;

  // =========================================================================
  // Power control
  // =========================================================================

  logic       core_reset_n;
  logic       isolation;
  logic       switched_ready;
  logic       write_enable;
  logic       ff_valid;
  logic       fb_valid;
  logic       stream_sent;
  logic [3:0] rx_rate;
  logic [3:0] ff_shift;
  logic [3:0] tx_rate;

  power_control u_power_control (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_trn_n      (rst_trn_n),
    .pwr_iso_en     (pwr_iso_en),
    .test_mode      (test_mode),
    .core_reset_n   (core_reset_n),
    .trainer_clk    (trainer_clk),
    .trainer_rst_n  (trainer_rst_n),
    .isolation      (isolation),
    .switched_ready (switched_ready),
    .write_enable   (write_enable),
    .pass_start     (pass_start),
    .ff_done        (ff_done),
    .fb_header      (fb_header),
    .fb_good        (fb_good),
    .sent           (sent),
    .rx_rate_we     (rx_rate_we),
    .rx_rate_in     (rx_rate_in),
    .ff_shift_in    (ff_shift_in),
    .tx_rate_we     (tx_rate_we),
    .tx_rate_in     (tx_rate_in),
    .pwr_done       (pwr_done),
    .ff_valid       (ff_valid),
    .fb_valid       (fb_valid),
    .stream_sent    (stream_sent),
    .rx_rate        (rx_rate),
    .ff_shift       (ff_shift),
    .tx_rate        (tx_rate)
  );

  assign trainer_fb_valid = fb_valid;

  // =========================================================================
  // Tap store
  // =========================================================================

  tap_store #(.TAPS(TAPS)) u_tap_store (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .ff_we        (ff_we),
    .ff_index     (ff_index),
    .ff_data      (ff_data),
    .ff_tap       (ff_tap),
    .fb_we        (fb_we),
    .fb_index     (fb_index),
    .fb_data      (fb_data),
    .fb_tap       (fb_tap)
  );

  // =========================================================================
  // Register port
  // =========================================================================

  register_port u_register_port (
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_err        (reg_err),
    .reg_rdata      (reg_rdata),
    .clk_core       (clk_core),
    .core_reset_n   (core_reset_n),
    .isolation      (isolation),
    .switched_ready (switched_ready),
    .pwr_done       (pwr_done),
    .ff_valid       (ff_valid),
    .fb_valid       (fb_valid),
    .stream_sent    (stream_sent),
    .rx_rate        (rx_rate),
    .tx_rate        (tx_rate),
    .ff_shift       (ff_shift),
    .bridge_req     (trainer_bridge_req),
    .bridge_we      (trainer_bridge_we),
    .bridge_addr    (trainer_bridge_addr),
    .bridge_wdata   (trainer_bridge_wdata),
    .bridge_ack     (bridge_ack),
    .bridge_rdata   (bridge_rdata)
  );

endmodule
