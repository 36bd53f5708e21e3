// ---------------------------------------------------------------------------
// trainer.sv : switched domain of the link trainer
// ---------------------------------------------------------------------------

module trainer #(
  parameter int LANES = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Receive DSP
  input  logic [23:0] rx_smp_data,
  input  logic        rx_smp_valid,
  input  logic        rx_smp_first,
  input  logic [7:0]  rx_byte_data,
  input  logic        rx_byte_valid,

  // Transmit DSP
  output logic [1:0]  tx_pilot_data,
  output logic        tx_pilot_valid,
  output logic [7:0]  tx_byte_data,
  output logic        tx_byte_valid,

  // Register bridge, core half
  input  logic        bridge_req,
  input  logic        bridge_we,
  input  logic [7:0]  bridge_addr,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_ack,
  output logic [31:0] bridge_rdata,

  // Always-on state and writes
  input  logic        fb_valid,
  output logic        ff_we,
  output logic [5:0]  ff_index,
  output logic [15:0] ff_data,
  output logic        fb_we,
  output logic [5:0]  fb_index,
  output logic [15:0] fb_data,
  output logic        rx_rate_we,
  output logic [3:0]  rx_rate,
  output logic [3:0]  ff_shift,
  output logic        tx_rate_we,
  output logic [3:0]  tx_rate,
  output logic        pass_start,
  output logic        ff_done,
  output logic        fb_header,
  output logic        fb_good,
  output logic        stream_sent,
  output logic [12:0] scan_out
);

  localparam int MEMORIES = 21;

  // The flow stitches the scan chains
  assign scan_out = '0;

  // =========================================================================
  // Nets
  // =========================================================================

  // Lanes and crossbar
  logic [LANES-1:0]       lane_wake;
  logic [LANES-1:0][2:0]  lane_op;
  logic [LANES-1:0]       lane_first;
  logic [LANES-1:0]       lane_last;
  logic [LANES-1:0][5:0]  lane_lag;
  logic [LANES-1:0][23:0] lane_result;
  logic [LANES-1:0]       lane_req_next;
  logic [LANES-1:0]       lane_req;
  logic [LANES-1:0]       lane_we;
  logic [LANES-1:0][3:0]  lane_bank;
  logic [LANES-1:0][7:0]  lane_addr;
  logic [LANES-1:0][23:0] lane_rdata;
  logic [23:0]            row_data;
  logic [15:0]            bank_req;
  logic [15:0]            bank_we;
  logic [15:0][7:0]       bank_addr;
  logic [15:0][31:0]      bank_wdata;
  logic [15:0][31:0]      bank_rdata;

  // Broadcast and pivot unit
  logic [2:0]             bcast_sel;
  logic [23:0]            bcast_value;
  logic [25:0]            bcast_samples;
  logic [48:0]            bcast_window;
  logic                   pivot_clear;
  logic                   pivot_take;
  logic                   pivot_column0;
  logic                   pivot_fail;
  // rho reaches the vector store through the broadcast bus instead
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]            pivot_rho;
  /* verilator lint_on UNUSEDSIGNAL */

  // Vector store
  logic                   vs_req;
  logic                   vs_we;
  logic [7:0]             vs_addr;
  logic [31:0]            vs_wdata;
  // The readers take the 24-bit value, the BIST compares in the wrapper
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]            vs_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   sequencer_vs_req;
  logic [7:0]             sequencer_vs_addr;

  // Capture and pilot
  logic                   capture_arm;
  logic                   capture_done;
  logic                   capture_stream;
  logic [8:0]             capture_word;
  logic [25:0]            cap_samples;
  logic [25:0]            cap_diff;
  logic                   cap_valid;
  logic [3:0]             capture_req;
  logic [3:0]             capture_we;
  logic [3:0][7:0]        capture_addr;
  logic [3:0][31:0]       capture_wdata;
  logic [3:0][31:0]       capture_rdata;
  logic                   pilot_start;
  logic                   ref_restart;
  logic                   ref_step;
  logic [48:0]            window;
  logic [5:0]             gram_index;
  logic [23:0]            gram_value;

  // SNR estimator and sequencer
  logic                   snr_clear;
  logic                   snr_sample_valid;
  logic                   snr_finish;
  logic                   snr_ready;
  logic [23:0]            sigma2;
  logic [3:0]             norm_shift;
  // The registers show bits 34:3 of both energies
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0]            snr_signal;
  logic [34:0]            snr_noise;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   sequencer_go;
  logic                   sequencer_sent;
  logic                   stream_error;

  // The always-on side takes the shift with the receive rate
  assign ff_shift = norm_shift;

  // Status and memory test
  logic                   start;
  logic                   pass_late;
  logic                   bist_start;
  logic                   busy;
  logic                   done;
  logic                   fail;
  logic [3:0]             phase;
  logic [31:0]            cycles;
  logic [7:0]             pivot_latency;
  logic                   bist_busy;
  logic                   bist_done;
  logic                   bist_fail;
  logic [20:0]            bist_result;
  logic                   bist_en;
  logic                   bist_req;
  logic                   bist_we;
  logic [7:0]             bist_addr;
  logic [31:0]            bist_wdata;
  logic                   bist_check;
  logic [31:0]            bist_expected;
  logic [MEMORIES-1:0]    mem_fail;

  // BIST bundle copies: north bank row, south bank row, front-end column
  logic [2:0]             copy_en;
  logic [2:0]             copy_req;
  logic [2:0]             copy_we;
  logic [2:0][7:0]        copy_addr;
  logic [2:0][31:0]       copy_wdata;
  logic [2:0]             copy_check;
  logic [2:0][31:0]       copy_expected;
  logic [MEMORIES-1:0]    memory_fail;

  // =========================================================================
  // Control
  // =========================================================================

  train_control #(.LANES(LANES)) u_train_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start),
    .pass_start        (pass_start),
    .busy              (busy),
    .done              (done),
    .fail              (fail),
    .phase             (phase),
    .cycles            (cycles),
    .pivot_latency     (pivot_latency),
    .ff_done           (ff_done),
    .stream_sent       (stream_sent),
    .pass_late         (pass_late),
    .lane_wake         (lane_wake),
    .lane_op           (lane_op),
    .lane_first        (lane_first),
    .lane_last         (lane_last),
    .lane_lag          (lane_lag),
    .lane_result       (lane_result),
    .lane_req_next     (lane_req_next),
    .lane_req          (lane_req),
    .lane_we           (lane_we),
    .lane_bank         (lane_bank),
    .lane_addr         (lane_addr),
    .bcast_sel         (bcast_sel),
    .bcast_value       (bcast_value),
    .pivot_clear       (pivot_clear),
    .pivot_take        (pivot_take),
    .pivot_column0     (pivot_column0),
    .pivot_fail        (pivot_fail),
    .vs_req            (vs_req),
    .vs_we             (vs_we),
    .vs_addr           (vs_addr),
    .vs_wdata          (vs_wdata),
    .sequencer_vs_req  (sequencer_vs_req),
    .sequencer_vs_addr (sequencer_vs_addr),
    .capture_arm       (capture_arm),
    .capture_done      (capture_done),
    .capture_stream    (capture_stream),
    .capture_word      (capture_word),
    .pilot_start       (pilot_start),
    .ref_restart       (ref_restart),
    .ref_step          (ref_step),
    .gram_index        (gram_index),
    .snr_clear         (snr_clear),
    .snr_sample_valid  (snr_sample_valid),
    .snr_finish        (snr_finish),
    .snr_ready         (snr_ready),
    .sequencer_go      (sequencer_go),
    .sequencer_sent    (sequencer_sent),
    .ff_we             (ff_we),
    .ff_index          (ff_index),
    .ff_data           (ff_data),
    .rate_we           (rx_rate_we)
  );

  trainer_registers u_trainer_registers (
    .clk           (clk),
    .rst_n         (rst_n),
    .req           (bridge_req),
    .we            (bridge_we),
    .addr          (bridge_addr),
    .wdata         (bridge_wdata),
    .ack           (bridge_ack),
    .rdata         (bridge_rdata),
    .start         (start),
    .bist_start    (bist_start),
    .busy          (busy),
    .done          (done),
    .fail          (fail),
    .phase         (phase),
    .cycles        (cycles),
    .pivot_latency (pivot_latency),
    .snr_signal    (snr_signal[34:3]),
    .snr_noise     (snr_noise[34:3]),
    .stream_error  (stream_error),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_result   (bist_result)
  );

  // =========================================================================
  // Solver array
  // =========================================================================

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane u_lane (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .wake    (lane_wake[l]),
      .op      (lane_op[l]),
      .first   (lane_first[l]),
      .last    (lane_last[l]),
      .lag     (lane_lag[l]),
      .a       (lane_rdata[l]),
      .b       (bcast_value),
      .samples (bcast_samples),
      .window  (bcast_window),
      .result  (lane_result[l])
    );
  end

  // Writes always carry the lane's result register
  crossbar #(.LANES(LANES)) u_crossbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .lane_req_next (lane_req_next),
    .lane_req      (lane_req),
    .lane_we       (lane_we),
    .lane_bank     (lane_bank),
    .lane_addr     (lane_addr),
    .lane_wdata    (lane_result),
    .lane_rdata    (lane_rdata),
    .row_data      (row_data),
    .bank_req      (bank_req),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .bank_rdata    (bank_rdata)
  );

  pivot u_pivot (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (pivot_clear),
    .take          (pivot_take),
    .column0       (pivot_column0),
    .diag          (lane_result[0]),
    .sigma2        (sigma2),
    .norm_shift    (norm_shift),
    .sel           (bcast_sel),
    .row_data      (row_data),
    .vs_rdata      (vs_rdata[23:0]),
    .cap_samples   (cap_samples),
    .cap_window    (window),
    .gram_value    (gram_value),
    .bcast_value   (bcast_value),
    .bcast_samples (bcast_samples),
    .bcast_window  (bcast_window),
    .fail          (pivot_fail),
    .rho_out       (pivot_rho)
  );

  // =========================================================================
  // Front end
  // =========================================================================

  capture u_capture (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .arm          (capture_arm),
    .rx_smp_data  (rx_smp_data),
    .rx_smp_valid (rx_smp_valid),
    .rx_smp_first (rx_smp_first),
    .done         (capture_done),
    .stream       (capture_stream),
    .word         (capture_word),
    .cap_samples  (cap_samples),
    .cap_diff     (cap_diff),
    .cap_valid    (cap_valid),
    .ram_req      (capture_req),
    .ram_we       (capture_we),
    .ram_addr     (capture_addr),
    .ram_wdata    (capture_wdata),
    .ram_rdata    (capture_rdata)
  );

  pilot_generator u_pilot_generator (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (pilot_start),
    .stop           (fb_valid),
    .tx_pilot_data  (tx_pilot_data),
    .tx_pilot_valid (tx_pilot_valid),
    .ref_restart    (ref_restart),
    .ref_step       (ref_step),
    .window         (window),
    .gram_index     (gram_index),
    .gram_value     (gram_value)
  );

  // Only the first round of the correlation feeds the energies
  snr_estimator u_snr_estimator (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (snr_clear),
    .sample_valid (snr_sample_valid && cap_valid),
    .samples      (cap_samples),
    .diffs        (cap_diff),
    .finish       (snr_finish),
    .rx_rate      (rx_rate),
    .sigma2       (sigma2),
    .norm_shift   (norm_shift),
    .snr_signal   (snr_signal),
    .snr_noise    (snr_noise),
    .ready        (snr_ready)
  );

  sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .go            (sequencer_go),
    .rx_rate       (rx_rate),
    .vs_req        (sequencer_vs_req),
    .vs_addr       (sequencer_vs_addr),
    .vs_rdata      (vs_rdata[23:0]),
    .tx_byte_data  (tx_byte_data),
    .tx_byte_valid (tx_byte_valid),
    .sent          (sequencer_sent)
  );

  byte_receiver u_byte_receiver (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .late          (pass_late),
    .rx_byte_data  (rx_byte_data),
    .rx_byte_valid (rx_byte_valid),
    .tap_we        (fb_we),
    .tap_index     (fb_index),
    .tap_data      (fb_data),
    .rate_we       (tx_rate_we),
    .rate          (tx_rate),
    .header        (fb_header),
    .good          (fb_good),
    .error         (stream_error)
  );

  // =========================================================================
  // Memories and their test
  // =========================================================================

  memory_bist u_memory_bist (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (bist_start),
    .busy          (bist_busy),
    .done          (bist_done),
    .fail          (bist_fail),
    .result        (bist_result),
    .bist_en       (bist_en),
    .bist_req      (bist_req),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_check    (bist_check),
    .bist_expected (bist_expected),
    .mem_fail      (mem_fail)
  );

  // One repeater per memory group, placed beside it
  bist_repeater #(.MEMORIES(8)) u_bist_north (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_en       (bist_en),
    .bist_req      (bist_req),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_check    (bist_check),
    .bist_expected (bist_expected),
    .returned_fail (mem_fail[7:0]),
    .copy_en       (copy_en[0]),
    .copy_req      (copy_req[0]),
    .copy_we       (copy_we[0]),
    .copy_addr     (copy_addr[0]),
    .copy_wdata    (copy_wdata[0]),
    .copy_check    (copy_check[0]),
    .copy_expected (copy_expected[0]),
    .memory_fail   (memory_fail[7:0])
  );

  bist_repeater #(.MEMORIES(8)) u_bist_south (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_en       (bist_en),
    .bist_req      (bist_req),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_check    (bist_check),
    .bist_expected (bist_expected),
    .returned_fail (mem_fail[15:8]),
    .copy_en       (copy_en[1]),
    .copy_req      (copy_req[1]),
    .copy_we       (copy_we[1]),
    .copy_addr     (copy_addr[1]),
    .copy_wdata    (copy_wdata[1]),
    .copy_check    (copy_check[1]),
    .copy_expected (copy_expected[1]),
    .memory_fail   (memory_fail[15:8])
  );

  bist_repeater #(.MEMORIES(5)) u_bist_west (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_en       (bist_en),
    .bist_req      (bist_req),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_check    (bist_check),
    .bist_expected (bist_expected),
    .returned_fail (mem_fail[20:16]),
    .copy_en       (copy_en[2]),
    .copy_req      (copy_req[2]),
    .copy_we       (copy_we[2]),
    .copy_addr     (copy_addr[2]),
    .copy_wdata    (copy_wdata[2]),
    .copy_check    (copy_check[2]),
    .copy_expected (copy_expected[2]),
    .memory_fail   (memory_fail[20:16])
  );

  // Banks 0 to 7 form the north row and 8 to 15 the south row
  for (genvar b = 0; b < 16; b++) begin : g_bank
    localparam int ROW = b / 8;

    sram_256x32 u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .req           (bank_req[b]),
      .we            (bank_we[b]),
      .addr          (bank_addr[b]),
      .wdata         (bank_wdata[b]),
      .rdata         (bank_rdata[b]),
      .bist_en       (copy_en[ROW]),
      .bist_req      (copy_req[ROW]),
      .bist_we       (copy_we[ROW]),
      .bist_addr     (copy_addr[ROW]),
      .bist_wdata    (copy_wdata[ROW]),
      .bist_check    (copy_check[ROW]),
      .bist_expected (copy_expected[ROW]),
      .bist_fail     (memory_fail[b])
    );
  end

  for (genvar c = 0; c < 4; c++) begin : g_capture
    sram_256x32 u_capture_ram (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .req           (capture_req[c]),
      .we            (capture_we[c]),
      .addr          (capture_addr[c]),
      .wdata         (capture_wdata[c]),
      .rdata         (capture_rdata[c]),
      .bist_en       (copy_en[2]),
      .bist_req      (copy_req[2]),
      .bist_we       (copy_we[2]),
      .bist_addr     (copy_addr[2]),
      .bist_wdata    (copy_wdata[2]),
      .bist_check    (copy_check[2]),
      .bist_expected (copy_expected[2]),
      .bist_fail     (memory_fail[16 + c])
    );
  end

  sram_256x32 u_vector_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .req           (vs_req),
    .we            (vs_we),
    .addr          (vs_addr),
    .wdata         (vs_wdata),
    .rdata         (vs_rdata),
    .bist_en       (copy_en[2]),
    .bist_req      (copy_req[2]),
    .bist_we       (copy_we[2]),
    .bist_addr     (copy_addr[2]),
    .bist_wdata    (copy_wdata[2]),
    .bist_check    (copy_check[2]),
    .bist_expected (copy_expected[2]),
    .bist_fail     (memory_fail[20])
  );

endmodule
