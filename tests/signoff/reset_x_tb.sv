// ---------------------------------------------------------------------------
// reset_x_tb.sv : control outputs known after reset from unknown state
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD       = 6.45;
  localparam real REG_PERIOD        = 20.0;
  localparam real DRIVE_DELAY       = 2.0;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  REG_RESET_CYCLES  = 4;
  localparam int  WATCH_CYCLES      = 400;
  localparam int  REG_TIMEOUT       = 200;
  localparam int  MESSAGES          = 20;

  // ===========================================================================
  // Design with every input defined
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

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(REG_PERIOD / 2) clk_reg = !clk_reg;

  // ===========================================================================
  // Watch
  // ===========================================================================

  int errors = 0;
  bit watch  = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGES) $display("FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void check_controls(string clock);
    if ($isunknown({reg_ack, reg_err}))
      fail($sformatf("at %s: reg_ack %b, reg_err %b", clock, reg_ack, reg_err));
    if ($isunknown(pwr_done))
      fail($sformatf("at %s: pwr_done %b", clock, pwr_done));
    if ($isunknown({tx_pilot_valid, tx_byte_valid}))
      fail($sformatf("at %s: tx_pilot_valid %b, tx_byte_valid %b", clock, tx_pilot_valid, tx_byte_valid));
    if ($isunknown(scan_out))
      fail($sformatf("at %s: scan_out %b", clock, scan_out));
  endfunction

  always @(negedge clk_core) if (watch) check_controls("clk_core");
  always @(negedge clk_reg) if (watch) check_controls("clk_reg");

  // ===========================================================================
  // Register access
  // ===========================================================================

  task automatic reg_read(input logic [11:0] address);
    int waited;
    @(posedge clk_reg);
    #(DRIVE_DELAY);
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = address;
    waited = 0;
    do begin
      @(posedge clk_reg);
      #(DRIVE_DELAY);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b1) fail($sformatf("read of %03h not answered", address));
    @(posedge clk_reg);
    #(DRIVE_DELAY);
    reg_req = 1'b0;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // The resets fall before the first clock edge, so that their assertion is
  // an event, and each is held for exactly its minimum length.
  initial begin
    #1.0;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    rst_trn_n  = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #(DRIVE_DELAY);
        rst_core_n = 1'b1;
        rst_trn_n  = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        #(DRIVE_DELAY);
        rst_reg_n = 1'b1;
      end
    join
    watch = 1'b1;

    repeat (WATCH_CYCLES / 2) @(posedge clk_core);
    reg_read(12'h000);
    reg_read(12'h101);
    repeat (WATCH_CYCLES / 2) @(posedge clk_core);

    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $error("RESET X FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
