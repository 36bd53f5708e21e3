// ---------------------------------------------------------------------------
// pilot_generator_tb.sv : pilot, window and Gram table against the LFSR
// ---------------------------------------------------------------------------

module pilot_generator_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        stop = 1'b0;
  logic [1:0]  tx_pilot_data;
  logic        tx_pilot_valid;
  logic        ref_restart = 1'b0;
  logic        ref_step = 1'b0;
  logic [48:0] window;
  logic [5:0]  gram_index = '0;
  logic [23:0] gram_value;

  pilot_generator dut (.*);

  always #5 clk = ~clk;

  // =========================================================================
  // Reference pilot
  // =========================================================================

  bit       pilot [1024];
  int       gram [48];
  int       errors = 0;
  int       cycle = 0;

  initial begin
    bit [9:0] state;
    state = 10'h001;
    for (int n = 0; n < 1023; n++) begin
      pilot[n] = state[0];
      state = {state[0] ^ state[3], state[9:1]};
    end
    pilot[1023] = 1'b0;
    if (state != 10'h001) begin
      $error("LFSR period is not 1023");
      errors++;
    end
    for (int d = 0; d < 48; d++) begin
      gram[d] = 0;
      for (int n = 0; n < 1024; n++) begin
        gram[d] += (pilot[n] ? -1 : 1) * (pilot[(n + d) % 1024] ? -1 : 1);
      end
    end
  end

  function automatic bit [48:0] expected_window(int word);
    bit [48:0] result;
    for (int w = 0; w < 49; w++) begin
      result[w] = pilot[(2 * word + 1 - w + 2048) % 1024];
    end
    return result;
  endfunction

  // =========================================================================
  // Checkers
  // =========================================================================

  // cycle k: inputs are set and outputs are read between its edges
  task automatic next_cycle();
    @(negedge clk);
    cycle++;
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      if (errors < 20) $error("cycle %0d: %s", cycle, message);
    end
  endtask

  // pilot pair k must be on the port k cycles after the first
  int tx_pair = -1;
  always @(negedge clk) begin
    if (tx_pair >= 0) begin
      check(tx_pilot_valid, "pilot not valid");
      check(tx_pilot_data == {pilot[(2 * tx_pair + 1) % 1024], pilot[(2 * tx_pair) % 1024]},
            $sformatf("pilot pair %0d is %b", tx_pair, tx_pilot_data));
      tx_pair++;
    end
  end

  task automatic start_pilot();
    start = 1'b1;
    next_cycle();
    start = 1'b0;
    tx_pair = 0;
  endtask

  // =========================================================================
  // Stimulus
  // =========================================================================

  initial begin
    int word;
    int wait_cycles;

    next_cycle();
    next_cycle();
    rst_n = 1'b1;
    next_cycle();
    check(!tx_pilot_valid, "pilot valid after reset");

    // three periods of pilot, then a restart in mid-period
    start_pilot();
    repeat (1600) next_cycle();
    start_pilot();
    repeat (700) next_cycle();

    // a stale stop at start is ignored until it has been low once
    stop = 1'b1;
    start_pilot();
    repeat (3) next_cycle();
    stop = 1'b0;
    repeat (20) next_cycle();
    stop = 1'b1;
    next_cycle();
    tx_pair = -1;
    check(tx_pilot_valid, "pilot stopped one cycle after stop");
    next_cycle();
    check(!tx_pilot_valid, "pilot still valid two cycles after stop");
    repeat (5) next_cycle();
    check(!tx_pilot_valid, "pilot restarted without start");
    check(tx_pilot_data == 2'b00, "pilot data not zero when stopped");

    // start wins over a stop that is still high
    start_pilot();
    repeat (10) next_cycle();
    tx_pair = -1;
    stop = 1'b0;

    // window over more than one period, with gaps between steps
    for (int round = 0; round < 2; round++) begin
      ref_restart = 1'b1;
      next_cycle();
      ref_restart = 1'b0;
      word = 0;
      for (int step = 0; step < 1100; step++) begin
        check(window == expected_window(word), $sformatf("window of word %0d", word));
        wait_cycles = $urandom_range(0, 2);
        ref_step = (round == 0) || (wait_cycles == 0);
        next_cycle();
        if (ref_step) word++;
        ref_step = 1'b0;
      end
    end

    // Gram table, value one cycle after the index
    for (int index = 0; index < 64; index++) begin
      gram_index = 6'(index);
      next_cycle();
      next_cycle();
      if (index < 48) begin
        check(int'($signed(gram_value)) == gram[index] * 4096,
              $sformatf("gram %0d is %0d", index, $signed(gram_value)));
      end else begin
        check(gram_value == '0, $sformatf("gram %0d not zero", index));
      end
    end
    gram_index = 6'd5;
    next_cycle();
    gram_index = 6'd0;
    check(int'($signed(gram_value)) == gram[5] * 4096, "gram value not one cycle after index");

    if (errors == 0) begin
      $display("PASS pilot_generator R(0..3) = %0d %0d %0d %0d", gram[0], gram[1], gram[2], gram[3]);
    end else begin
      $fatal(1, "FAIL pilot_generator with %0d errors", errors);
    end
    $finish;
  end

endmodule
