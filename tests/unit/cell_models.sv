// ---------------------------------------------------------------------------
// cell_models.sv : behavioural kit cells for the unit benches
// ---------------------------------------------------------------------------

// Latch-based clock gate, transparent while the clock is low
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q = GATE | SCE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule

// Clamp cells
module sg13g2_and2_1 (
  input  logic A,
  input  logic B,
  output logic X
);
  assign X = A & B;
endmodule

module sg13g2_or2_1 (
  input  logic A,
  input  logic B,
  output logic X
);
  assign X = A | B;
endmodule

module sg13g2_inv_1 (
  input  logic A,
  output logic Y
);
  assign Y = ~A;
endmodule
