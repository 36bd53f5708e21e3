// ---------------------------------------------------------------------------
// isolation_tb.sv : netlist through power-down, restore, retrain and BIST
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module isolation_tb;

  localparam int  TAPS          = 48;
  localparam int  PAIRS         = 1024;
  localparam int  STREAM_BYTES  = 99;
  localparam int  EXPECTED      = 11;
  localparam real CORE_PERIOD   = 6.45;
  localparam real REG_PERIOD    = 20.0;
  localparam real DRIVE_DELAY   = 2.0;
  localparam int  REG_TIMEOUT   = 400;
  localparam int  PASS_TIMEOUT  = 60000;
  localparam int  BIST_TIMEOUT  = 40000;
  localparam int  OFF_CYCLES    = 400;
  localparam int  MESSAGES      = 20;

  // register map
  localparam logic [11:0] AON_ID      = 12'h000;
  localparam logic [11:0] AON_STATUS  = 12'h001;
  localparam logic [11:0] CTRL        = 12'h100;
  localparam logic [11:0] STATUS      = 12'h101;
  localparam logic [11:0] BIST_RESULT = 12'h106;
  localparam logic [11:0] SCRATCH     = 12'h107;
  localparam logic [31:0] ID_VALUE    = 32'h4C54_0001;

  // words of expected.hex
  localparam int EXP_RX_RATE  = 3;
  localparam int EXP_FAIL     = 4;
  localparam int EXP_TX_RATE  = 8;
  localparam int EXP_FF_SHIFT = 10;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic         clk_core      = 1'b0;
  logic         clk_reg       = 1'b0;
  logic         rst_core_n    = 1'b1;
  logic         rst_reg_n     = 1'b1;
  logic         rst_trn_n     = 1'b1;
  logic [23:0]  rx_smp_data   = '0;
  logic         rx_smp_valid  = 1'b0;
  logic         rx_smp_first  = 1'b0;
  logic [7:0]   rx_byte_data  = '0;
  logic         rx_byte_valid = 1'b0;
  logic         reg_req       = 1'b0;
  logic         reg_we        = 1'b0;
  logic [11:0]  reg_addr      = '0;
  logic [31:0]  reg_wdata     = '0;
  logic         pwr_iso_en    = 1'b0;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [15:0]  scan_in       = '0;
  wire  [767:0] ff_tap;
  wire  [767:0] fb_tap;
  wire  [1:0]   tx_pilot_data;
  wire          tx_pilot_valid;
  wire  [7:0]   tx_byte_data;
  wire          tx_byte_valid;
  wire          reg_ack;
  wire          reg_err;
  wire  [31:0]  reg_rdata;
  wire          pwr_done;
  wire  [15:0]  scan_out;

  link_trainer dut (.*);

  `include "switched_outputs.svh"
  `include "always_on_registers.svh"

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(REG_PERIOD / 2) clk_reg = !clk_reg;

  // ===========================================================================
  // Reports
  // ===========================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGES) $display("FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // ===========================================================================
  // Case
  // ===========================================================================

  string       case_folder;
  logic [23:0] samples        [PAIRS];
  logic [15:0] ff_taps        [TAPS];
  logic [15:0] partner_taps   [TAPS];
  logic [7:0]  partner_stream [STREAM_BYTES];
  logic [7:0]  our_stream     [STREAM_BYTES];
  logic [31:0] expected       [EXPECTED];

  task automatic load_case();
    if (!$value$plusargs("case=%s", case_folder)) begin
      $error("no +case= folder given");
      $finish;
    end
    for (int i = 0; i < PAIRS; i++) samples[i] = 'x;
    for (int i = 0; i < TAPS; i++) ff_taps[i] = 'x;
    for (int i = 0; i < TAPS; i++) partner_taps[i] = 'x;
    for (int i = 0; i < STREAM_BYTES; i++) partner_stream[i] = 'x;
    for (int i = 0; i < STREAM_BYTES; i++) our_stream[i] = 'x;
    for (int i = 0; i < EXPECTED; i++) expected[i] = 'x;
    $readmemh({case_folder, "/samples.hex"}, samples);
    $readmemh({case_folder, "/ff_taps.hex"}, ff_taps);
    $readmemh({case_folder, "/partner_taps.hex"}, partner_taps);
    $readmemh({case_folder, "/partner_stream.hex"}, partner_stream);
    $readmemh({case_folder, "/stream.hex"}, our_stream);
    $readmemh({case_folder, "/expected.hex"}, expected);
    if ($isunknown(samples[PAIRS-1]) || $isunknown(ff_taps[TAPS-1]) || $isunknown(partner_taps[TAPS-1]) ||
        $isunknown(partner_stream[STREAM_BYTES-1]) || $isunknown(our_stream[STREAM_BYTES-1]) ||
        $isunknown(expected[EXPECTED-1])) begin
      $error("case %s is incomplete", case_folder);
      $finish;
    end
    if (expected[EXP_FAIL] != 0) begin
      $error("case %s fails its pass, a completing case is needed", case_folder);
      $finish;
    end
  endtask

  // ===========================================================================
  // Sample and partner sources
  // ===========================================================================

  // The pilot capture starts at the first flagged pair after a start, so
  // pair 0 of the case is flagged in every lap.
  bit samples_on  = 1'b0;
  int sample_line = 0;

  always @(posedge clk_core) begin
    #(DRIVE_DELAY);
    if (samples_on) begin
      rx_smp_valid = 1'b1;
      rx_smp_first = (sample_line == 0);
      rx_smp_data  = samples[sample_line];
      sample_line  = (sample_line + 1) % PAIRS;
    end else begin
      rx_smp_valid = 1'b0;
      rx_smp_first = 1'b0;
      rx_smp_data  = '0;
    end
  end

  task automatic send_partner(input logic [7:0] bytes [STREAM_BYTES]);
    for (int b = 0; b < STREAM_BYTES; b++) begin
      @(posedge clk_core);
      #(DRIVE_DELAY);
      rx_byte_valid = 1'b1;
      rx_byte_data  = bytes[b];
    end
    @(posedge clk_core);
    #(DRIVE_DELAY);
    rx_byte_valid = 1'b0;
    rx_byte_data  = '0;
  endtask

  // ===========================================================================
  // Our stream
  // ===========================================================================

  logic [7:0] sent_bytes [$];

  always @(negedge clk_core) begin
    if (tx_byte_valid === 1'b1) sent_bytes.push_back(tx_byte_data);
  end

  // ===========================================================================
  // Register port
  // ===========================================================================

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waited;
    @(posedge clk_reg);
    #(DRIVE_DELAY);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    waited = 0;
    forever begin
      @(posedge clk_reg);
      #(DRIVE_DELAY);
      if (reg_ack === 1'b1) break;
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("access to %03h not answered in %0d clk_reg cycles", address, REG_TIMEOUT));
        reg_req = 1'b0;
        read_data = 'x;
        error = 1'b1;
        return;
      end
    end
    read_data = reg_rdata;
    error = reg_err;
    if ($isunknown({reg_err, reg_rdata})) fail($sformatf("unknown answer from %03h", address));
    @(posedge clk_reg);
    #(DRIVE_DELAY);
    reg_req = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    reg_access(1'b0, address, '0, data, error);
    if (error) fail($sformatf("read of %03h ended with reg_err", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          error;
    reg_access(1'b1, address, data, ignored, error);
    if (error) fail($sformatf("write of %03h ended with reg_err", address));
  endtask

  // ===========================================================================
  // Unknowns at the outputs and in the always-on registers
  // ===========================================================================

  bit watch = 1'b0;

  always @(negedge clk_core) begin
    if (watch) begin
      if ($isunknown({ff_tap, fb_tap, tx_pilot_data, tx_pilot_valid, tx_byte_data, tx_byte_valid}))
        fail("a core-side output is unknown");
      if ($isunknown({reg_ack, reg_err, reg_rdata, pwr_done, scan_out}))
        fail("a register, power or scan output is unknown");
      if ($isunknown(always_on_state)) begin
        for (int i = 0; i < ALWAYS_ON_REGISTERS; i++)
          if ($isunknown(always_on_state[i])) begin
            fail($sformatf("always-on register %s is unknown", always_on_name(i)));
            break;
          end
      end
    end
  end

  // progress
  longint core_cycles = 0;

  always @(posedge clk_core) begin
    core_cycles++;
    if (core_cycles % 5000 == 0) note($sformatf("core cycle %0d", core_cycles));
  end

  // ===========================================================================
  // Steps
  // ===========================================================================

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #(DRIVE_DELAY);
  endtask

  task automatic check_taps(input string when);
    for (int t = 0; t < TAPS; t++) begin
      if (ff_tap[16*t +: 16] !== ff_taps[t])
        fail($sformatf("%s: ff_tap %0d is %h, %h expected", when, t, ff_tap[16*t +: 16], ff_taps[t]));
      if (fb_tap[16*t +: 16] !== partner_taps[t])
        fail($sformatf("%s: fb_tap %0d is %h, %h expected", when, t, fb_tap[16*t +: 16], partner_taps[t]));
    end
  endtask

  task automatic check_always_on_status(input string when);
    logic [31:0] status;
    reg_read(AON_STATUS, status);
    if (status[5:3] !== 3'b111 || status[11:8] !== expected[EXP_RX_RATE][3:0] ||
        status[15:12] !== expected[EXP_TX_RATE][3:0] || status[19:16] !== expected[EXP_FF_SHIFT][3:0])
      fail($sformatf("%s: AON_STATUS reads %h", when, status));
  endtask

  task automatic run_pass(input int number);
    logic [31:0] status;
    int          waited;
    realtime     started;
    string       when;
    when = $sformatf("pass %0d", number);
    started = $realtime;
    sent_bytes.delete();
    reg_write(CTRL, 32'h1);
    wait_core(200);
    if (pwr_done !== 1'b0) fail($sformatf("%s: pwr_done did not fall on the start", when));
    send_partner(partner_stream);

    status = '0;
    waited = 0;
    while (status[1] !== 1'b1) begin
      wait_core(1000);
      waited += 1000;
      reg_read(STATUS, status);
      if (waited > PASS_TIMEOUT) begin
        fail($sformatf("%s: STATUS.done not set after %0d cycles", when, PASS_TIMEOUT));
        return;
      end
    end
    if (status[2] !== 1'b0 || status[6] !== 1'b0 || status[0] !== 1'b0)
      fail($sformatf("%s: STATUS reads %h at the end", when, status));

    waited = 0;
    while (pwr_done !== 1'b1) begin
      wait_core(1);
      if (++waited > 2000) begin
        fail($sformatf("%s: pwr_done did not rise", when));
        break;
      end
    end

    check_taps(when);
    check_always_on_status(when);
    if (sent_bytes.size() != STREAM_BYTES) begin
      fail($sformatf("%s: %0d bytes sent, %0d expected", when, sent_bytes.size(), STREAM_BYTES));
    end else begin
      for (int b = 0; b < STREAM_BYTES; b++)
        if (sent_bytes[b] !== our_stream[b])
          fail($sformatf("%s: byte %0d sent as %h, %h expected", when, b, sent_bytes[b], our_stream[b]));
    end
    note($sformatf("%s done in %0d core cycles, taps and stream checked", when,
                   int'(($realtime - started) / CORE_PERIOD)));
  endtask

  task automatic power_down(input bit taps_loaded);
    logic [31:0] data;
    logic [7:0]  spoiled [STREAM_BYTES];
    bit          error;
    logic [7:0]  check;

    pwr_iso_en = 1'b1;
    watch = 1'b1;
    wait_core(4);
    rst_trn_n = 1'b0;
    force_switched_outputs();
    lose_switched_state();
    note($sformatf("isolated, %0d switched outputs forced unknown, %0d always-on registers watched",
                   SWITCHED_OUTPUTS, ALWAYS_ON_REGISTERS));

    // A partner stream with other taps must be lost while isolated.
    check = '0;
    for (int b = 0; b < STREAM_BYTES - 1; b++) begin
      spoiled[b] = (b >= 1 && b <= 96) ? ~partner_stream[b] : partner_stream[b];
      check ^= spoiled[b];
    end
    spoiled[STREAM_BYTES - 1] = check;
    send_partner(spoiled);

    reg_read(AON_ID, data);
    if (data !== ID_VALUE) fail($sformatf("AON_ID reads %h while isolated", data));
    reg_access(1'b0, STATUS, '0, data, error);
    if (error !== 1'b1) fail("a trainer read while isolated ended without reg_err");
    reg_access(1'b1, CTRL, 32'h1, data, error);
    if (error !== 1'b1) fail("a trainer write while isolated ended without reg_err");
    reg_read(AON_STATUS, data);
    if (data[2:1] !== 2'b11 || (taps_loaded && data[5:3] !== 3'b111))
      fail($sformatf("AON_STATUS reads %h while isolated", data));
    wait_core(OFF_CYCLES);
    if (taps_loaded) check_taps("isolated");
  endtask

  // Power-up order: rail back with the trainer reset and isolation held,
  // then the reset released, then the isolation.
  task automatic power_up();
    release_switched_outputs();
    wait_core(16);
    rst_trn_n = 1'b1;
    wait_core(16);
    pwr_iso_en = 1'b0;
    wait_core(16);
    check_taps("restored");
    note("restored");
  endtask

  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] result;
    int          waited;
    bit          seen_busy;
    reg_write(CTRL, 32'h2);
    status = '0;
    waited = 0;
    seen_busy = 1'b0;
    while (status[4] !== 1'b1) begin
      reg_read(STATUS, status);
      if (status[3] === 1'b1) seen_busy = 1'b1;
      wait_core(500);
      waited += 500;
      if (waited > BIST_TIMEOUT) begin
        fail("STATUS.bist_done not set");
        return;
      end
    end
    reg_read(BIST_RESULT, result);
    if (status[5] !== 1'b0 || result !== '0)
      fail($sformatf("memory test: STATUS %h, BIST_RESULT %h", status, result));
    else
      note($sformatf("memory test passed on all 21 SRAMs (%0d cycles polled, busy seen %0d)", waited, seen_busy));
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    logic [31:0] data;
    load_case();
    note($sformatf("case %s", case_folder));

    // Every reset falls before the first clock edge and is held well past
    // its minimum length.
    #1.0;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    rst_trn_n  = 1'b0;
    repeat (16) @(posedge clk_reg);
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    rst_trn_n  = 1'b1;
    samples_on = 1'b1;
    wait_core(32);
    reg_read(AON_ID, data);
    if (data !== ID_VALUE) fail($sformatf("AON_ID reads %h", data));

    // The bridge's holding registers have no reset and load on a write.
    reg_write(SCRATCH, 32'h5A5A_0001);
    reg_read(SCRATCH, data);
    if (data !== 32'h5A5A_0001) fail($sformatf("SCRATCH reads %h", data));

    // The self-test stops after the isolated phase.
    if ($test$plusargs("isolation_only")) begin
      power_down(1'b0);
    end else begin
      run_pass(1);
      power_down(1'b1);
      power_up();
      run_pass(2);
      run_bist();
      check_taps("end");
    end

    if (errors == 0) begin
      $display("ISOLATION PASS");
    end else begin
      $error("ISOLATION FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
