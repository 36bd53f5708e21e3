// ---------------------------------------------------------------------------
// always_on_tb.sv : register port, bridge and power control testbench
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module always_on_tb;

  // =========================================================================
  // Clocks
  // =========================================================================

  localparam realtime CORE_HALF = 3.225ns;

  realtime reg_half;
  realtime reg_phase;
  int      seed;
  int      drift;

  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    // The register clock drifts against the core clock so that every
    // alignment of the two is met.
    drift     = $urandom_range(0, 200);
    reg_half  = 9.9ns + 0.001ns * drift;
    reg_phase = 0.01ns * $urandom_range(0, 2000);
    $display("seed %0d, clk_reg half period %0.3f ns, phase %0.2f ns", seed, reg_half, reg_phase);
  end

  initial begin
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  initial begin
    #1ps;
    #(reg_phase);
    forever #(reg_half) clk_reg = ~clk_reg;
  end

  // =========================================================================
  // Device under test
  // =========================================================================

  logic        rst_core_n = 1'b0;
  logic        rst_reg_n  = 1'b0;
  logic        rst_trn_n  = 1'b0;
  logic        pwr_iso_en = 1'b1;
  logic        pwr_done;
  logic        reg_req    = 1'b0;
  logic        reg_we     = 1'b0;
  logic [11:0] reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;
  logic [767:0] ff_tap;
  logic [767:0] fb_tap;
  logic [1:0]  tx_pilot_data;
  logic        tx_pilot_valid;
  logic [7:0]  tx_byte_data;
  logic        tx_byte_valid;
  logic [15:0] scan_out;
  logic        trainer_clk;
  logic        trainer_rst_n;
  logic        bridge_req;
  logic        bridge_we;
  logic [7:0]  bridge_addr;
  logic [31:0] bridge_wdata;
  logic        fb_valid;

  // Trainer outputs before the clamps
  logic        model_ack;
  logic [31:0] model_rdata;
  logic        model_ff_we;
  logic [5:0]  model_ff_index;
  logic [15:0] model_ff_data;
  logic        model_fb_we;
  logic        model_rx_rate_we;
  logic [3:0]  model_rx_rate;
  logic        model_tx_rate_we;
  logic [3:0]  model_tx_rate;
  logic [3:0]  model_ff_shift;
  logic        model_pass_start;
  logic        model_ff_done;
  logic        model_fb_header;
  logic        model_fb_good;
  logic        model_stream_sent;

  // While isolated the trainer may be unpowered, so its outputs are noise.
  logic [127:0] noise;

  always @(posedge clk_core) begin
    noise <= {$urandom, $urandom, $urandom, $urandom};
  end

  // In a four-state simulator +unknown makes that noise unknown.
  bit unknown_outputs;

  initial begin
    unknown_outputs = $test$plusargs("unknown");
  end

  function automatic logic [127:0] powered(input logic [127:0] value);
    if (!pwr_iso_en) begin
      return value;
    end
    return unknown_outputs ? 128'bx : noise;
  endfunction

  logic [127:0] trainer_out;

  assign trainer_out = powered({model_fb_header, model_ff_shift, model_ack, model_rdata,
                                model_ff_we, model_ff_index, model_ff_data,
                                model_fb_we, model_ff_index, model_ff_data,
                                model_rx_rate_we, model_rx_rate, model_tx_rate_we, model_tx_rate,
                                model_pass_start, model_ff_done, model_fb_good, model_stream_sent,
                                20'd0});

  always_on u_dut (
    .clk_core               (clk_core),
    .clk_reg                (clk_reg),
    .rst_core_n             (rst_core_n),
    .rst_reg_n              (rst_reg_n),
    .rst_trn_n              (rst_trn_n),
    .pwr_iso_en             (pwr_iso_en),
    .pwr_done               (pwr_done),
    .test_mode              (1'b0),
    .scan_en                (1'b0),
    .reg_req                (reg_req),
    .reg_we                 (reg_we),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_ack                (reg_ack),
    .reg_err                (reg_err),
    .reg_rdata              (reg_rdata),
    .ff_tap                 (ff_tap),
    .fb_tap                 (fb_tap),
    .tx_pilot_data          (tx_pilot_data),
    .tx_pilot_valid         (tx_pilot_valid),
    .tx_byte_data           (tx_byte_data),
    .tx_byte_valid          (tx_byte_valid),
    .scan_out               (scan_out),
    .trainer_clk            (trainer_clk),
    .trainer_rst_n          (trainer_rst_n),
    .trainer_bridge_req     (bridge_req),
    .trainer_bridge_we      (bridge_we),
    .trainer_bridge_addr    (bridge_addr),
    .trainer_bridge_wdata   (bridge_wdata),
    .trainer_fb_valid       (fb_valid),
    .trainer_tx_pilot_data  (trainer_out[1:0]),
    .trainer_tx_pilot_valid (trainer_out[2]),
    .trainer_tx_byte_data   (trainer_out[10:3]),
    .trainer_tx_byte_valid  (trainer_out[11]),
    .trainer_bridge_ack     (trainer_out[112]),
    .trainer_bridge_rdata   (trainer_out[111:80]),
    .trainer_ff_we          (trainer_out[79]),
    .trainer_ff_index       (trainer_out[78:73]),
    .trainer_ff_data        (trainer_out[72:57]),
    .trainer_fb_we          (trainer_out[56]),
    .trainer_fb_index       (trainer_out[55:50]),
    .trainer_fb_data        (trainer_out[49:34]),
    .trainer_rx_rate_we     (trainer_out[33]),
    .trainer_rx_rate        (trainer_out[32:29]),
    .trainer_ff_shift       (trainer_out[116:113]),
    .trainer_tx_rate_we     (trainer_out[28]),
    .trainer_tx_rate        (trainer_out[27:24]),
    .trainer_pass_start     (trainer_out[23]),
    .trainer_ff_done        (trainer_out[22]),
    .trainer_fb_header      (trainer_out[117]),
    .trainer_fb_good        (trainer_out[21]),
    .trainer_stream_sent    (trainer_out[20]),
    .trainer_scan_out       (trainer_out[12:0] ^ trainer_out[125:113])
  );

  // =========================================================================
  // Error count
  // =========================================================================

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endfunction

  // =========================================================================
  // Trainer register model
  // =========================================================================

  logic [31:0] model_mem [256];
  logic        model_pending;
  logic        model_pending_we;
  logic [7:0]  model_pending_addr;
  logic        force_zero = 1'b0;
  logic        forced_ack = 1'b0;

  // Read watch: every value the watched word holds during an access
  logic        watch_active = 1'b0;
  logic [7:0]  watch_addr;
  logic [31:0] watch_data;
  logic        watch_write_done;
  logic [31:0] watch_values [$];

  // Writes issued and performed, to find a write that nobody asked for or
  // one that was repeated
  int          issued_writes [logic [39:0]];
  int          performed_writes [logic [39:0]];

  always_ff @(posedge trainer_clk or negedge trainer_rst_n) begin
    if (!trainer_rst_n) begin
      for (int word = 0; word < 256; word++) begin
        model_mem[word] <= 32'd0;
      end
      model_pending <= 1'b0;
      model_ack     <= 1'b0;
      model_rdata   <= 32'd0;
      forced_ack    <= 1'b0;
      if (watch_active) begin
        watch_values.push_back(32'd0);
      end
    end else begin
      model_ack   <= 1'b0;
      model_rdata <= 32'd0;
      forced_ack  <= 1'b0;
      if (bridge_req) begin
        if (model_pending) begin
          fail("bridge request while the trainer is busy");
        end
        if (bridge_we) begin
          model_mem[bridge_addr] <= bridge_wdata;
          performed_writes[{bridge_addr, bridge_wdata}] += 1;
          if (performed_writes[{bridge_addr, bridge_wdata}] > issued_writes[{bridge_addr, bridge_wdata}]) begin
            fail($sformatf("trainer write 0x%02h = 0x%08h was not issued or was repeated", bridge_addr, bridge_wdata));
          end
          if (watch_active && bridge_addr == watch_addr) begin
            watch_values.push_back(bridge_wdata);
            if (bridge_wdata == watch_data) begin
              watch_write_done <= 1'b1;
            end
          end
        end
        // Answer one or two cycles after the request
        if ($urandom_range(0, 1) == 0) begin
          model_ack   <= 1'b1;
          model_rdata <= bridge_we ? 32'd0 : model_mem[bridge_addr];
          if (force_zero) begin
            model_rdata <= 32'd0;
            forced_ack  <= 1'b1;
          end
        end else begin
          model_pending      <= 1'b1;
          model_pending_we   <= bridge_we;
          model_pending_addr <= bridge_addr;
        end
      end else if (model_pending) begin
        model_pending <= 1'b0;
        model_ack     <= 1'b1;
        model_rdata   <= model_pending_we ? 32'd0 : model_mem[model_pending_addr];
        if (force_zero) begin
          model_rdata <= 32'd0;
          forced_ack  <= 1'b1;
        end
      end
    end
  end

  // =========================================================================
  // Trainer events
  // =========================================================================

  logic [3:0] event_request  = 4'd0;
  logic       header_request = 1'b0;
  logic       tap_writes     = 1'b0;
  logic       rate_request   = 1'b0;

  always_ff @(posedge trainer_clk or negedge trainer_rst_n) begin
    if (!trainer_rst_n) begin
      model_pass_start  <= 1'b0;
      model_ff_done     <= 1'b0;
      model_fb_header   <= 1'b0;
      model_fb_good     <= 1'b0;
      model_stream_sent <= 1'b0;
      model_rx_rate_we  <= 1'b0;
      model_tx_rate_we  <= 1'b0;
      model_ff_we       <= 1'b0;
      model_fb_we       <= 1'b0;
      model_ff_index    <= 6'd0;
      model_ff_data     <= 16'd0;
    end else begin
      {model_pass_start, model_ff_done, model_fb_good, model_stream_sent} <= event_request;
      model_fb_header  <= header_request;
      model_rx_rate_we <= rate_request;
      model_tx_rate_we <= rate_request;
      model_ff_we      <= tap_writes;
      model_fb_we      <= tap_writes;
      model_ff_index   <= 6'($urandom_range(0, 47));
      model_ff_data    <= 16'($urandom);
    end
  end

  assign model_rx_rate  = 4'd5;
  assign model_tx_rate  = 4'd3;
  assign model_ff_shift = 4'hA;

  // Every value that the trainer wrote to each tap
  logic [15:0] tap_values [48][$];

  always @(posedge clk_core) begin
    if (trainer_rst_n && model_ff_we && !pwr_iso_en) begin
      tap_values[model_ff_index].push_back(model_ff_data);
    end
  end

  // A tap changes only to a value that the trainer wrote, and never while
  // the switched reset's second stage blocks writes.
  logic [767:0] ff_tap_before;
  int           tap_changes = 0;
  logic         write_enable_before;

  always @(posedge clk_core) begin
    ff_tap_before       <= ff_tap;
    write_enable_before <= u_dut.write_enable;
  end

  always @(negedge clk_core) begin
    for (int tap = 0; tap < 48; tap++) begin
      // a core reset clears every tap
      if (!rst_core_n) begin
        if (ff_tap[16*tap +: 16] !== 16'h0000) fail($sformatf("tap %0d not cleared by the core reset", tap));
      end else if (ff_tap[16*tap +: 16] !== ff_tap_before[16*tap +: 16]) begin
        if (!write_enable_before) begin
          fail($sformatf("tap %0d written while blocked", tap));
        end
        if (!(ff_tap[16*tap +: 16] inside {tap_values[tap]})) begin
          fail($sformatf("tap %0d took 0x%04h, never written", tap, ff_tap[16*tap +: 16]));
        end
        tap_changes++;
      end
    end
  end

  task automatic trainer_event(input logic [3:0] which);
    @(posedge trainer_clk);
    #1ns;
    event_request = which;
    @(posedge trainer_clk);
    #1ns;
    event_request = 4'd0;
  endtask

  task automatic partner_header();
    @(posedge trainer_clk);
    #1ns;
    header_request = 1'b1;
    @(posedge trainer_clk);
    #1ns;
    header_request = 1'b0;
  endtask

  // Core-side bridge requests, to find an access that is repeated
  int bridge_requests = 0;

  always @(posedge clk_core) begin
    if (bridge_req === 1'b1) begin
      bridge_requests++;
    end
  end

  // =========================================================================
  // Requester
  // =========================================================================

  int  accesses      = 0;
  int  answered_good = 0;
  int  answered_err  = 0;
  int  aborted       = 0;
  bit  hold_traffic  = 1'b0;
  bit  port_resetting = 1'b0;

  task automatic reg_cycle();
    @(posedge clk_reg);
    #1ns;
  endtask

  // One access. Outcome: 0 answered, 1 error, 2 cut by rst_reg_n.
  task automatic access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                        output int outcome, output logic [31:0] rdata);
    int  cycles;
    bit  trainer;
    trainer = addr[11:8] == 4'h1;
    if (trainer && we) begin
      issued_writes[{addr[7:0], wdata}] += 1;
    end
    if (trainer) begin
      watch_addr       = addr[7:0];
      watch_data       = wdata;
      watch_write_done = 1'b0;
      watch_values     = {};
      watch_values.push_back(model_mem[addr[7:0]]);
      watch_active     = 1'b1;
    end
    reg_req   = 1'b1;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    accesses++;
    cycles = 0;
    outcome = 2;
    rdata = 32'd0;
    forever begin
      reg_cycle();
      cycles++;
      if (!rst_reg_n) begin
        aborted++;
        break;
      end
      if (reg_ack) begin
        outcome = reg_err ? 1 : 0;
        rdata = reg_rdata;
        break;
      end
      if (cycles > 400) begin
        fail($sformatf("access to 0x%03h hangs", addr));
        break;
      end
      if (addr[11:8] == 4'h0 && cycles > 3 && rst_reg_n) begin
        // Only ever passed after a reset of the port itself
        if (!port_resetting) begin
          fail($sformatf("always-on access to 0x%03h took %0d cycles", addr, cycles));
        end
      end
    end
    watch_active = 1'b0;

    if (outcome == 2) begin
      reg_req = 1'b0;
      return;
    end

    // The request stays up through the answer cycle
    reg_cycle();
    reg_req = 1'b0;
    if (outcome == 1) begin
      answered_err++;
    end else begin
      answered_good++;
    end
    if ((outcome == 1 || we) && rdata != 32'd0) begin
      fail($sformatf("nonzero read data 0x%08h with an error or a write", rdata));
    end
    if (trainer && outcome == 0) begin
      if (we && !watch_write_done) begin
        fail($sformatf("write to 0x%03h answered without taking effect", addr));
      end
      if (!we && !(rdata inside {watch_values})) begin
        fail($sformatf("read of 0x%03h returned 0x%08h, never held there", addr, rdata));
      end
    end
  endtask

  // Presents the access in the current cycle and drops the request after it
  task automatic checked_access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                                input int expect_outcome, input logic [31:0] expect_data);
    int          outcome;
    logic [31:0] rdata;
    access(we, addr, wdata, outcome, rdata);
    if (outcome != expect_outcome || (outcome == 0 && rdata != expect_data)) begin
      fail($sformatf("access %s 0x%03h: outcome %0d data 0x%08h, expected %0d data 0x%08h",
                     we ? "write" : "read", addr, outcome, rdata, expect_outcome, expect_data));
    end
  endtask

  // Random traffic until stopped
  bit traffic_on = 1'b0;

  task automatic random_access();
    int          outcome;
    logic [31:0] rdata;
    logic [11:0] addr;
    int          kind;
    kind = $urandom_range(0, 9);
    if (kind == 0) begin
      addr = 12'h000 + 12'($urandom_range(0, 3));
    end else if (kind == 1) begin
      addr = 12'h200 + 12'($urandom_range(0, 3583));
    end else begin
      addr = 12'h100 + 12'($urandom_range(0, 7));
    end
    access($urandom_range(0, 1) == 1, addr, $urandom, outcome, rdata);
    if (outcome == 0 && addr == 12'h000 && !reg_we && rdata != 32'h4C54_0001) begin
      fail("AON_ID");
    end
    if (addr >= 12'h200 && outcome == 0) begin
      fail("access outside the map answered without error");
    end
  endtask

  initial begin
    forever begin
      wait (traffic_on && !hold_traffic && rst_reg_n);
      random_access();
      reg_cycle();
    end
  end

  // Idle cycle with the request low
  task automatic idle(input int cycles);
    repeat (cycles) reg_cycle();
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait (!reg_req);
    reg_cycle();
  endtask

  // =========================================================================
  // Port reset watch
  // =========================================================================

  // No access is accepted before the second clk_reg edge after the release.
  int edges_since_release = 100;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      edges_since_release <= 0;
    end else if (edges_since_release < 100) begin
      edges_since_release <= edges_since_release + 1;
    end
  end

  always @(posedge clk_reg) begin
    #0.5ns;
    if (reg_ack && edges_since_release < 3) begin
      fail($sformatf("answer %0d clk_reg edges after the port reset", edges_since_release));
    end
    if (reg_ack && !reg_req) begin
      fail("answer without a request");
    end
  end

  // Once out of reset, no control output is ever unknown
  bit started = 1'b0;

  always @(negedge clk_core) begin
    if (started && $isunknown({reg_ack, reg_err, reg_rdata, pwr_done, fb_valid, trainer_clk, trainer_rst_n,
                               bridge_req, bridge_we, bridge_addr, bridge_wdata,
                               tx_pilot_data, tx_pilot_valid, tx_byte_data, tx_byte_valid, scan_out})) begin
      fail("unknown control output");
    end
  end

  // Clamped outputs stay low while isolated
  always @(negedge clk_core) begin
    if (pwr_iso_en && ({tx_pilot_data, tx_pilot_valid, tx_byte_data, tx_byte_valid} !== '0 || scan_out !== '0
                       || {u_dut.bridge_ack, u_dut.bridge_rdata, u_dut.ff_we, u_dut.fb_we} !== '0
                       || {u_dut.rx_rate_we, u_dut.tx_rate_we, u_dut.pass_start, u_dut.ff_done} !== '0
                       || {u_dut.fb_header, u_dut.fb_good, u_dut.sent} !== '0)) begin
      fail("a clamped output moved while isolated");
    end
  end

  // =========================================================================
  // Resets and power
  // =========================================================================

  task automatic pulse_core_reset();
    rst_core_n = 1'b0;
    repeat (8) @(posedge clk_core);
    #0.7ns;
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_trainer_reset();
    rst_trn_n = 1'b0;
    repeat (8) @(posedge clk_core);
    #1.3ns;
    rst_trn_n = 1'b1;
  endtask

  task automatic pulse_port_reset();
    port_resetting = 1'b1;
    rst_reg_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    #2.1ns;
    rst_reg_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    port_resetting = 1'b0;
  endtask

  task automatic pulse_isolation();
    pwr_iso_en = 1'b1;
    repeat (40) @(posedge clk_core);
    #0.9ns;
    pwr_iso_en = 1'b0;
  endtask

  // Holds traffic from the assertion and frees it in the first clk_reg cycle
  // after the release, so that an access starts there.
  task automatic reset_in_traffic(input int which);
    hold_traffic = 1'b1;
    case (which)
      0: pulse_core_reset();
      1: pulse_port_reset();
      2: pulse_trainer_reset();
      default: pulse_isolation();
    endcase
    @(posedge clk_reg);
    hold_traffic = 1'b0;
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  int  outcome;
  logic [31:0] rdata;

  initial begin
    #100ns;
    pulse_core_reset();
    #50ns;
    rst_reg_n = 1'b1;
    #50ns;
    rst_trn_n = 1'b1;
    #40ns;
    pwr_iso_en = 1'b0;
    idle(10);
    started = 1'b1;

    // Ordinary accesses
    checked_access(1'b0, 12'h000, 32'd0, 0, 32'h4C54_0001);
    reg_cycle();
    checked_access(1'b1, 12'h000, 32'hFFFF_FFFF, 0, 32'd0);
    checked_access(1'b0, 12'h000, 32'd0, 0, 32'h4C54_0001);
    checked_access(1'b0, 12'h0FF, 32'd0, 0, 32'd0);
    checked_access(1'b0, 12'h200, 32'd0, 1, 32'd0);
    checked_access(1'b1, 12'hFFF, 32'd1, 1, 32'd0);
    checked_access(1'b1, 12'h107, 32'h1234_5678, 0, 32'd0);
    checked_access(1'b0, 12'h107, 32'd0, 0, 32'h1234_5678);
    reg_cycle();
    checked_access(1'b1, 12'h1FF, 32'hCAFE_F00D, 0, 32'd0);
    checked_access(1'b0, 12'h1FF, 32'd0, 0, 32'hCAFE_F00D);
    checked_access(1'b0, 12'h107, 32'd0, 0, 32'h1234_5678);
    idle(4);
    checked_access(1'b0, 12'h001, 32'd0, 0, 32'h0000_0000);
    $display("ordinary accesses done, %0d errors", errors);

    // Status flags and pwr_done
    trainer_event(4'b1000);
    trainer_event(4'b0100);
    trainer_event(4'b0010);
    idle(2);
    if (pwr_done) fail("pwr_done before the stream was sent");
    trainer_event(4'b0001);
    idle(2);
    if (!pwr_done) fail("pwr_done missing after the three events");
    idle(12);
    checked_access(1'b0, 12'h001, 32'd0, 0, 32'h0000_0039);
    pwr_iso_en = 1'b1;
    idle(8);
    checked_access(1'b0, 12'h001, 32'd0, 0, 32'h0000_003B);
    checked_access(1'b0, 12'h107, 32'd0, 1, 32'd0);
    rst_trn_n = 1'b0;
    idle(8);
    if (pwr_done) fail("pwr_done high under the switched reset");
    checked_access(1'b0, 12'h001, 32'd0, 0, 32'h0000_003E);
    rst_trn_n = 1'b1;
    idle(4);
    pwr_iso_en = 1'b0;
    idle(12);
    if (pwr_done) fail("pwr_done came back after the restore");
    checked_access(1'b0, 12'h001, 32'd0, 0, 32'h0000_0038);
    // The flags stand from before the restore, so any one event would
    // complete the set. None may before the next start.
    trainer_event(4'b0010);
    idle(2);
    if (pwr_done) fail("pwr_done raised by a good stream before the first start after the restore");
    trainer_event(4'b0001);
    idle(2);
    if (pwr_done) fail("pwr_done raised by the stream sent before the first start after the restore");
    trainer_event(4'b0100);
    idle(2);
    if (pwr_done) fail("pwr_done raised by ff_done before the first start after the restore");
    idle(10);
    checked_access(1'b0, 12'h001, 32'd0, 0, 32'h0000_0038);
    trainer_event(4'b1000);
    idle(12);
    checked_access(1'b0, 12'h001, 32'd0, 0, 32'h0000_0000);
    @(posedge trainer_clk);
    #1ns;
    rate_request = 1'b1;
    @(posedge trainer_clk);
    #1ns;
    rate_request = 1'b0;
    idle(12);
    checked_access(1'b0, 12'h001, 32'd0, 0, 32'h000A_3500);
    $display("status and pwr_done done, %0d errors", errors);

    // Partner headers and fb_valid
    trainer_event(4'b0010);
    idle(2);
    if (!fb_valid) fail("fb_valid missing after a good stream");
    partner_header();
    idle(2);
    if (fb_valid) fail("fb_valid kept over a partner header");
    idle(20);
    checked_access(1'b0, 12'h001, 32'd0, 0, 32'h000A_3500);
    trainer_event(4'b0010);
    idle(2);
    pwr_iso_en = 1'b1;
    idle(8);
    pwr_iso_en = 1'b0;
    idle(8);
    if (!fb_valid) fail("fb_valid cleared while isolated");
    trainer_event(4'b0010);
    trainer_event(4'b0100);
    trainer_event(4'b0001);
    idle(2);
    if (!pwr_done) fail("pwr_done missing after the three events");
    partner_header();
    idle(2);
    if (fb_valid || !pwr_done) fail($sformatf("after a header fb_valid %b, pwr_done %b", fb_valid, pwr_done));
    trainer_event(4'b1000);
    idle(12);
    checked_access(1'b0, 12'h001, 32'd0, 0, 32'h000A_3500);
    $display("partner headers done, %0d errors", errors);

    // Start and ff_done in one cycle
    trainer_event(4'b1100);
    idle(12);
    checked_access(1'b0, 12'h001, 32'd0, 0, 32'h000A_3500);
    trainer_event(4'b0100);
    idle(12);
    checked_access(1'b0, 12'h001, 32'd0, 0, 32'h000A_3508);
    trainer_event(4'b1000);
    idle(12);
    checked_access(1'b0, 12'h001, 32'd0, 0, 32'h000A_3500);
    $display("start with ff_done done, %0d errors", errors);

    // First status read after a port reset
    for (int round = 0; round < 10; round++) begin
      port_resetting = 1'b1;
      rst_reg_n = 1'b0;
      repeat (4) @(posedge clk_reg);
      #(0.3ns + 2.1ns * round);
      rst_reg_n = 1'b1;
      checked_access(1'b0, 12'h001, 32'd0, 0, 32'h000A_3500);
      port_resetting = 1'b0;
      idle(2);
    end
    $display("status after the port reset done, %0d errors", errors);

    // Status copy under a core reset, read seven clk_reg cycles after it
    for (int round = 0; round < 16; round++) begin
      @(posedge trainer_clk);
      #1ns;
      rate_request = 1'b1;
      @(posedge trainer_clk);
      #1ns;
      rate_request = 1'b0;
      trainer_event(4'b0010);
      idle(12);
      checked_access(1'b0, 12'h001, 32'd0, 0, 32'h000A_3510);
      #(0.2ns + 7.3ns * round);
      rst_core_n = 1'b0;
      idle(7);
      checked_access(1'b0, 12'h001, 32'd0, 0, 32'h0000_0004);
      rst_core_n = 1'b1;
      idle(6);
    end
    $display("status under the core reset done, %0d errors", errors);

    // An acknowledged trainer access is never repeated after the core half
    // leaves a core or a port reset, whatever cycle the reset starts in
    for (int which = 0; which < 2; which++) begin
      for (int delay = 0; delay < 24; delay++) begin
        int requests_before;
        checked_access(1'b1, 12'h100, 32'h0000_0040 + delay, 0, 32'd0);
        requests_before = bridge_requests;
        #(delay * 1.7ns);
        if (which == 0) begin
          pulse_core_reset();
        end else begin
          pulse_port_reset();
        end
        idle(20);
        if (bridge_requests != requests_before) begin
          fail($sformatf("CTRL write repeated after the %s reset, delay %0d",
                         which == 0 ? "core" : "port", delay));
        end
      end
    end
    idle(10);
    checked_access(1'b1, 12'h107, 32'h600D_0001, 0, 32'd0);
    reg_cycle();
    checked_access(1'b0, 12'h107, 32'd0, 0, 32'h600D_0001);
    $display("no repeated access after a reset, %0d errors", errors);

    // Each reset and isolation alone in random traffic
    traffic_on = 1'b1;
    for (int round = 0; round < 40; round++) begin
      idle($urandom_range(1, 40));
      reset_in_traffic(round % 4);
    end
    idle(60);
    stop_traffic();
    $display("resets in traffic done, %0d errors", errors);

    // Isolation and the switched and core resets in every cycle of an access
    for (int which = 0; which < 3; which++) begin
      for (int offset = 0; offset < 130; offset++) begin
        logic        we;
        logic [11:0] addr;
        logic [31:0] data;
        we   = offset[0];
        addr = 12'h100 + 12'($urandom_range(0, 7));
        data = $urandom;
        fork
          access(we, addr, data, outcome, rdata);
          begin
            #(offset * 2.3ns);
            case (which)
              0: pulse_isolation();
              1: pulse_trainer_reset();
              default: pulse_core_reset();
            endcase
          end
        join
        reg_cycle();
        // First access after the release: an answer or an error, checked inside
        access(1'b0, addr, 32'd0, outcome, rdata);
        idle(30);
        access(1'b1, addr, data, outcome, rdata);
        if (outcome != 0) fail("write after the release failed");
        reg_cycle();
        checked_access(1'b0, addr, 32'd0, 0, data);
      end
    end
    $display("every cycle of an access done, %0d errors", errors);

    // rst_reg_n in every cycle of an access
    for (int offset = 0; offset < 80; offset++) begin
      logic [11:0] addr;
      logic [31:0] data;
      addr = 12'h100 + 12'($urandom_range(0, 7));
      data = $urandom;
      fork
        access(offset[0], addr, data, outcome, rdata);
        begin
          #(offset * 2.9ns);
          pulse_port_reset();
        end
      join
      wait (rst_reg_n);
      @(posedge clk_reg);
      #1ns;
      access(1'b0, addr, 32'd0, outcome, rdata);
      if (outcome == 2) fail("port reset cut an access after its release");
      idle(10);
      access(1'b1, addr, data, outcome, rdata);
      if (outcome != 0) fail("write after the port reset failed");
      reg_cycle();
      checked_access(1'b0, addr, 32'd0, 0, data);
    end
    $display("port reset in every cycle done, %0d errors", errors);

    // An answer that a clamp forced to zero ends with an error
    for (int trial = 0; trial < 20; trial++) begin
      checked_access(1'b1, 12'h105, 32'hA5A5_0000 + trial, 0, 32'd0);
      reg_cycle();
      force_zero = 1'b1;
      fork
        access(1'b0, 12'h105, 32'd0, outcome, rdata);
        begin
          @(posedge forced_ack);
          @(posedge clk_core);
          #(0.05ns + 0.3ns * trial);
          pwr_iso_en = 1'b1;
        end
      join
      force_zero = 1'b0;
      if (outcome != 1) fail($sformatf("clamped answer ended with outcome %0d data 0x%08h", outcome, rdata));
      idle(10);
      pwr_iso_en = 1'b0;
      idle(10);
    end
    $display("clamped answers done, %0d errors", errors);

    // Tap writes in every cycle through resets and isolation
    tap_writes = 1'b1;
    for (int round = 0; round < 30; round++) begin
      idle($urandom_range(2, 20));
      #($urandom_range(0, 6450) * 1ps);
      case (round % 3)
        0: pulse_trainer_reset();
        1: pulse_isolation();
        default: pulse_core_reset();
      endcase
    end
    idle(10);
    tap_writes = 1'b0;
    if (tap_changes < 100) fail($sformatf("only %0d tap writes seen", tap_changes));
    $display("tap writes done, %0d taps changed, %0d errors", tap_changes, errors);

    $display("accesses %0d: %0d answered, %0d with reg_err, %0d cut by the port reset",
             accesses, answered_good, answered_err, aborted);
    if (errors != 0) begin
      $fatal(1, "FAIL with %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "time-out");
  end

endmodule
