// ---------------------------------------------------------------------------
// power_control.sv : reset and isolation synchronizers, switched clock, pwr_done
// ---------------------------------------------------------------------------

module power_control (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       rst_trn_n,
  input  logic       pwr_iso_en,
  input  logic       test_mode,

  // Always-on and switched clocks and resets
  output logic       core_reset_n,
  output logic       trainer_clk,
  output logic       trainer_rst_n,
  output logic       isolation,
  output logic       switched_ready,
  output logic       write_enable,

  // Trainer events, after the clamps
  input  logic       pass_start,
  input  logic       ff_done,
  input  logic       fb_header,
  input  logic       fb_good,
  input  logic       sent,
  input  logic       rx_rate_we,
  input  logic [3:0] rx_rate_in,
  input  logic [3:0] ff_shift_in,
  input  logic       tx_rate_we,
  input  logic [3:0] tx_rate_in,

  // Always-on state
  output logic       pwr_done,
  output logic       ff_valid,
  output logic       fb_valid,
  output logic       stream_sent,
  output logic [3:0] rx_rate,
  output logic [3:0] ff_shift,
  output logic [3:0] tx_rate
);

  // =========================================================================
  // Core reset
  // =========================================================================

  logic core_reset_sync_n;

  synchronizer #(.RESET_VALUE(1'b0)) u_core_reset_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .data_in  (1'b1),
    .data_out (core_reset_sync_n)
  );

  assign core_reset_n = test_mode ? rst_core_n : core_reset_sync_n;

  // =========================================================================
  // Switched reset
  // =========================================================================

  // rst_trn_n is sampled for assertion as well as release. Stage 2 blocks the
  // always-on writes one cycle before stage 3 resets the trainer, so a write
  // in flight is never torn.
  logic trainer_stage2_n;
  logic switched_reset_q;

  synchronizer #(.RESET_VALUE(1'b0)) u_trainer_reset_sync_a (
    .clk      (clk_core),
    .rst_n    (core_reset_n),
    .data_in  (rst_trn_n),
    .data_out (trainer_stage2_n)
  );

  // Third stage, cleared by the core reset
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      switched_reset_q <= 1'b0;
    end else begin
      switched_reset_q <= trainer_stage2_n;
    end
  end

  assign write_enable   = trainer_stage2_n;
  assign switched_ready = switched_reset_q;
  assign trainer_rst_n  = test_mode ? rst_trn_n : switched_reset_q;

  // =========================================================================
  // Isolation and switched clock
  // =========================================================================

  // The raw pin drives the clamps. The gate sees it only after two flops, so
  // the clock starts after the clamps release and stops after they engage.
  // The synchronizer resets to open, so the switched flops see clock edges
  // while the core reset holds them, whatever state they powered up in.
  synchronizer #(.RESET_VALUE(1'b0)) u_isolation_sync (
    .clk      (clk_core),
    .rst_n    (core_reset_n),
    .data_in  (pwr_iso_en),
    .data_out (isolation)
  );

  clock_gate u_trainer_clock_gate (
    .clk         (clk_core),
    .enable      (~isolation),
    .test_enable (test_mode),
    .gated_clk   (trainer_clk)
  );

  // =========================================================================
  // Pass flags and pwr_done
  // =========================================================================

  // ff_done waits one cycle, as the last tap does in the tap store's write
  // register, and is blocked at both steps like it. ff_valid therefore never
  // stands over a tap that a trainer reset dropped. A start in the cycle of
  // ff_done drops it, since the start clears ff_valid only in its own cycle.
  logic ff_done_q;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ff_done_q <= 1'b0;
    end else begin
      ff_done_q <= write_enable & ff_done & ~pass_start;
    end
  end

  // A switched reset since the last start. ff_valid and stream_sent keep
  // their values through it, so until the next start no event may complete
  // the set, and pwr_done stays low after a restore until a pass completes.
  logic restored_q;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      restored_q <= 1'b1;
    end else begin
      restored_q <= ~write_enable | (restored_q & ~pass_start);
    end
  end

  logic start_write;
  logic ff_next;
  logic fb_next;
  logic sent_next;
  logic completion;

  assign start_write = write_enable & pass_start;

  // A start wins over an event of the same cycle. A partner header clears
  // fb_valid, so it never stands over the taps of two streams.
  assign ff_next   = ~start_write & (ff_valid | (write_enable & ff_done_q));
  assign fb_next   = ~start_write & ((fb_valid & ~(write_enable & fb_header)) | (write_enable & fb_good));
  assign sent_next = ~start_write & (stream_sent | (write_enable & sent));

  // pwr_done rises on the event that completes the set, never on a flag left
  // over from before a switched reset.
  assign completion = write_enable & ~restored_q & (ff_done_q | fb_good | sent) & ff_next & fb_next & sent_next;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ff_valid    <= 1'b0;
      fb_valid    <= 1'b0;
      stream_sent <= 1'b0;
      pwr_done    <= 1'b0;
    end else begin
      ff_valid    <= ff_next;
      fb_valid    <= fb_next;
      stream_sent <= sent_next;
      pwr_done    <= write_enable & ~start_write & (pwr_done | completion);
    end
  end

  // =========================================================================
  // Rate and shift registers
  // =========================================================================

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      rx_rate  <= 4'd0;
      ff_shift <= 4'd0;
      tx_rate  <= 4'd0;
    end else begin
      if (write_enable && rx_rate_we) begin
        rx_rate  <= rx_rate_in;
        ff_shift <= ff_shift_in;
      end
      if (write_enable && tx_rate_we) begin
        tx_rate <= tx_rate_in;
      end
    end
  end

endmodule
