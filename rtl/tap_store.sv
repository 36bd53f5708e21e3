// ---------------------------------------------------------------------------
// tap_store.sv : always-on feed-forward and feedback tap registers
// ---------------------------------------------------------------------------

module tap_store #(
  parameter int TAPS = 48
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 write_enable,

  // North half, our feed-forward taps
  input  logic                 ff_we,
  input  logic [5:0]           ff_index,
  input  logic [15:0]          ff_data,
  output logic [TAPS*16-1:0]   ff_tap,

  // South half, the partner's feedback taps
  input  logic                 fb_we,
  input  logic [5:0]           fb_index,
  input  logic [15:0]          fb_data,
  output logic [TAPS*16-1:0]   fb_tap
);

  // =========================================================================
  // Write bits
  // =========================================================================

  // The write bits stay on the free-running clock so that they can clear.
  // The write-enable blocks the bundle on the way in and again on the way
  // out, so a write taken just before a trainer reset is dropped whole.
  logic ff_we_q;
  logic fb_we_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ff_we_q <= 1'b0;
      fb_we_q <= 1'b0;
    end else begin
      ff_we_q <= write_enable & ff_we;
      fb_we_q <= write_enable & fb_we;
    end
  end

  // =========================================================================
  // Index and data
  // =========================================================================

  // The index is decoded here, a cycle ahead of the tap gates, so that each
  // tap gate's enable is one two-input gate of flops.
  logic [TAPS-1:0] ff_select;
  logic [TAPS-1:0] fb_select;

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      ff_select[tap] = ff_index == 6'(tap);
      fb_select[tap] = fb_index == 6'(tap);
    end
  end

  // Every gate of the tap store stands open while the core reset is asserted
  // and for the first edge after it, so that the bundle and the taps see
  // clock edges in reset whatever state they powered up in, and the taps
  // take the cleared bundle on that first edge. A flop holds this, because
  // the reset pin used as logic reached the enables and the other flops'
  // resets without its synchronizer.
  logic reset_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_open <= 1'b1;
    end else begin
      reset_open <= 1'b0;
    end
  end

  logic ff_bundle_clk;
  logic fb_bundle_clk;

  clock_gate u_ff_bundle_gate (
    .clk         (clk),
    .enable      ((write_enable & ff_we) | reset_open),
    .test_enable (scan_en),
    .gated_clk   (ff_bundle_clk)
  );

  clock_gate u_fb_bundle_gate (
    .clk         (clk),
    .enable      ((write_enable & fb_we) | reset_open),
    .test_enable (scan_en),
    .gated_clk   (fb_bundle_clk)
  );

  logic [TAPS-1:0] ff_select_q;
  logic [15:0]     ff_data_q;
  logic [TAPS-1:0] fb_select_q;
  logic [15:0]     fb_data_q;

  always_ff @(posedge ff_bundle_clk or negedge rst_n) begin
    if (!rst_n) begin
      ff_select_q <= '0;
      ff_data_q   <= 16'd0;
    end else begin
      ff_select_q <= ff_select;
      ff_data_q   <= ff_data;
    end
  end

  always_ff @(posedge fb_bundle_clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_select_q <= '0;
      fb_data_q   <= 16'd0;
    end else begin
      fb_select_q <= fb_select;
      fb_data_q   <= fb_data;
    end
  end

  // =========================================================================
  // Half gates
  // =========================================================================

  logic ff_half_clk;
  logic fb_half_clk;

  clock_gate u_ff_half_gate (
    .clk         (clk),
    .enable      (((ff_we | ff_we_q) & write_enable) | reset_open),
    .test_enable (scan_en),
    .gated_clk   (ff_half_clk)
  );

  clock_gate u_fb_half_gate (
    .clk         (clk),
    .enable      (((fb_we | fb_we_q) & write_enable) | reset_open),
    .test_enable (scan_en),
    .gated_clk   (fb_half_clk)
  );

  // =========================================================================
  // Taps
  // =========================================================================

  // Each tap word has its own gate below its half's gate, opened by the
  // registered write of that tap. The half gate carries the write-enable, so
  // a tap is clocked only when the write bit and the write-enable both stand.
  // Only the core reset clears the taps; a trainer reset leaves them.
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic        ff_tap_clk;
    logic        fb_tap_clk;
    logic [15:0] ff_tap_q;
    logic [15:0] fb_tap_q;

    clock_gate u_ff_tap_gate (
      .clk         (ff_half_clk),
      .enable      ((ff_select_q[tap] & ff_we_q) | reset_open),
      .test_enable (scan_en),
      .gated_clk   (ff_tap_clk)
    );

    clock_gate u_fb_tap_gate (
      .clk         (fb_half_clk),
      .enable      ((fb_select_q[tap] & fb_we_q) | reset_open),
      .test_enable (scan_en),
      .gated_clk   (fb_tap_clk)
    );

    always_ff @(posedge ff_tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        ff_tap_q <= 16'd0;
      end else begin
        ff_tap_q <= ff_data_q;
      end
    end

    always_ff @(posedge fb_tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        fb_tap_q <= 16'd0;
      end else begin
        fb_tap_q <= fb_data_q;
      end
    end

    assign ff_tap[tap*16 +: 16] = ff_tap_q;
    assign fb_tap[tap*16 +: 16] = fb_tap_q;
  end

endmodule
