// ---------------------------------------------------------------------------
// aon_power_probe.sv : dump of the link-up stretch of the power run
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

// The probe is bound into the locked testbench and reads its state by name.
// After the partner's stream has been sent with isolation on and the
// trainer reset low, the testbench waits 1,500 core cycles before its next
// register access. The probe dumps the design over exactly that wait and
// ends the simulation there.
module aon_power_probe;

  string dump_file;
  int    stretch_cycles;
  real   period;
  real   start_ns;
  bit    marker = 1'b0;

  initial begin : stretch
    if ($value$plusargs("aon_dump=%s", dump_file)) begin
      if (!$value$plusargs("aon_cycles=%d", stretch_cycles)) stretch_cycles = 1500;
      wait (link_trainer_tb.test_go);
      if (link_trainer_tb.test_name != "power") begin
        $display("AON PROBE FAIL: test %s has no link-up stretch", link_trainer_tb.test_name);
        $finish;
      end

      // Partner stream ended in isolation with the switched supply off
      forever begin
        @(negedge link_trainer_tb.partner_busy);
        if (link_trainer_tb.pwr_iso_en === 1'b1 && link_trainer_tb.rst_trn_n === 1'b0) break;
      end

      // The testbench leaves its stream wait 0.3 periods after the edge.
      period = link_trainer_tb.core_period;
      #(period * 0.1);
      start_ns = $realtime;
      $dumpfile(dump_file);
      $dumpvars(2, link_trainer_tb.dut);
      $dumpvars(0, marker);
      marker = 1'b1;

      // Stop two picoseconds before the register access that follows.
      repeat (stretch_cycles) @(posedge link_trainer_tb.clk_core);
      #(period * 0.3 - 0.002);
      marker = 1'b0;
      #0.001;
      $dumpflush;
      $display("AON STRETCH %0.4f %0.4f %0d %0.4f", start_ns, $realtime - 0.001, stretch_cycles, period);
      $finish;
    end
  end

endmodule

bind link_trainer_tb aon_power_probe probe ();
