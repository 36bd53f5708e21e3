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

  // AND clamp to 0, OR clamp to 1 for active-low signals
  if (CLAMP_VALUE) begin : g_or
    assign data_out = data_in | {WIDTH{iso}};
  end else begin : g_and
    assign data_out = data_in & {WIDTH{~iso}};
  end

endmodule
