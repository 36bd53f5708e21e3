// ---------------------------------------------------------------------------
// pivot_case_tb.sv : one pass on the pivot_carry case, checked at the ports
// ---------------------------------------------------------------------------
//
// A bench of its own beside the main testbench, run by the sign-off
// command's bench, coverage and mutant checks as an extra bench. It resets
// the block, starts a pass through CTRL, sends the case's two sample periods
// over and over with the first pair of each flagged, and holds our byte
// stream and the feed-forward taps to the reference model's files. The
// case's first equalizer pivot is one whose rho depends on the carry of bit
// 10 of the pivot's error_high (tests/survivors/make_pivot_case.py).
//
// +test=capture_gap leaves rx_smp_valid low for one cycle before the last
// pair of every period, so that a cycle without a pair falls just before the
// capture's last pair (the 1,024th from the first flagged pair it takes). The
// capture takes the next 1,024 valid pairs whatever gaps lie between them
// (Link Trainer Specification, section 2.3), so the pass must reach the same
// taps and stream.

`timescale 1ns/1ps

module pivot_case_tb;

  localparam int    TAPS          = 48;
  localparam int    PAIRS         = 512;
  localparam int    STREAM_BYTES  = 99;
  localparam int    PASS_TIMEOUT  = 40000;
  localparam int    TAP_SETTLE    = 20;
  localparam int    REG_TIMEOUT   = 200;
  localparam int    RETRIES       = 20;
  localparam string CASE          = "tests/survivors/cases/pivot_carry/";
  localparam logic [11:0] CTRL    = 12'h100;
  localparam logic [11:0] STATUS  = 12'h101;
  localparam int    S_DONE        = 1;
  localparam int    S_FAIL        = 2;

  real core_period;
  real reg_period = 20.0;

  logic         clk_core      = 1'b0;
  logic         clk_reg       = 1'b0;
  logic         rst_core_n    = 1'b1;
  logic         rst_reg_n     = 1'b1;
  logic         rst_trn_n     = 1'b1;
  logic         pwr_iso_en    = 1'b0;
  logic         pwr_done;
  logic [23:0]  rx_smp_data   = '0;
  logic         rx_smp_valid  = 1'b0;
  logic         rx_smp_first  = 1'b0;
  logic [7:0]   rx_byte_data  = '0;
  logic         rx_byte_valid = 1'b0;
  logic [767:0] ff_tap;
  logic [1:0]   tx_pilot_data;
  logic         tx_pilot_valid;
  logic [7:0]   tx_byte_data;
  logic         tx_byte_valid;
  logic [767:0] fb_tap;
  logic         reg_req       = 1'b0;
  logic         reg_we        = 1'b0;
  logic [11:0]  reg_addr      = '0;
  logic [31:0]  reg_wdata     = '0;
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

  link_trainer dut (.*);

  logic [23:0] samples    [2 * PAIRS];
  logic [15:0] ff_taps    [TAPS];
  logic [7:0]  stream     [STREAM_BYTES];

  string  test_name;
  int     errors     = 0;
  longint core_cycle = 0;
  bit     sending    = 1'b0;
  int     bytes_seen = 0;
  longint last_byte  = -1;

  task automatic fail(input string what);
    errors++;
    $display("BENCH FAIL: %s (test %s, %0.3f ns, core cycle %0d)", what, test_name, $realtime, core_cycle);
    $error("%s", what);
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 6.45;
    if (!$value$plusargs("test=%s", test_name)) test_name = "pivot_case";
    $readmemh({CASE, "samples.hex"}, samples);
    $readmemh({CASE, "ff_taps.hex"}, ff_taps);
    $readmemh({CASE, "stream.hex"}, stream);
    if ($isunknown(samples[2 * PAIRS - 1]) || $isunknown(ff_taps[TAPS - 1]) ||
        $isunknown(stream[STREAM_BYTES - 1]))
      fail("the case files cannot be read");
  end

  initial forever #(core_period / 2) clk_core = ~clk_core;
  initial begin
    #(reg_period / 4);
    forever #(reg_period / 2) clk_reg = ~clk_reg;
  end

  always @(posedge clk_core) core_cycle++;

  // samples: the two periods over and over, the first pair of each flagged
  initial begin : sample_source
    int position;
    bit second;
    bit gap;
    position = 0;
    second = 1'b0;
    gap = 1'b0;
    wait (sending);
    forever begin
      @(posedge clk_core);
      #(core_period * 0.3);
      if (gap) begin
        rx_smp_valid = 1'b0;
        rx_smp_first = 1'b0;
        gap = 1'b0;
      end else begin
        rx_smp_valid = 1'b1;
        rx_smp_first = (position == 0);
        rx_smp_data = samples[(second ? PAIRS : 0) + position];
        position++;
        gap = (position == PAIRS - 1) && (test_name == "capture_gap");
        if (position == PAIRS) begin
          position = 0;
          second = !second;
        end
      end
    end
  end

  // our stream, byte by byte against the model
  always @(posedge clk_core) begin
    #(core_period * 0.3);
    if (tx_byte_valid === 1'b1) begin
      if (bytes_seen >= STREAM_BYTES) fail("more than 99 stream bytes");
      else if (tx_byte_data !== stream[bytes_seen])
        fail($sformatf("stream byte %0d is %h, the model's is %h", bytes_seen, tx_byte_data,
                       stream[bytes_seen]));
      bytes_seen++;
      last_byte = core_cycle;
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit err);
    int waited;
    @(posedge clk_reg);
    #2.0;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    forever begin
      @(posedge clk_reg);
      #2.0;
      if (reg_ack === 1'b1) break;
      if (++waited > REG_TIMEOUT) begin
        fail($sformatf("register access to %03h hung", address));
        break;
      end
    end
    rdata = reg_rdata;
    err = reg_err;
    reg_req = 1'b0;
  endtask

  task automatic reg_retry(input bit write, input logic [11:0] address, input logic [31:0] data,
                           output logic [31:0] rdata);
    bit err;
    for (int attempt = 0; attempt < RETRIES; attempt++) begin
      reg_access(write, address, data, rdata, err);
      if (!err) return;
      repeat (2) @(posedge clk_reg);
    end
    fail($sformatf("access to %03h still ends with reg_err", address));
  endtask

  initial begin : main
    logic [31:0] status;
    longint start;
    #0.5;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_trn_n = 1'b0;
    repeat (12) @(posedge clk_core);
    repeat (6) @(posedge clk_reg);
    #1.0;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_trn_n = 1'b1;
    repeat (20) @(posedge clk_core);

    reg_retry(1'b1, CTRL, 32'h1, status);
    start = core_cycle;
    while (tx_pilot_valid !== 1'b1) begin
      @(posedge clk_core);
      if (core_cycle - start > 400) begin
        fail("no pilot after the start command");
        break;
      end
    end
    sending = 1'b1;

    while (bytes_seen < STREAM_BYTES && core_cycle - start < PASS_TIMEOUT) @(posedge clk_core);
    if (bytes_seen < STREAM_BYTES) fail($sformatf("%0d of 99 stream bytes by the timeout", bytes_seen));
    repeat (TAP_SETTLE) @(posedge clk_core);
    #(core_period * 0.3);
    for (int t = 0; t < TAPS; t++)
      if (ff_tap[16 * t +: 16] !== ff_taps[t])
        fail($sformatf("ff tap %0d is %h, the model's is %h", t, ff_tap[16 * t +: 16], ff_taps[t]));
    reg_retry(1'b0, STATUS, '0, status);
    if (status[S_DONE] !== 1'b1 || status[S_FAIL] !== 1'b0)
      fail($sformatf("STATUS reads %h after the pass, done without fail expected", status));
    $display("%s: %0d stream bytes, last in core cycle %0d, pass from cycle %0d", test_name, bytes_seen,
             last_byte, start);
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

  initial begin : watchdog
    #(1.0e6);
    fail("watchdog");
    $finish;
  end

endmodule
