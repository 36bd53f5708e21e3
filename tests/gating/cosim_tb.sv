// ---------------------------------------------------------------------------
// cosim_tb.sv : gated always-on units against release 2.0.1's
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module cosim_tb;

  longint cycles;
  longint mismatches;
  int     seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1000000;
    end
    void'($urandom(seed));
    mismatches = 0;
  end

  // =========================================================================
  // Clocks
  // =========================================================================

  // The register clock drifts against the core clock so that every
  // alignment of the two is met.
  logic    clk_core = 1'b0;
  logic    clk_reg  = 1'b0;
  realtime reg_half;

  initial begin
    reg_half = 9.9ns + 0.001ns * $urandom_range(0, 200);
    forever #2.9ns clk_core = ~clk_core;
  end

  initial begin
    #1ns;
    #(0.01ns * $urandom_range(0, 2000));
    forever #(reg_half) clk_reg = ~clk_reg;
  end

  // =========================================================================
  // Stimulus
  // =========================================================================

  // Writes come in bursts and the write-enable and resets drop now and then,
  // at any point of the cycle, so that every ordering of the two is met.
  logic        rst_n        = 1'b0;
  logic        write_enable = 1'b0;
  logic        ff_we        = 1'b0;
  logic [5:0]  ff_index     = '0;
  logic [15:0] ff_data      = '0;
  logic        fb_we        = 1'b0;
  logic [5:0]  fb_index     = '0;
  logic [15:0] fb_data      = '0;

  logic        rst_reg_n      = 1'b0;
  logic        test_mode      = 1'b0;
  logic        reg_req        = 1'b0;
  logic        reg_we         = 1'b0;
  logic [11:0] reg_addr       = '0;
  logic [31:0] reg_wdata      = '0;
  logic        core_reset_n   = 1'b0;
  logic        isolation      = 1'b0;
  logic        switched_ready = 1'b0;
  logic [6:0]  status_in      = '0;
  logic [3:0]  rx_rate        = '0;
  logic [3:0]  tx_rate        = '0;
  logic [3:0]  ff_shift       = '0;
  logic        bridge_ack     = 1'b0;
  logic [31:0] bridge_rdata   = '0;

  function automatic logic chance(int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  always @(posedge clk_core) begin
    #0.4ns;
    write_enable <= chance(2) ? ~write_enable : (chance(20) ? 1'b1 : write_enable);
    ff_we        <= chance(10) ? ~ff_we : ff_we;
    fb_we        <= chance(10) ? ~fb_we : fb_we;
    ff_index     <= chance(80) ? 6'(ff_index + 1) : 6'($urandom);
    fb_index     <= chance(80) ? 6'(fb_index + 1) : 6'($urandom);
    ff_data      <= 16'($urandom);
    fb_data      <= 16'($urandom);

    isolation      <= chance(3) ? ~isolation : isolation;
    switched_ready <= chance(3) ? ~switched_ready : (chance(10) ? 1'b1 : switched_ready);
    status_in      <= chance(5) ? 7'($urandom) : status_in;
    rx_rate        <= chance(2) ? 4'($urandom) : rx_rate;
    tx_rate        <= chance(2) ? 4'($urandom) : tx_rate;
    ff_shift       <= chance(2) ? 4'($urandom) : ff_shift;
    bridge_ack     <= chance(30);
    bridge_rdata   <= $urandom;
  end

  always @(posedge clk_reg) begin
    #1.3ns;
    reg_req   <= chance(30) ? ~reg_req : reg_req;
    reg_we    <= chance(50);
    reg_addr  <= {chance(10) ? 4'($urandom) : (chance(60) ? 4'h1 : 4'h0), 8'($urandom_range(0, 3))};
    reg_wdata <= $urandom;
    test_mode <= chance(1) ? ~test_mode : (chance(30) ? 1'b0 : test_mode);
  end

  // Resets at any time in the cycle, held for a few cycles
  initial begin
    #37ns;
    rst_n        = 1'b1;
    core_reset_n = 1'b1;
    rst_reg_n    = 1'b1;
    forever begin
      #(1ns * $urandom_range(50, 20000) + 1ps * $urandom_range(0, 999));
      case ($urandom_range(0, 2))
        0: rst_n = 1'b0;
        1: core_reset_n = 1'b0;
        default: rst_reg_n = 1'b0;
      endcase
      #(1ns * $urandom_range(1, 80) + 1ps * $urandom_range(0, 999));
      rst_n        = 1'b1;
      core_reset_n = 1'b1;
      rst_reg_n    = 1'b1;
    end
  end

  // =========================================================================
  // Units
  // =========================================================================

  logic [767:0] ff_tap_release, ff_tap_gated;
  logic [767:0] fb_tap_release, fb_tap_gated;

  tap_store_release u_tap_release (
    .clk(clk_core), .rst_n(rst_n), .write_enable(write_enable),
    .ff_we(ff_we), .ff_index(ff_index), .ff_data(ff_data), .ff_tap(ff_tap_release),
    .fb_we(fb_we), .fb_index(fb_index), .fb_data(fb_data), .fb_tap(fb_tap_release));

  tap_store u_tap_gated (
    .clk(clk_core), .rst_n(rst_n), .scan_en(1'b0), .write_enable(write_enable),
    .ff_we(ff_we), .ff_index(ff_index), .ff_data(ff_data), .ff_tap(ff_tap_gated),
    .fb_we(fb_we), .fb_index(fb_index), .fb_data(fb_data), .fb_tap(fb_tap_gated));

  logic [111:0] port_release, port_gated;

  register_port_release u_port_release (
    .clk_reg(clk_reg), .rst_reg_n(rst_reg_n), .test_mode(test_mode),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(port_release[0]), .reg_err(port_release[1]), .reg_rdata(port_release[33:2]),
    .clk_core(clk_core), .core_reset_n(core_reset_n), .isolation(isolation),
    .switched_ready(switched_ready), .pwr_done(status_in[0]), .ff_valid(status_in[1]),
    .fb_valid(status_in[2]), .stream_sent(status_in[3]), .rx_rate(rx_rate), .tx_rate(tx_rate),
    .ff_shift(ff_shift), .bridge_req(port_release[34]), .bridge_we(port_release[35]),
    .bridge_addr(port_release[43:36]), .bridge_wdata(port_release[75:44]),
    .bridge_ack(bridge_ack), .bridge_rdata(bridge_rdata));

  register_port u_port_gated (
    .clk_reg(clk_reg), .rst_reg_n(rst_reg_n), .test_mode(test_mode), .scan_en(1'b0),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(port_gated[0]), .reg_err(port_gated[1]), .reg_rdata(port_gated[33:2]),
    .clk_core(clk_core), .core_reset_n(core_reset_n), .isolation(isolation),
    .switched_ready(switched_ready), .pwr_done(status_in[0]), .ff_valid(status_in[1]),
    .fb_valid(status_in[2]), .stream_sent(status_in[3]), .rx_rate(rx_rate), .tx_rate(tx_rate),
    .ff_shift(ff_shift), .bridge_req(port_gated[34]), .bridge_we(port_gated[35]),
    .bridge_addr(port_gated[43:36]), .bridge_wdata(port_gated[75:44]),
    .bridge_ack(bridge_ack), .bridge_rdata(bridge_rdata));

  assign port_release[111:76] = '0;
  assign port_gated[111:76]   = '0;

  // =========================================================================
  // Checks
  // =========================================================================

  // Both units are compared after every edge of either clock and just
  // before the next core edge.
  longint core_edges = 0;
  longint tap_writes = 0;
  longint port_loads = 0;
  longint answers    = 0;
  longint requests   = 0;
  longint errors     = 0;
  longint copies     = 0;

  task automatic compare(string where);
    if (ff_tap_release !== ff_tap_gated || fb_tap_release !== fb_tap_gated) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("MISMATCH tap store %s at %0t", where, $time);
      end
    end
    if (port_release !== port_gated) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("MISMATCH register port %s at %0t: %h against %h", where, $time, port_release, port_gated);
      end
    end
  endtask

  always @(posedge clk_core) begin
    #0.2ns compare("after a core edge");
    #2.6ns compare("in the core cycle");
  end

  always @(posedge clk_reg) begin
    #0.2ns compare("after a register edge");
  end

  always @(posedge clk_core) begin
    core_edges++;
    tap_writes += write_enable & (u_tap_release.ff_we_q | u_tap_release.fb_we_q);
    answers    += port_release[0];
    errors     += port_release[1];
    requests   += port_release[34];
    copies     += u_port_release.status_toggle_q != u_port_release.status_ack_seen;
    if (core_edges == cycles) begin
      $display("cosim seed %0d: %0d core cycles, %0d tap write cycles, %0d answers (%0d errors), %0d trainer requests, %0d status wait cycles, %0d mismatches",
               seed, core_edges, tap_writes, answers, errors, requests, copies, mismatches);
      if (mismatches == 0 && tap_writes > cycles / 100 && requests > cycles / 1000 && answers > errors) begin
        $display("COSIM PASS");
      end else begin
        $display("COSIM FAIL");
      end
      $finish;
    end
  end

endmodule
