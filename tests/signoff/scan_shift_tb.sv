// ---------------------------------------------------------------------------
// scan_shift_tb.sv : shift patterns through every scan chain
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS        = 16;
  localparam int  ONES          = 24;
  localparam int  ZEROS         = 24;
  localparam int  ALTERNATING   = 48;
  localparam int  PATTERN       = ONES + ZEROS + ALTERNATING;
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
  // Chain lengths
  // ===========================================================================

  int          lengths [CHAINS];
  logic [31:0] length_words [CHAINS];
  int          longest;
  string       length_file;

  initial begin
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $error("no +lengths= file given");
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) length_words[k] = 'x;
    $readmemh(length_file, length_words);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(length_words[k]) || length_words[k] == 0) begin
        $error("chain %0d has no length in %s", k, length_file);
        $finish;
      end
      lengths[k] = int'(length_words[k]);
      if (lengths[k] > longest) longest = lengths[k];
    end
  end

  // ===========================================================================
  // Pattern
  // ===========================================================================

  function automatic logic pattern_bit(int index);
    if (index < 0 || index >= PATTERN) return 1'b0;
    if (index < ONES) return 1'b1;
    if (index < ONES + ZEROS) return 1'b0;
    return index[0];
  endfunction

  // ===========================================================================
  // Shift
  // ===========================================================================

  int errors = 0;
  int checked [CHAINS];

  // scan_in changes at the falling edge, scan_out is read just before the
  // rising edge, so edge i has shifted bit i into the first flop.
  initial begin
    #1;
    for (int k = 0; k < CHAINS; k++) checked[k] = 0;
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern_bit(cycle);
      #(SHIFT_PERIOD / 2 - 1.0);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= lengths[k] && cycle < lengths[k] + PATTERN) begin
          if (scan_out[k] !== pattern_bit(cycle - lengths[k])) begin
            errors++;
            if (errors <= 20)
              $display("chain %0d: bit %0d of the pattern reads %b, %b expected", k, cycle - lengths[k],
                       scan_out[k], pattern_bit(cycle - lengths[k]));
          end
          checked[k]++;
        end
      end
      #1.0;
      clk_core = 1'b1;
      clk_reg  = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk_core = 1'b0;
      clk_reg  = 1'b0;
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (checked[k] != PATTERN) begin
        errors++;
        $display("chain %0d: %0d bits checked, %0d expected", k, checked[k], PATTERN);
      end
      $display("chain %0d: %0d flops, %0d pattern bits compared", k, lengths[k], checked[k]);
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $error("SCAN SHIFT FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
