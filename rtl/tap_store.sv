// ---------------------------------------------------------------------------
// tap_store.sv : always-on feed-forward and feedback tap registers
// ---------------------------------------------------------------------------

module tap_store #(
  parameter int TAPS = 48
) (
  input  logic                 clk,
  input  logic                 rst_n,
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
  // Write registers
  // =========================================================================

  // Each port is registered once beside its band before the tap decode. The
  // write-enable blocks the bundle on the way in and again on the way out,
  // so a write taken just before a trainer reset is dropped whole.
  logic        ff_we_q;
  logic [5:0]  ff_index_q;
  logic [15:0] ff_data_q;
  logic        fb_we_q;
  logic [5:0]  fb_index_q;
  logic [15:0] fb_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ff_we_q    <= 1'b0;
      ff_index_q <= 6'd0;
      ff_data_q  <= 16'd0;
      fb_we_q    <= 1'b0;
      fb_index_q <= 6'd0;
      fb_data_q  <= 16'd0;
    end else begin
      ff_we_q    <= write_enable & ff_we;
      ff_index_q <= ff_index;
      ff_data_q  <= ff_data;
      fb_we_q    <= write_enable & fb_we;
      fb_index_q <= fb_index;
      fb_data_q  <= fb_data;
    end
  end

  // =========================================================================
  // Taps
  // =========================================================================

  // Only the core reset clears the taps; a trainer reset leaves them.
  logic [TAPS-1:0][15:0] ff_tap_q;
  logic [TAPS-1:0][15:0] fb_tap_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ff_tap_q <= '0;
      fb_tap_q <= '0;
    end else begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (write_enable && ff_we_q && ff_index_q == 6'(tap)) begin
          ff_tap_q[tap] <= ff_data_q;
        end
        if (write_enable && fb_we_q && fb_index_q == 6'(tap)) begin
          fb_tap_q[tap] <= fb_data_q;
        end
      end
    end
  end

  assign ff_tap = ff_tap_q;
  assign fb_tap = fb_tap_q;

endmodule
