// ---------------------------------------------------------------------------
// train_control_tb.sv : command trace of train_control for the model
// ---------------------------------------------------------------------------

module train_control_tb #(
  parameter int LANES = 12
);

  logic                   clk;
  logic                   rst_n;
  logic [31:0]            cycle;
  int                     wait_cycles;
  int                     fail_column;
  int                     trace;

  logic                   start;
  logic                   pass_start;
  logic                   busy;
  logic                   done;
  logic                   fail;
  logic [3:0]             phase;
  logic [31:0]            cycles;
  logic [7:0]             pivot_latency;
  logic                   ff_done;
  logic                   stream_sent;
  logic                   pass_late;
  logic [LANES-1:0]       lane_wake;
  logic [LANES-1:0][2:0]  lane_op;
  logic [LANES-1:0]       lane_first;
  logic [LANES-1:0]       lane_last;
  logic [LANES-1:0][5:0]  lane_lag;
  logic [LANES-1:0][23:0] lane_result;
  logic [LANES-1:0]       lane_req_next;
  logic [LANES-1:0]       lane_req;
  logic [LANES-1:0]       lane_we;
  logic [LANES-1:0][3:0]  lane_bank;
  logic [LANES-1:0][7:0]  lane_addr;
  logic [2:0]             bcast_sel;
  logic [23:0]            bcast_value;
  logic                   pivot_clear;
  logic                   pivot_take;
  logic                   pivot_column0;
  logic                   pivot_fail;
  logic                   vs_req;
  logic                   vs_we;
  logic [7:0]             vs_addr;
  logic [31:0]            vs_wdata;
  logic                   sequencer_vs_req;
  logic [7:0]             sequencer_vs_addr;
  logic                   capture_arm;
  logic                   capture_done;
  logic                   capture_stream;
  logic [8:0]             capture_word;
  logic                   pilot_start;
  logic                   ref_restart;
  logic                   ref_step;
  logic [5:0]             gram_index;
  logic                   snr_clear;
  logic                   snr_sample_valid;
  logic                   snr_finish;
  logic                   snr_ready;
  logic                   sequencer_go;
  logic                   sequencer_sent;
  logic                   ff_we;
  logic [5:0]             ff_index;
  logic [15:0]            ff_data;
  logic                   rate_we;

  train_control #(.LANES(LANES)) u_train_control (.*);

  // Clock gate enables: each lane's wake is the decode of its command, and
  // the requests appear one cycle after their early copy
  logic [LANES-1:0] lane_req_early;

  always_ff @(posedge clk) begin
    lane_req_early <= lane_req_next;
    for (int l = 0; l < LANES; l++) begin
      if (lane_wake[l] !== ((lane_op[l] != 3'd0) || lane_first[l] || lane_last[l])) begin
        $fatal(1, "lane %0d wake %b with op %0d first %b last %b", l, lane_wake[l], lane_op[l],
               lane_first[l], lane_last[l]);
      end
    end
    if (rst_n && (lane_req !== lane_req_early)) begin
      $fatal(1, "lane requests %h after early copy %h", lane_req, lane_req_early);
    end
  end

  // pass_late is low from cycle 1 of the pass to cycle 1,024 and high from
  // cycle 1,025, the start being cycle 0
  always_ff @(posedge clk) begin
    if (rst_n && cycle >= 32'd1 && cycle < 32'd5000 && pass_late !== (cycle >= 32'd1025)) begin
      $fatal(1, "pass_late %b in cycle %0d of the pass", pass_late, cycle);
    end
  end

  // Stimulus
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("wait=%d", wait_cycles)) wait_cycles = 0;
    if (!$value$plusargs("fail=%d", fail_column)) fail_column = -1;
    trace = $fopen("train_control.trace", "w");
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 32'hFFFF_FFF0;
    end else begin
      cycle <= cycle + 32'd1;
    end
  end

  assign start = (cycle == 32'd0);
  assign capture_done = (cycle == 32'(wait_cycles + 1025));
  assign snr_ready = 1'b1;
  assign bcast_value = 24'h000100;

  for (genvar l = 0; l < LANES; l++) begin : g_result
    assign lane_result[l] = 24'(l);
  end

  // Pivot fail from a chosen take onwards
  int takes;

  always_ff @(posedge clk) begin
    if (start) begin
      takes <= 0;
      pivot_fail <= 1'b0;
    end else if (pivot_take) begin
      takes <= takes + 1;
      if (takes == fail_column) begin
        pivot_fail <= 1'b1;
      end
    end
  end

  // Collisions on purpose, to see the port checks fail: a sequencer read
  // beside the Nth vector store command, or every lane on one bank in the
  // Nth cycle with more than one lane request
  int   vs_collide_at;
  int   bank_collide_at;
  int   vs_commands;
  int   bank_cycles;
  logic vs_collide;

  initial begin
    if (!$value$plusargs("vs_collide=%d", vs_collide_at)) vs_collide_at = -1;
    if (!$value$plusargs("bank_collide=%d", bank_collide_at)) bank_collide_at = -1;
    vs_commands = 0;
    bank_cycles = 0;
  end

  assign vs_collide = u_train_control.issue_plan.vs_req && (vs_commands == vs_collide_at);

  always @(negedge clk) begin
    if (u_train_control.issue_plan.vs_req) begin
      vs_commands = vs_commands + 1;
    end
    if ($countones(u_train_control.lane_req) > 1) begin
      if (bank_cycles == bank_collide_at) begin
        force u_train_control.lane_bank = {LANES{4'd3}};
      end
      bank_cycles = bank_cycles + 1;
    end else begin
      release u_train_control.lane_bank;
    end
  end

  // Sequencer reads VB + t at offset 2t + 2
  int go_cycle;

  always_ff @(posedge clk) begin
    if (start) begin
      go_cycle <= -1000;
    end else if (sequencer_go) begin
      go_cycle <= int'(cycle);
    end
  end

  always_comb begin
    int offset;
    offset = int'(cycle) - go_cycle;
    sequencer_vs_req = ((offset >= 2) && (offset <= 96) && (offset % 2 == 0)) || vs_collide;
    sequencer_vs_addr = 8'(144 + (offset - 2) / 2);
    sequencer_sent = (offset == 104);
  end

  // Trace
  always_ff @(posedge clk) begin
    if (rst_n && (cycle < 32'h8000_0000)) begin
      for (int l = 0; l < LANES; l++) begin
        if ((lane_op[l] != 3'd0) || lane_first[l] || lane_last[l]) begin
          $fwrite(trace, "OP %0d %0d %0d %0d %0d %0d\n", cycle, l, lane_op[l], lane_first[l], lane_last[l], lane_lag[l]);
        end
        if (lane_req[l]) begin
          $fwrite(trace, "MEM %0d %0d %0d %0d %0d\n", cycle, l, lane_we[l], lane_bank[l], lane_addr[l]);
        end
      end
      if (vs_req) $fwrite(trace, "VS %0d %0d %0d %0d\n", cycle, vs_we, vs_addr, vs_wdata);
      if (bcast_sel != 3'd0) $fwrite(trace, "SEL %0d %0d %0d\n", cycle, bcast_sel, gram_index);
      if (pivot_take) $fwrite(trace, "TAKE %0d %0d\n", cycle, pivot_column0);
      if (pivot_clear) $fwrite(trace, "CLEAR %0d\n", cycle);
      if (rate_we) $fwrite(trace, "RATE %0d\n", cycle);
      if (ff_we) $fwrite(trace, "TAP %0d %0d %0d\n", cycle, ff_index, ff_data);
      if (ff_done) $fwrite(trace, "FFDONE %0d\n", cycle);
      if (sequencer_go) $fwrite(trace, "GO %0d\n", cycle);
      if (snr_sample_valid) $fwrite(trace, "SNR %0d\n", cycle);
      if (snr_finish) $fwrite(trace, "SNRFINISH %0d\n", cycle);
      if (capture_stream) $fwrite(trace, "STREAM %0d %0d\n", cycle, capture_word);
      if (ref_restart) $fwrite(trace, "RESTART %0d\n", cycle);
      if (ref_step) $fwrite(trace, "STEP %0d\n", cycle);
      if (stream_sent) $fwrite(trace, "SENT %0d\n", cycle);
      $fwrite(trace, "PHASE %0d %0d %0d %0d\n", cycle, phase, busy, gram_index);
      if (done && !busy) begin
        $fwrite(trace, "PASS %0d %0d %0d %0d\n", cycles, pivot_latency, done, fail);
        $fclose(trace);
        $finish;
      end
      if (cycle > 32'd40000) begin
        $fclose(trace);
        $fatal(1, "pass did not end");
      end
    end
  end

endmodule
