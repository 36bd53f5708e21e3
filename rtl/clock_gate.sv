// ---------------------------------------------------------------------------
// clock_gate.sv : latch-based clock gate with test enable
// ---------------------------------------------------------------------------

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

`ifdef SYNTHESIS

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

`else

  // Simulation model of the cell
  logic open_q;

  always_latch begin
    if (!clk) begin
      open_q = enable | test_enable;
    end
  end

  assign gated_clk = clk & open_q;

`endif

endmodule
