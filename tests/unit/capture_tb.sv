// ---------------------------------------------------------------------------
// capture_tb.sv : capture hunt, writes, done and stream against the rules
// ---------------------------------------------------------------------------

module capture_tb;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             scan_en = 1'b0;
  logic             arm = 1'b0;
  logic [23:0]      rx_smp_data = '0;
  logic             rx_smp_valid = 1'b0;
  logic             rx_smp_first = 1'b0;
  logic             done;
  logic             stream = 1'b0;
  logic [8:0]       word = '0;
  logic [25:0]      cap_samples;
  logic [25:0]      cap_diff;
  logic             cap_valid;
  logic [3:0]       ram_req;
  logic [3:0]       ram_we;
  logic [3:0][7:0]  ram_addr;
  logic [3:0][31:0] ram_wdata;
  logic [3:0][31:0] ram_rdata;

  capture dut (.*);

  always #5 clk = ~clk;

  // =========================================================================
  // Memory wrappers
  // =========================================================================

  // input register in c+2, write at its end, read register loaded in c+4
  logic [31:0]      memory [4][256];
  logic [3:0]       input_req;
  logic [3:0]       input_we;
  logic [3:0][7:0]  input_addr;
  logic [3:0][31:0] input_wdata;
  logic [3:0]       macro_read;
  logic [3:0][31:0] macro_data;
  int               port_uses [4];

  always @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (input_req[r] && input_we[r]) memory[r][input_addr[r]] <= input_wdata[r];
      macro_read[r] <= input_req[r] && !input_we[r];
      if (input_req[r] && !input_we[r]) macro_data[r] <= memory[r][input_addr[r]];
      if (macro_read[r]) ram_rdata[r] <= macro_data[r];
      input_req[r]   <= ram_req[r];
      input_we[r]    <= ram_we[r];
      input_addr[r]  <= ram_addr[r];
      input_wdata[r] <= ram_wdata[r];
    end
  end

  // =========================================================================
  // Checks
  // =========================================================================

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
  // Capture run
  // =========================================================================

  logic [23:0] pairs [1024];

  // Arms in cycle 0 and drives the port; first_at is the cycle of the true
  // first flag, and stray flags are sent before it and after it.
  task automatic run_capture(int first_at, int valid_percent, int abort_at, bit immediate);
    int  stored;
    int  last_cycle;
    int  done_count;
    bit  valid;
    bit  first;
    bit  stray;
    logic [23:0] data;

    arm = 1'b1;
    stored = -1;
    last_cycle = -10;
    done_count = 0;
    for (int k = 0; k < 5000; k++) begin
      if (k > 0) arm = 1'b0;
      if (k == abort_at) return;
      valid = ($urandom_range(0, 99) < valid_percent) || (k == first_at);
      stray = ($urandom_range(0, 29) == 0);
      first = valid && ((k == first_at) || (k < 1) || stray);
      if (k < first_at && valid && first && k >= 1) first = 1'b0;
      if (k == 0) begin
        valid = 1'b1;
        first = 1'b1;
      end
      data = 24'($urandom());
      rx_smp_valid = valid;
      rx_smp_first = first;
      rx_smp_data  = data;

      // reference
      if (stored < 0 && k >= 1 && valid && first) stored = 0;
      if (stored >= 0 && stored < 1024 && valid) begin
        pairs[stored] = data;
        stored++;
        if (stored == 1024) last_cycle = k;
      end

      check(done == (k == last_cycle + 1), $sformatf("done is %b", done));
      if (done) done_count++;
      next_cycle();
      if (immediate && k == last_cycle + 1) break;
      if (k > last_cycle + 8 && last_cycle >= 0) break;
    end
    rx_smp_valid = 1'b0;
    rx_smp_first = 1'b0;
    check(done_count == 1, $sformatf("done pulsed %0d times", done_count));
    check(last_cycle >= first_at + 1023, "capture took too few cycles");
  endtask

  task automatic check_memory();
    for (int p = 0; p < 1024; p++) begin
      check(memory[p / 256][p % 256] == {{8{pairs[p][23]}}, pairs[p]},
            $sformatf("pair %0d stored as %h", p, memory[p / 256][p % 256]));
    end
  endtask

  // =========================================================================
  // Stream run
  // =========================================================================

  function automatic logic [12:0] extend(logic [11:0] sample);
    return {sample[11], sample};
  endfunction

  task automatic run_stream(int gap_percent);
    int          issued [$];
    int          issue_cycle [$];
    int          n;
    int          word_index;
    logic [23:0] first_pair;
    logic [23:0] second_pair;
    logic [25:0] sums;
    logic [25:0] differences;

    n = 0;
    while (n < 512 || issued.size() > 0) begin
      stream = (n < 512) && ($urandom_range(0, 99) >= gap_percent);
      word = 9'(n);
      if (issued.size() > 0 && issue_cycle[0] + 5 == cycle) begin
        word_index = issued.pop_front();
        void'(issue_cycle.pop_front());
        first_pair  = pairs[word_index];
        second_pair = pairs[512 + word_index];
        sums        = {extend(first_pair[23:12]) + extend(second_pair[23:12]),
                       extend(first_pair[11:0]) + extend(second_pair[11:0])};
        differences = {extend(first_pair[23:12]) - extend(second_pair[23:12]),
                       extend(first_pair[11:0]) - extend(second_pair[11:0])};
        check(cap_valid, $sformatf("word %0d not valid", word_index));
        check(cap_samples == sums, $sformatf("word %0d sums %h, expected %h", word_index, cap_samples, sums));
        check(cap_diff == differences, $sformatf("word %0d differences %h", word_index, cap_diff));
      end else begin
        check(!cap_valid, "stream valid without a read");
      end
      if (stream) begin
        issued.push_back(n);
        issue_cycle.push_back(cycle);
        n++;
      end
      next_cycle();
    end
    stream = 1'b0;
  endtask

  // =========================================================================
  // Stimulus
  // =========================================================================

  initial begin
    repeat (2) next_cycle();
    rst_n = 1'b1;
    next_cycle();

    // continuous samples, first flag in cycle 1, stream from cycle E + 2
    run_capture(1, 100, -1, 1'b1);
    run_stream(0);
    check_memory();

    // gaps, a late first flag and stray flags, stream with gaps
    run_capture(37, 70, -1, 1'b0);
    check_memory();
    run_stream(30);

    // restart in mid-capture
    run_capture(5, 90, 400, 1'b0);
    run_capture(513, 100, -1, 1'b1);
    run_stream(0);
    check_memory();

    // an idle capture after reset must not write
    check(!done, "done without capture");

    if (errors == 0) begin
      $display("PASS capture");
    end else begin
      $fatal(1, "FAIL capture with %0d errors", errors);
    end
    $finish;
  end

endmodule
