// ---------------------------------------------------------------------------
// snr_estimator_tb.sv : energies, rate index and sigma2 against the formulas
// ---------------------------------------------------------------------------

module snr_estimator_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        clear = 1'b0;
  logic        sample_valid = 1'b0;
  logic [25:0] samples = '0;
  logic [25:0] diffs = '0;
  logic        finish = 1'b0;
  logic [3:0]  rx_rate;
  logic [23:0] sigma2;
  logic [3:0]  norm_shift;
  logic [34:0] snr_signal;
  logic [34:0] snr_noise;
  logic        ready;

  snr_estimator dut (.*);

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
  // Reference
  // =========================================================================

  function automatic int highest_bit(longint value);
    int index;
    index = -1;
    for (int b = 0; b < 63; b++) begin
      if (value[b]) index = b;
    end
    return index;
  endfunction

  // =========================================================================
  // One estimate
  // =========================================================================

  // kind 0: random, 1: second period close to the first, 2: zero,
  // 3: equal periods, 4: noise above signal, 5: extremes
  task automatic run_estimate(int kind, int gap_percent, int spread, string name);
    longint signal_energy;
    longint noise_energy;
    longint excess;
    longint expected_sigma2;
    int     expected_shift;
    int     expected_rate;
    int     wait_cycles;
    int     words;
    logic signed [11:0] first [2];
    logic signed [11:0] second [2];
    logic signed [12:0] sum [2];
    logic signed [12:0] difference [2];

    clear = 1'b1;
    next_cycle();
    clear = 1'b0;
    check(!ready, "ready after clear");
    signal_energy = 0;
    noise_energy = 0;
    words = 0;
    while (words < 512) begin
      sample_valid = ($urandom_range(0, 99) >= gap_percent);
      for (int half = 0; half < 2; half++) begin
        first[half] = 12'($urandom());
        case (kind)
          1: second[half] = first[half] + 12'(int'($urandom_range(0, 2 * spread)) - spread);
          2: begin
            first[half] = '0;
            second[half] = '0;
          end
          3: second[half] = first[half];
          5: begin
            first[half] = (words % 2 == 0) ? -12'sd2048 : 12'sd2047;
            second[half] = (words % 2 == 0) ? -12'sd2048 : -12'sd2048;
          end
          default: second[half] = 12'($urandom());
        endcase
        sum[half] = 13'(first[half]) + 13'(second[half]);
        difference[half] = 13'(first[half]) - 13'(second[half]);
        if (kind == 4) begin
          sum[half] = 13'($signed($urandom_range(0, 200)) - 100);
          difference[half] = 13'($urandom());
        end
        if (sample_valid) begin
          signal_energy += longint'(sum[half]) * longint'(sum[half]);
          noise_energy += longint'(difference[half]) * longint'(difference[half]);
        end
      end
      samples = {sum[1], sum[0]};
      diffs = {difference[1], difference[0]};
      if (sample_valid) words++;
      next_cycle();
    end
    sample_valid = 1'b0;
    samples = 26'($urandom());
    finish = 1'b1;
    next_cycle();
    finish = 1'b0;

    excess = (signal_energy > noise_energy) ? signal_energy - noise_energy : 0;
    if (excess == 0 || highest_bit(excess) > 32) begin
      expected_shift = 0;
    end else begin
      expected_shift = (32 - highest_bit(excess)) / 2;
      if (expected_shift > 10) expected_shift = 10;
    end
    expected_sigma2 = ((noise_energy <<< (2 * expected_shift)) + 1024) >>> 11;
    if (expected_sigma2 > 64'h7F_FFFF) expected_sigma2 = 64'h7F_FFFF;
    if (excess == 0) begin
      expected_rate = 0;
    end else if (noise_energy == 0) begin
      expected_rate = 15;
    end else begin
      expected_rate = highest_bit(excess) - highest_bit(noise_energy);
      if (expected_rate < 0) expected_rate = 0;
      if (expected_rate > 15) expected_rate = 15;
    end

    wait_cycles = 0;
    while (!ready && wait_cycles < 20) begin
      next_cycle();
      wait_cycles++;
    end
    check(wait_cycles < 8, $sformatf("%s: ready %0d cycles after finish", name, wait_cycles + 1));
    check(longint'(snr_signal) == excess, $sformatf("%s: signal %0d, expected %0d", name, snr_signal, excess));
    check(longint'(snr_noise) == noise_energy, $sformatf("%s: noise %0d, expected %0d", name, snr_noise, noise_energy));
    check(longint'(sigma2) == expected_sigma2, $sformatf("%s: sigma2 %0d, expected %0d", name, sigma2, expected_sigma2));
    check(int'(norm_shift) == expected_shift, $sformatf("%s: shift %0d, expected %0d", name, norm_shift, expected_shift));
    check(int'(rx_rate) == expected_rate, $sformatf("%s: rate %0d, expected %0d", name, rx_rate, expected_rate));
    $display("%-10s Es-Ed %12d  Ed %12d  sigma2 %8d  rate %2d", name, snr_signal, snr_noise, sigma2, rx_rate);
    repeat (3) next_cycle();
    check(ready, "ready is not a level");
  endtask

  // =========================================================================
  // Stimulus
  // =========================================================================

  initial begin
    repeat (2) next_cycle();
    rst_n = 1'b1;
    next_cycle();

    run_estimate(0, 0, 0, "random");
    run_estimate(1, 0, 4, "close");
    run_estimate(1, 25, 40, "gaps");
    run_estimate(2, 0, 0, "zero");
    run_estimate(3, 0, 0, "equal");
    run_estimate(4, 10, 0, "noisy");
    run_estimate(5, 0, 0, "extreme");
    for (int trial = 0; trial < 20; trial++) begin
      run_estimate(1, 5, 1 << (trial % 12), $sformatf("trial%0d", trial));
    end

    if (errors == 0) begin
      $display("PASS snr_estimator");
    end else begin
      $fatal(1, "FAIL snr_estimator with %0d errors", errors);
    end
    $finish;
  end

endmodule
