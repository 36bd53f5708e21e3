// ---------------------------------------------------------------------------
// sequencer_tb.sv : outgoing stream offsets, tap rounding and check byte
// ---------------------------------------------------------------------------

module sequencer_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        go = 1'b0;
  logic [3:0]  rx_rate = '0;
  logic        vs_req;
  logic [7:0]  vs_addr;
  logic [23:0] vs_rdata = '0;
  logic [7:0]  tx_byte_data;
  logic        tx_byte_valid;
  logic        sent;

  sequencer dut (.*);

  always #5 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  task automatic next_cycle();
    @(negedge clk);
    cycle++;
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $error("cycle %0d: %s", cycle, message);
    end
  endtask

  // =========================================================================
  // Vector store
  // =========================================================================

  // Read data is driven only in c + 4, which is stricter than the wrapper's
  // hold, so that a late sample is seen.
  logic [23:0] store [256];
  logic [7:0]  read_addr [4];
  logic        read_valid [4];

  always @(posedge clk) begin
    read_valid[0] <= vs_req;
    read_addr[0]  <= vs_addr;
    for (int stage = 1; stage < 4; stage++) begin
      read_valid[stage] <= read_valid[stage - 1];
      read_addr[stage]  <= read_addr[stage - 1];
    end
  end

  always @(negedge clk) begin
    vs_rdata <= read_valid[3] ? store[read_addr[3]] : 24'($urandom());
  end

  // =========================================================================
  // Reference
  // =========================================================================

  function automatic logic [15:0] tap16(logic [23:0] value);
    longint rounded;
    rounded = (longint'($signed(value)) + 128) >>> 8;
    if (rounded > 32767) rounded = 32767;
    if (rounded < -32768) rounded = -32768;
    return 16'(rounded);
  endfunction

  // =========================================================================
  // One stream
  // =========================================================================

  task automatic run_stream(int abort_at, bit restarted);
    logic [7:0] expected [99];
    logic [7:0] check_byte;
    logic [15:0] tap;

    for (int t = 0; t < 48; t++) begin
      case (t)
        0: store[144 + t] = 24'h7F_FFFF;
        1: store[144 + t] = 24'h80_0000;
        2: store[144 + t] = 24'h7F_FF80;
        3: store[144 + t] = 24'h7F_FF7F;
        4: store[144 + t] = 24'hFF_FF80;
        5: store[144 + t] = 24'hFF_FF7F;
        6: store[144 + t] = 24'h00_0080;
        default: store[144 + t] = {{4{store[144 + t][19]}}, 20'($urandom())};
      endcase
    end
    rx_rate = 4'($urandom());
    expected[0] = 8'hA5;
    for (int t = 0; t < 48; t++) begin
      tap = tap16(store[144 + t]);
      expected[1 + 2 * t] = tap[7:0];
      expected[2 + 2 * t] = tap[15:8];
    end
    expected[97] = {4'h0, rx_rate};
    check_byte = '0;
    for (int b = 0; b < 98; b++) check_byte ^= expected[b];
    expected[98] = check_byte;

    go = 1'b1;
    for (int offset = 0; offset < 110; offset++) begin
      if (offset == abort_at) return;
      if (offset > 0) go = 1'b0;
      if (offset == 0 && restarted) begin
        next_cycle();
        continue;
      end
      if (offset >= 2 && offset <= 96 && offset % 2 == 0) begin
        check(vs_req, $sformatf("no read at offset %0d", offset));
        check(vs_addr == 8'(144 + (offset - 2) / 2), $sformatf("read address %0d at offset %0d", vs_addr, offset));
      end else begin
        check(!vs_req, $sformatf("read at offset %0d", offset));
      end
      if (offset >= 6 && offset <= 104) begin
        check(tx_byte_valid, $sformatf("byte %0d not valid", offset - 6));
        check(tx_byte_data == expected[offset - 6],
              $sformatf("byte %0d is %h, expected %h", offset - 6, tx_byte_data, expected[offset - 6]));
      end else begin
        check(!tx_byte_valid, $sformatf("byte valid at offset %0d", offset));
      end
      check(sent == (offset == 104), $sformatf("sent is %b at offset %0d", sent, offset));
      next_cycle();
    end
  endtask

  // =========================================================================
  // Stimulus
  // =========================================================================

  initial begin
    repeat (2) next_cycle();
    rst_n = 1'b1;
    next_cycle();
    check(!tx_byte_valid && !vs_req && !sent, "outputs active after reset");

    // outputs left over from an aborted stream may fall on offset 0
    run_stream(-1, 1'b0);
    run_stream(40, 1'b0);
    run_stream(-1, 1'b1);
    for (int trial = 0; trial < 10; trial++) begin
      run_stream(-1, 1'b0);
    end

    if (errors == 0) begin
      $display("PASS sequencer");
    end else begin
      $fatal(1, "FAIL sequencer with %0d errors", errors);
    end
    $finish;
  end

endmodule
