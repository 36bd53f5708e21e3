// ---------------------------------------------------------------------------
// scan_power_tb.sv : dump of random scan shift for grid current
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_power_tb;

  localparam int  CHAINS        = 16;
  localparam real SHIFT_PERIOD  = 40.0;

  // ===========================================================================
  // Design in scan shift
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
  logic         scan_en       = 1'b1;
  logic         test_mode     = 1'b1;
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

  // ===========================================================================
  // Chain lengths and the stretch
  // ===========================================================================

  logic [31:0] length_words [CHAINS];
  int          longest;
  int          stretch_cycles;
  string       length_file;
  string       dump_file;

  // Pseudo-random shift data, one 16-bit step of a 32-bit LFSR a cycle,
  // so that each flop toggles in about half the cycles as in ATPG shift.
  logic [31:0] lfsr = 32'hace1_2468;
  bit          marker = 1'b0;
  real         start_ns;

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    for (int k = 0; k < 16; k++) state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    return state;
  endfunction

  initial begin
    if (!$value$plusargs("lengths=%s", length_file) || !$value$plusargs("scan_dump=%s", dump_file)) begin
      $error("SCAN POWER FAIL: no +lengths= or +scan_dump= given");
      $finish;
    end
    if (!$value$plusargs("scan_cycles=%d", stretch_cycles)) stretch_cycles = 256;
    for (int k = 0; k < CHAINS; k++) length_words[k] = 'x;
    $readmemh(length_file, length_words);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(length_words[k]) || length_words[k] == 0) begin
        $error("SCAN POWER FAIL: chain %0d has no length in %s", k, length_file);
        $finish;
      end
      if (int'(length_words[k]) > longest) longest = int'(length_words[k]);
    end

    // Fill every chain, then dump a stretch of full chains
    #1;
    for (int cycle = 0; cycle < longest + stretch_cycles; cycle++) begin
      lfsr    = lfsr_step(lfsr);
      scan_in = lfsr[15:0];
      if (cycle == longest) begin
        if ($isunknown(scan_out)) begin
          $error("SCAN POWER FAIL: scan_out is %b after %0d cycles", scan_out, longest);
          $finish;
        end
        start_ns = $realtime;
        $dumpfile(dump_file);
        $dumpvars(0, dut);
        $dumpvars(0, marker);
        marker = 1'b1;
      end
      #(SHIFT_PERIOD / 2);
      clk_core = 1'b1;
      clk_reg  = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk_core = 1'b0;
      clk_reg  = 1'b0;
    end
    marker = 1'b0;
    #0.001;
    $dumpflush;
    $display("SCAN STRETCH %0.4f %0.4f %0d %0.4f", start_ns, $realtime - 0.001, stretch_cycles, SHIFT_PERIOD);
    $finish;
  end

endmodule
