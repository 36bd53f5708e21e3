// ---------------------------------------------------------------------------
// trainer_tb.sv : switched domain against a model case
// ---------------------------------------------------------------------------

module trainer_tb #(
  parameter int LANES = 12
);

  // =========================================================================
  // Case files
  // =========================================================================

  localparam logic [3:0] PHASE_FACTOR_A = 4'd9;
  localparam logic [3:0] PHASE_STREAM   = 4'd14;

  string       case_path;
  int          wait_cycles;
  int          restart_at;
  int          reset_at;
  int          partner_at;
  logic [23:0] samples [0:1023];
  logic [7:0]  partner_stream [0:98];
  logic [15:0] partner_taps [0:47];
  logic [15:0] ff_expected [0:47];
  logic [7:0]  stream_expected [0:98];
  logic [31:0] expected [0:10];
  logic        failing;

  // =========================================================================
  // Trainer
  // =========================================================================

  logic        clk;
  logic        rst_n;
  logic [23:0] rx_smp_data;
  logic        rx_smp_valid;
  logic        rx_smp_first;
  logic [7:0]  rx_byte_data;
  logic        rx_byte_valid;
  logic [1:0]  tx_pilot_data;
  logic        tx_pilot_valid;
  logic [7:0]  tx_byte_data;
  logic        tx_byte_valid;
  logic        bridge_req;
  logic        bridge_we;
  logic [7:0]  bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic        fb_valid;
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
  logic [12:0] scan_out;

  trainer #(.LANES(LANES)) u_trainer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .rx_smp_data    (rx_smp_data),
    .rx_smp_valid   (rx_smp_valid),
    .rx_smp_first   (rx_smp_first),
    .rx_byte_data   (rx_byte_data),
    .rx_byte_valid  (rx_byte_valid),
    .tx_pilot_data  (tx_pilot_data),
    .tx_pilot_valid (tx_pilot_valid),
    .tx_byte_data   (tx_byte_data),
    .tx_byte_valid  (tx_byte_valid),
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
    .scan_out       (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #3.225ns clk = ~clk;
  end

  // =========================================================================
  // Cycle count, from the start at the train control (cycle 0)
  // =========================================================================

  int cycle;
  int errors;
  int last_pair_cycle;
  int correlate_start;

  always @(posedge clk) begin
    if (pass_start) begin
      cycle <= 1;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // =========================================================================
  // Sample port: the flagged pair in cycle 1 + wait, a hole every gap
  // cycles after it, and a second flag that must be ignored
  // =========================================================================

  int   pair;
  int   gap;
  logic hole;

  assign hole = (gap > 0) && (pair > 0) && ((cycle % gap) == 0);

  always @(posedge clk) begin
    if (pass_start) begin
      pair <= -wait_cycles;
    end else if ((pair < 1024) && (cycle >= 0) && !hole) begin
      pair <= pair + 1;
    end
  end

  always_comb begin
    rx_smp_valid = (cycle >= 1) && (pair < 1024) && !hole;
    rx_smp_first = (cycle >= 1) && ((pair == 0) || (pair == 300));
    rx_smp_data = ((pair >= 0) && (pair < 1024)) ? samples[pair] : 24'hA5A5A5;
  end

  always @(posedge clk) begin
    if (rx_smp_valid && (pair == 1023)) begin
      last_pair_cycle <= cycle;
    end
  end

  // =========================================================================
  // Partner stream, one byte a cycle from a chosen cycle
  // =========================================================================

  // A second stream after the pass carries a bad check byte
  int partner_byte;
  bit partner_corrupt;

  always @(posedge clk) begin
    if ((cycle == partner_at) && (partner_byte < 0)) begin
      partner_byte <= 0;
    end else if ((partner_byte >= 0) && (partner_byte < 99)) begin
      partner_byte <= partner_byte + 1;
    end
  end

  assign rx_byte_valid = (partner_byte >= 0) && (partner_byte < 99);
  assign rx_byte_data = rx_byte_valid ? partner_stream[partner_byte] ^ {7'd0, partner_corrupt && (partner_byte == 98)} : 8'h00;

  int fb_taps_written;
  int partner_headers;

  // Always-on state, kept through a switched reset
  always @(posedge clk) begin
    if (fb_header) begin
      fb_valid <= 1'b0;
      partner_headers <= partner_headers + 1;
    end
    if (fb_good) begin
      fb_valid <= 1'b1;
    end
    if (fb_we) begin
      fb_taps_written <= fb_taps_written + 1;
      if (fb_data != partner_taps[fb_index]) begin
        $error("partner tap %0d stored as %h, expected %h", fb_index, fb_data, partner_taps[fb_index]);
        errors <= errors + 1;
      end
    end
  end

  // =========================================================================
  // Checks of the outputs
  // =========================================================================

  int          taps_written;
  int          stream_bytes;
  int          rate_writes;
  int          check_byte_cycle;
  int          factor_first;
  int          factor_last;
  int          ff_done_cycle;
  logic [47:0] tap_seen;
  int          end_cycle;
  logic        busy_before;

  always @(posedge clk) begin
    if (pass_start) begin
      taps_written <= 0;
      stream_bytes <= 0;
      rate_writes <= 0;
      tap_seen <= '0;
      check_byte_cycle <= -1;
      factor_first <= -1;
      factor_last <= -1;
      ff_done_cycle <= -1;
      end_cycle <= -1;
      busy_before <= 1'b0;
    end else begin
      if (ff_we) begin
        taps_written <= taps_written + 1;
        tap_seen[ff_index] <= 1'b1;
        if (failing || (ff_data != ff_expected[ff_index]) || tap_seen[ff_index]) begin
          $error("tap %0d written as %h, expected %h", ff_index, ff_data, ff_expected[ff_index]);
          errors <= errors + 1;
        end
      end
      // A stream cut by a restart finishes before the new STREAM phase
      if (tx_byte_valid && (u_trainer.phase == PHASE_STREAM)) begin
        stream_bytes <= stream_bytes + 1;
        if (failing || (stream_bytes > 98) || (tx_byte_data != stream_expected[stream_bytes])) begin
          $error("stream byte %0d is %h, expected %h", stream_bytes, tx_byte_data, stream_expected[stream_bytes]);
          errors <= errors + 1;
        end
        if (stream_bytes == 98) begin
          check_byte_cycle <= cycle;
        end
      end
      if (rx_rate_we) begin
        rate_writes <= rate_writes + 1;
        if (failing || (rx_rate != expected[3][3:0]) || (ff_shift != expected[10][3:0])) begin
          $error("rx_rate and ff_shift written as %0d and %0d, expected %0d and %0d", rx_rate, ff_shift,
                 expected[3], expected[10]);
          errors <= errors + 1;
        end
      end
      if (ff_done) begin
        ff_done_cycle <= cycle;
      end
      if (busy_before && !u_trainer.busy) begin
        end_cycle <= cycle - 1;
      end
      busy_before <= u_trainer.busy;
      if (u_trainer.phase == PHASE_FACTOR_A) begin
        if (factor_first < 0) begin
          factor_first <= cycle;
        end
        factor_last <= cycle;
      end
    end
  end

  int   pass_ends;
  int   sent_pulses;
  logic done_before;

  always @(posedge clk) begin
    if (!rst_n) begin
      pass_ends <= 0;
      sent_pulses <= 0;
      done_before <= 1'b0;
    end else begin
      done_before <= u_trainer.done;
      if (u_trainer.done && !done_before) begin
        pass_ends <= pass_ends + 1;
      end
      if (stream_sent) begin
        sent_pulses <= sent_pulses + 1;
      end
      if (tx_rate_we && (tx_rate != expected[8][3:0])) begin
        $error("tx_rate written as %0d, expected %0d", tx_rate, expected[8]);
        errors <= errors + 1;
      end
    end
  end

  // =========================================================================
  // Register access through the bridge
  // =========================================================================

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] answer);
    @(negedge clk);
    bridge_req = 1'b1;
    bridge_we = write;
    bridge_addr = address;
    bridge_wdata = data;
    @(negedge clk);
    bridge_req = 1'b0;
    while (!bridge_ack) begin
      @(negedge clk);
    end
    answer = bridge_rdata;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string name);
    logic [31:0] answer;
    access(1'b0, address, 32'd0, answer);
    if (answer != value) begin
      $error("%s reads %0d, expected %0d", name, answer, value);
      errors = errors + 1;
    end
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    logic [31:0] answer;
    int          pass_length;
    int          post_capture;

    if (!$value$plusargs("case=%s", case_path)) begin
      $fatal(1, "no +case=PATH given");
    end
    if (!$value$plusargs("wait=%d", wait_cycles)) wait_cycles = 0;
    if (!$value$plusargs("partner=%d", partner_at)) partner_at = 5000;
    if (!$value$plusargs("restart=%d", restart_at)) restart_at = 0;
    if (!$value$plusargs("reset=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("gap=%d", gap)) gap = 0;
    $readmemh({case_path, "/samples.hex"}, samples);
    $readmemh({case_path, "/partner_stream.hex"}, partner_stream);
    $readmemh({case_path, "/partner_taps.hex"}, partner_taps);
    $readmemh({case_path, "/expected.hex"}, expected);
    failing = expected[4][0];
    if (!failing) begin
      $readmemh({case_path, "/ff_taps.hex"}, ff_expected);
      $readmemh({case_path, "/stream.hex"}, stream_expected);
    end
    if (expected[9] != 32'(LANES)) begin
      $fatal(1, "case made for LANES %0d, bench has %0d", expected[9], LANES);
    end

    errors = 0;
    cycle = -1000;
    fb_valid = 1'b0;
    fb_taps_written = 0;
    partner_headers = 0;
    partner_byte = -1;
    partner_corrupt = 1'b0;
    bridge_req = 1'b0;
    bridge_we = 1'b0;
    bridge_addr = '0;
    bridge_wdata = '0;
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Scratch write and read back
    access(1'b1, 8'h07, 32'h1234_5678, answer);
    expect_register(8'h07, 32'h1234_5678, "SCRATCH");

    // March test of all memories, with a start during it that must be ignored
    access(1'b1, 8'h00, 32'd2, answer);
    repeat (20) @(negedge clk);
    access(1'b1, 8'h00, 32'd1, answer);
    repeat (4) @(negedge clk);
    if (u_trainer.busy !== 1'b0) begin
      $error("start accepted while the memory test runs");
      errors = errors + 1;
    end
    answer = 32'd0;
    while (answer[4] !== 1'b1) begin
      repeat (100) @(negedge clk);
      access(1'b0, 8'h01, 32'd0, answer);
    end
    expect_register(8'h01, 32'h0000_0010, "STATUS after the memory test");
    expect_register(8'h06, 32'd0, "BIST_RESULT");

    // Start, then wait for the end of the pass
    access(1'b1, 8'h00, 32'd1, answer);

    // A switched reset in cycle reset_at of the first pass, then a new start
    if (reset_at > 0) begin
      while (cycle != reset_at) begin
        @(negedge clk);
      end
      rst_n = 1'b0;
      repeat (8) @(negedge clk);
      rst_n = 1'b1;
      repeat (2) @(negedge clk);
      if ((u_trainer.busy !== 1'b0) || (u_trainer.done !== 1'b0)) begin
        $error("reset left the pass running");
        errors = errors + 1;
      end
      $display("reset in cycle %0d of the first pass", reset_at);
      access(1'b1, 8'h00, 32'd1, answer);
    end

    // A second start reaches the train control in cycle restart_at of the
    // first pass, counted back from its last cycle when negative
    if (restart_at < 0) begin
      restart_at = 1026 + wait_cycles + int'(expected[0]) + restart_at;
    end
    if (restart_at > 0) begin
      while (cycle != restart_at - 1) begin
        @(negedge clk);
      end
      bridge_req = 1'b1;
      bridge_we = 1'b1;
      bridge_addr = 8'h00;
      bridge_wdata = 32'd1;
      @(negedge clk);
      bridge_req = 1'b0;
      $display("restart in cycle %0d of the first pass", cycle);
    end

    // A memory test request during the pass is ignored
    repeat (10) @(negedge clk);
    access(1'b1, 8'h00, 32'd2, answer);
    repeat (4) @(negedge clk);
    if (u_trainer.bist_busy !== 1'b0) begin
      $error("memory test accepted during a pass");
      errors = errors + 1;
    end
    fork
      begin
        wait (u_trainer.busy === 1'b1);
        wait (u_trainer.busy === 1'b0);
      end
      begin
        repeat (30000) @(posedge clk);
        $fatal(1, "pass did not end");
      end
    join_any
    disable fork;
    repeat (200) @(posedge clk);

    // A failed pass can end before the partner's stream has arrived
    while (partner_byte != 99) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    correlate_start = last_pair_cycle + 2;
    pass_length = correlate_start + int'(expected[0]);
    post_capture = end_cycle - correlate_start + 1;
    if (!failing && (check_byte_cycle != end_cycle)) begin
      $error("check byte in cycle %0d, pass ends in cycle %0d", check_byte_cycle, end_cycle);
      errors = errors + 1;
    end
    $display("FIGURE post_capture %0d (model %0d)", post_capture, expected[0]);
    $display("FIGURE factor_window %0d to %0d (model %0d to %0d)", factor_first - correlate_start,
             factor_last - correlate_start, expected[1], expected[2]);

    // Status registers
    // The switched reset also clears the memory test's done flag
    expect_register(8'h01, {20'd0, 4'd0, 1'b0, 1'b0, 1'b0, reset_at == 0, 1'b0, failing, 1'b1, 1'b0}, "STATUS");
    expect_register(8'h02, 32'(pass_length), "CYCLES");
    expect_register(8'h03, expected[7], "PIVOT_LATENCY");
    access(1'b0, 8'h02, 32'd0, answer);
    $display("FIGURE pass_cycles %0d", answer);
    access(1'b0, 8'h03, 32'd0, answer);
    $display("FIGURE pivot_latency %0d", answer);

    // Counts
    if (post_capture != int'(expected[0])) begin
      $error("post-capture length %0d, model %0d", post_capture, expected[0]);
      errors = errors + 1;
    end
    if (!failing) begin
      if ((factor_first - correlate_start != int'(expected[1])) || (factor_last - correlate_start != int'(expected[2]))) begin
        $error("equalizer factorization window differs from the model");
        errors = errors + 1;
      end
      if ((taps_written != 48) || (stream_bytes != 99) || (rate_writes != 1) || (ff_done_cycle < 0)) begin
        $error("%0d taps, %0d bytes, %0d rate writes", taps_written, stream_bytes, rate_writes);
        errors = errors + 1;
      end
    end else if ((taps_written != 0) || (stream_bytes != 0) || (rate_writes != 0) || (ff_done_cycle >= 0)) begin
      $error("failed pass wrote %0d taps, %0d bytes, %0d rates", taps_written, stream_bytes, rate_writes);
      errors = errors + 1;
    end
    // A start in the last cycle of a pass wins over its end
    if ((restart_at > pass_length - 1) != (pass_ends == 2)) begin
      $error("%0d pass ends seen", pass_ends);
      errors = errors + 1;
    end
    if (sent_pulses != (failing ? 0 : pass_ends)) begin
      $error("%0d stream_sent pulses for %0d pass ends", sent_pulses, pass_ends);
      errors = errors + 1;
    end
    if ((fb_taps_written != 48) || (fb_valid !== 1'b1) || (partner_headers != 1)) begin
      $error("partner stream: %0d taps stored, fb_valid %b, %0d headers", fb_taps_written, fb_valid, partner_headers);
      errors = errors + 1;
    end

    // A bad stream after the good one leaves fb_valid clear
    partner_corrupt = 1'b1;
    @(negedge clk);
    partner_byte = 0;
    while (partner_byte != 99) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    access(1'b0, 8'h01, 32'd0, answer);
    if ((fb_valid !== 1'b0) || (partner_headers != 2) || (answer[6] !== 1'b1)) begin
      $error("bad second stream: fb_valid %b, %0d headers, stream_error %b", fb_valid, partner_headers, answer[6]);
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("PASS %s", case_path);
    end else begin
      $fatal(1, "FAIL %s: %0d errors", case_path, errors);
    end
    $finish;
  end

endmodule
