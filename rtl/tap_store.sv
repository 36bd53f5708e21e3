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

  // Only the core reset clears the taps; a trainer reset leaves them.
  logic [TAPS-1:0][15:0] ff_tap_q;
  logic [TAPS-1:0][15:0] fb_tap_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ff_tap_q <= '0;
      fb_tap_q <= '0;
    end else begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (write_enable && ff_we && ff_index == 6'(tap)) begin
          ff_tap_q[tap] <= ff_data;
        end
        if (write_enable && fb_we && fb_index == 6'(tap)) begin
          fb_tap_q[tap] <= fb_data;
        end
      end
    end
  end

  assign ff_tap = ff_tap_q;
  assign fb_tap = fb_tap_q;

endmodule
