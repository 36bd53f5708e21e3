// ---------------------------------------------------------------------------
// unit_trace.sv : testbench wrapper that dumps the trainer's units
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module unit_trace;

  link_trainer_tb bench ();

  string path;

  initial begin
    if ($value$plusargs("vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars;
    end
  end

endmodule
