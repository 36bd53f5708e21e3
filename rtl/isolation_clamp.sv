// ---------------------------------------------------------------------------
// isolation_clamp.sv : always-on clamp on switched-domain outputs
// ---------------------------------------------------------------------------

module isolation_clamp #(
  parameter int   WIDTH       = 1,
  parameter logic CLAMP_VALUE = 1'b0
) (
  input  logic             iso,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // The clamps are kit cells so that synthesis cannot merge them into the
  // always-on logic behind them, which would leave that logic reading a
  // switched net directly.
  if (CLAMP_VALUE) begin : g_or

    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
      sg13g2_or2_1 u_cell (
        .A (data_in[index]),
        .B (iso),
        .X (data_out[index])
      );
    end

  end else begin : g_and

    logic iso_n;

    sg13g2_inv_1 u_iso_inverter (
      .A (iso),
      .Y (iso_n)
    );

    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
      sg13g2_and2_1 u_cell (
        .A (data_in[index]),
        .B (iso_n),
        .X (data_out[index])
      );
    end

  end

endmodule
