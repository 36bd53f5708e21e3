// ---------------------------------------------------------------------------
// snr_estimator.sv : period energies, rate index and noise variance
// ---------------------------------------------------------------------------

module snr_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        sample_valid,
  input  logic [25:0] samples,
  input  logic [25:0] diffs,
  input  logic        finish,
  output logic [3:0]  rx_rate,
  output logic [23:0] sigma2,
  output logic [3:0]  norm_shift,
  output logic [34:0] snr_signal,
  output logic [34:0] snr_noise,
  output logic        ready
);

  localparam logic [23:0] SIGMA2_MAX = 24'h7F_FFFF;

  function automatic logic [24:0] square(input logic signed [12:0] value);
    return 25'(value * value);
  endfunction

  function automatic logic [5:0] msb_index(input logic [34:0] value);
    logic [5:0] index;
    index = '0;
    for (int bit_index = 0; bit_index < 35; bit_index++) begin
      if (value[bit_index]) index = 6'(bit_index);
    end
    return index;
  endfunction

  // =========================================================================
  // Squares
  // =========================================================================

  logic        square_valid;
  logic [24:0] sum_square_low;
  logic [24:0] sum_square_high;
  logic [24:0] difference_square_low;
  logic [24:0] difference_square_high;

  // sample_valid is the AND of two registers in the trainer
  logic square_clk;

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= sample_valid & ~clear;
    end
  end

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_square_low         <= '0;
      sum_square_high        <= '0;
      difference_square_low  <= '0;
      difference_square_high <= '0;
    end else begin
      sum_square_low         <= square(samples[12:0]);
      sum_square_high        <= square(samples[25:13]);
      difference_square_low  <= square(diffs[12:0]);
      difference_square_high <= square(diffs[25:13]);
    end
  end

  // =========================================================================
  // Energies
  // =========================================================================

  logic        word_valid;
  logic [25:0] sum_word;
  logic [25:0] difference_word;
  logic [34:0] sum_energy;
  logic [34:0] difference_energy;

  logic word_clk;
  logic energy_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (square_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (clear || word_valid),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= square_valid & ~clear;
    end
  end

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_word        <= '0;
      difference_word <= '0;
    end else begin
      sum_word        <= {1'b0, sum_square_low} + {1'b0, sum_square_high};
      difference_word <= {1'b0, difference_square_low} + {1'b0, difference_square_high};
    end
  end

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_energy        <= '0;
      difference_energy <= '0;
    end else if (clear) begin
      sum_energy        <= '0;
      difference_energy <= '0;
    end else begin
      sum_energy        <= sum_energy + 35'(sum_word);
      difference_energy <= difference_energy + 35'(difference_word);
    end
  end

  // =========================================================================
  // Results
  // =========================================================================

  // finish waits two cycles for the last word to reach the sums
  logic [5:0]  finish_delay;
  logic [35:0] excess;
  logic [55:0] noise_scaled;
  logic [55:0] noise_rounded;
  logic [5:0]  shift_half;
  logic [5:0]  signal_msb;
  logic [5:0]  noise_msb;
  logic        signal_zero;
  logic        noise_zero;
  logic [6:0]  msb_difference;

  assign excess         = {1'b0, sum_energy} - {1'b0, difference_energy};
  assign noise_rounded  = (noise_scaled + 56'd1024) >> 11;
  assign shift_half     = (6'd32 - signal_msb) >> 1;
  assign msb_difference = {1'b0, signal_msb} - {1'b0, noise_msb};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_delay <= '0;
    end else if (clear) begin
      finish_delay <= '0;
    end else begin
      finish_delay <= {finish_delay[4:0], finish};
    end
  end

  // signal and noise
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snr_signal <= '0;
      snr_noise  <= '0;
    end else if (finish_delay[1]) begin
      snr_signal <= excess[35] ? '0 : excess[34:0];
      snr_noise  <= difference_energy;
    end
  end

  // highest set bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      signal_msb  <= '0;
      noise_msb   <= '0;
      signal_zero <= 1'b1;
      noise_zero  <= 1'b1;
    end else if (finish_delay[2]) begin
      signal_msb  <= msb_index(snr_signal);
      noise_msb   <= msb_index(snr_noise);
      signal_zero <= (snr_signal == '0);
      noise_zero  <= (snr_noise == '0);
    end
  end

  // rate index and normalization shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_rate    <= '0;
      norm_shift <= '0;
    end else if (finish_delay[3]) begin
      if (signal_zero || signal_msb > 6'd32) begin
        norm_shift <= 4'd0;
      end else if (shift_half > 6'd10) begin
        norm_shift <= 4'd10;
      end else begin
        norm_shift <= shift_half[3:0];
      end
      if (signal_zero) begin
        rx_rate <= 4'd0;
      end else if (noise_zero) begin
        rx_rate <= 4'd15;
      end else if (msb_difference[6]) begin
        rx_rate <= 4'd0;
      end else if (msb_difference > 7'd15) begin
        rx_rate <= 4'd15;
      end else begin
        rx_rate <= msb_difference[3:0];
      end
    end
  end

  // noise variance in normalized units
  logic scaled_clk;

  clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      (finish_delay[4]),
    .test_enable (scan_en),
    .gated_clk   (scaled_clk)
  );

  always_ff @(posedge scaled_clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_scaled <= '0;
    end else begin
      noise_scaled <= {21'd0, snr_noise} << {norm_shift, 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sigma2 <= '0;
      ready  <= 1'b0;
    end else if (clear) begin
      ready  <= 1'b0;
    end else if (finish_delay[5]) begin
      sigma2 <= (noise_rounded > 56'(SIGMA2_MAX)) ? SIGMA2_MAX : noise_rounded[23:0];
      ready  <= 1'b1;
    end
  end

endmodule
