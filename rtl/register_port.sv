// ---------------------------------------------------------------------------
// register_port.sv : register port, always-on registers and trainer bridge
// ---------------------------------------------------------------------------

module register_port (
  // Register clock side
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  // Core clock side, always-on state
  input  logic        clk_core,
  input  logic        core_reset_n,
  input  logic        isolation,
  input  logic        switched_ready,
  input  logic        pwr_done,
  input  logic        ff_valid,
  input  logic        fb_valid,
  input  logic        stream_sent,
  input  logic [3:0]  rx_rate,
  input  logic [3:0]  tx_rate,
  input  logic [3:0]  ff_shift,

  // Core clock side, trainer registers
  output logic        bridge_req,
  output logic        bridge_we,
  output logic [7:0]  bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata
);

  localparam logic [31:0] IDENTITY = 32'h4C54_0001;

  // Longest wait for the trainer's answer, in core cycles
  localparam logic [2:0] ANSWER_TIMEOUT = 3'd7;

  // =========================================================================
  // Register clock resets and status
  // =========================================================================

  logic reg_reset_sync_n;
  logic reg_reset_n;

  synchronizer #(.RESET_VALUE(1'b0)) u_reset_sync (
    .clk      (clk_reg),
    .rst_n    (rst_reg_n),
    .data_in  (1'b1),
    .data_out (reg_reset_sync_n)
  );

  assign reg_reset_n = test_mode ? rst_reg_n : reg_reset_sync_n;

  // Core state seen on clk_reg. The isolation and reset status pass
  // synchronizers as deep as the answer's, so a clamped answer is always
  // followed by its cause within the settle wait.
  logic core_ready_q;
  logic answer_q;
  logic status_toggle_q;
  logic isolation_seen;
  logic switched_seen;
  logic core_ready_seen;
  logic answer_seen;
  logic status_toggle_seen;

  synchronizer #(.RESET_VALUE(1'b0)) u_isolation_sync (
    .clk      (clk_reg),
    .rst_n    (reg_reset_n),
    .data_in  (isolation),
    .data_out (isolation_seen)
  );

  synchronizer #(.RESET_VALUE(1'b1)) u_switched_reset_sync (
    .clk      (clk_reg),
    .rst_n    (reg_reset_n),
    .data_in  (switched_ready),
    .data_out (switched_seen)
  );

  synchronizer #(.RESET_VALUE(1'b0)) u_core_ready_sync (
    .clk      (clk_reg),
    .rst_n    (reg_reset_n),
    .data_in  (core_ready_q),
    .data_out (core_ready_seen)
  );

  synchronizer #(.RESET_VALUE(1'b0)) u_answer_sync (
    .clk      (clk_reg),
    .rst_n    (reg_reset_n),
    .data_in  (answer_q),
    .data_out (answer_seen)
  );

  synchronizer #(.RESET_VALUE(1'b0)) u_status_sync (
    .clk      (clk_reg),
    .rst_n    (reg_reset_n),
    .data_in  (status_toggle_q),
    .data_out (status_toggle_seen)
  );

  // =========================================================================
  // Always-on status copy
  // =========================================================================

  logic [15:0] status_hold_q;
  logic [15:0] status_q;
  logic        status_seen_q;
  logic        status_loaded_q;

  // The copy keeps the free-running clock and its hold mux. A gate that
  // opened in reset would either use the port reset as logic or load the
  // copy on the first edge after it, one edge ahead of the handshake. The
  // port reset empties the copy, so the port accepts no request until the
  // first copy after the reset has been loaded.
  always_ff @(posedge clk_reg or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      status_q        <= 16'd0;
      status_seen_q   <= 1'b0;
      status_loaded_q <= 1'b0;
    end else if (status_toggle_seen != status_seen_q) begin
      status_q        <= status_hold_q;
      status_seen_q   <= status_toggle_seen;
      status_loaded_q <= 1'b1;
    end
  end

  logic [31:0] always_on_data;

  always_comb begin
    always_on_data = 32'd0;
    case (reg_addr[7:0])
      8'h00: always_on_data = IDENTITY;
      8'h01: always_on_data = {12'd0, status_q[15:4], 2'b00, status_q[3:1], ~switched_seen, isolation_seen, status_q[0]};
      default: always_on_data = 32'd0;
    endcase
  end

  // =========================================================================
  // Port state machine
  // =========================================================================

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_DRAIN,
    PORT_PENDING,
    PORT_SETTLE
  } port_state_t;

  port_state_t port_state_q;
  logic        request_q;
  logic [1:0]  settle_count_q;
  logic        reg_ack_q;
  logic        reg_err_q;
  logic [31:0] reg_rdata_q;
  logic [7:0]  address_hold_q;
  logic [31:0] write_data_hold_q;
  logic        write_hold_q;
  logic        answer_error_hold_q;
  logic [31:0] read_data_hold_q;

  logic accept;
  logic always_on_access;
  logic trainer_access;
  logic trainer_blocked;
  logic answered;
  logic send;

  assign accept           = port_state_q == PORT_IDLE && reg_req && !reg_ack_q && status_loaded_q;
  assign always_on_access = reg_addr[11:8] == 4'h0;
  assign trainer_access   = reg_addr[11:8] == 4'h1;
  assign trainer_blocked  = isolation_seen | ~switched_seen;
  assign answered         = answer_seen == request_q;

  // A new trainer access waits for the answer to the last one, even one
  // that already ended with an error, so that the holding registers never
  // change under the core half.
  assign send = !trainer_blocked && core_ready_seen && answered
                && (port_state_q == PORT_DRAIN || (accept && trainer_access));

  always_ff @(posedge clk_reg or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      port_state_q   <= PORT_IDLE;
      request_q      <= 1'b0;
      settle_count_q <= 2'd0;
      reg_ack_q      <= 1'b0;
      reg_err_q      <= 1'b0;
      reg_rdata_q    <= 32'd0;
    end else begin
      reg_ack_q   <= 1'b0;
      reg_err_q   <= 1'b0;
      reg_rdata_q <= 32'd0;

      if (send) begin
        request_q    <= ~request_q;
        port_state_q <= PORT_PENDING;
      end

      case (port_state_q)
        PORT_IDLE: begin
          if (accept) begin
            if (always_on_access) begin
              reg_ack_q   <= 1'b1;
              reg_rdata_q <= reg_we ? 32'd0 : always_on_data;
            end else if (!trainer_access || trainer_blocked) begin
              reg_ack_q <= 1'b1;
              reg_err_q <= 1'b1;
            end else if (!send) begin
              port_state_q <= PORT_DRAIN;
            end
          end
        end

        PORT_DRAIN: begin
          if (trainer_blocked) begin
            reg_ack_q    <= 1'b1;
            reg_err_q    <= 1'b1;
            port_state_q <= PORT_IDLE;
          end
        end

        PORT_PENDING: begin
          if (trainer_blocked || !core_ready_seen) begin
            reg_ack_q    <= 1'b1;
            reg_err_q    <= 1'b1;
            port_state_q <= PORT_IDLE;
          end else if (answered) begin
            settle_count_q <= 2'd0;
            port_state_q   <= PORT_SETTLE;
          end
        end

        PORT_SETTLE: begin
          if (trainer_blocked || !core_ready_seen || !answered) begin
            reg_ack_q    <= 1'b1;
            reg_err_q    <= 1'b1;
            port_state_q <= PORT_IDLE;
          end else if (settle_count_q == 2'd2) begin
            reg_ack_q    <= 1'b1;
            reg_err_q    <= answer_error_hold_q;
            reg_rdata_q  <= (write_hold_q || answer_error_hold_q) ? 32'd0 : read_data_hold_q;
            port_state_q <= PORT_IDLE;
          end else begin
            settle_count_q <= settle_count_q + 2'd1;
          end
        end

        default: port_state_q <= PORT_IDLE;
      endcase
    end
  end

  // Request holding registers, no reset
  always_ff @(posedge clk_reg) begin
    if (send) begin
      address_hold_q    <= reg_addr[7:0];
      write_data_hold_q <= reg_wdata;
      write_hold_q      <= reg_we;
    end
  end

  assign reg_ack   = reg_ack_q;
  assign reg_err   = reg_err_q;
  assign reg_rdata = reg_rdata_q;

  // =========================================================================
  // Core clock reset
  // =========================================================================

  logic port_reset_sync_n;
  logic port_reset_n;
  logic bridge_reset_n;

  // rst_reg_n is sampled on free-running clk_core for assertion as well as
  // release, so the core half's reset asserts at a clk_core edge and can
  // clear bridge_req synchronously. The clk_reg half is already in reset
  // when it asserts, and the clk_reg half's reset clears request_q no
  // earlier than the pin falls, so the request bit's extra stage below
  // keeps a request toggled by that reset from being taken.
  synchronizer #(.RESET_VALUE(1'b0)) u_core_reset_sync (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .data_in  (rst_reg_n),
    .data_out (port_reset_sync_n)
  );

  assign port_reset_n   = test_mode ? rst_reg_n : port_reset_sync_n;
  assign bridge_reset_n = core_reset_n & port_reset_n;

  // =========================================================================
  // Core half of the bridge
  // =========================================================================

  logic request_sync;
  logic request_seen;
  logic status_ack_seen;

  synchronizer #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk      (clk_core),
    .rst_n    (bridge_reset_n),
    .data_in  (request_q),
    .data_out (request_sync)
  );

  // One stage after the synchronizer: a request bit that rst_reg_n's
  // clk_reg reset changes reaches new_request no earlier than the core
  // half's reset, even when the reset's first stage resolves a cycle late.
  always_ff @(posedge clk_core or negedge bridge_reset_n) begin
    if (!bridge_reset_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  // The status handshake is reset by the port reset alone, so it keeps
  // copying the always-on state, cleared, while rst_core_n is asserted.
  synchronizer #(.RESET_VALUE(1'b0)) u_status_ack_sync (
    .clk      (clk_core),
    .rst_n    (port_reset_n),
    .data_in  (status_seen_q),
    .data_out (status_ack_seen)
  );

  logic [1:0]  warmup_q;
  logic        request_taken_q;
  logic        core_busy_q;
  logic [2:0]  answer_timer_q;
  logic        bridge_req_q;
  logic        core_write_q;
  logic [7:0]  core_address_q;
  logic [31:0] core_write_data_q;
  logic        trainer_down;
  logic        new_request;

  assign trainer_down = isolation | ~switched_ready;
  assign new_request  = core_ready_q && !core_busy_q && request_seen != request_taken_q;

  // Until the request synchronizer has settled after a reset, the core half
  // adopts the port's sequence bit instead of taking it as a request.
  always_ff @(posedge clk_core or negedge bridge_reset_n) begin
    if (!bridge_reset_n) begin
      warmup_q     <= 2'd0;
      core_ready_q <= 1'b0;
    end else if (!core_ready_q) begin
      warmup_q     <= warmup_q + 2'd1;
      core_ready_q <= warmup_q == 2'd3;
    end
  end

  always_ff @(posedge clk_core or negedge bridge_reset_n) begin
    if (!bridge_reset_n) begin
      request_taken_q     <= 1'b0;
      answer_q            <= 1'b0;
      core_busy_q         <= 1'b0;
      answer_timer_q      <= 3'd0;
    end else begin
      if (!core_ready_q) begin
        request_taken_q <= request_seen;
        answer_q        <= request_seen;
      end

      // Take the request, or refuse it at once while the trainer is down
      if (new_request) begin
        request_taken_q <= request_seen;
        answer_timer_q  <= 3'd0;
        if (trainer_down) begin
          answer_q <= request_seen;
        end else begin
          core_busy_q <= 1'b1;
        end
      end

      // Every request taken is answered, so that the sequence bits agree
      if (core_busy_q) begin
        answer_timer_q <= answer_timer_q + 3'd1;
        if (bridge_ack) begin
          answer_q            <= request_taken_q;
          core_busy_q         <= 1'b0;
        end else if (trainer_down || answer_timer_q == ANSWER_TIMEOUT) begin
          answer_q            <= request_taken_q;
          core_busy_q         <= 1'b0;
        end
      end
    end
  end

  // The request word, read by the trainer registers, which rst_reg_n does
  // not reset. The port reset clears bridge_req at a clk_core edge, on a
  // timed path, and the address and data under it are cleared by
  // rst_core_n alone, whose reset the trainer registers share. The timer
  // follows no path from a clear pin through a flop, so an asynchronous
  // clear here could tear a request at the next edge.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      bridge_req_q      <= 1'b0;
      core_write_q      <= 1'b0;
      core_address_q    <= 8'd0;
      core_write_data_q <= 32'd0;
    end else begin
      bridge_req_q <= port_reset_n & new_request & ~trainer_down;
      if (new_request) begin
        core_write_q      <= write_hold_q;
        core_address_q    <= address_hold_q;
        core_write_data_q <= write_data_hold_q;
      end
    end
  end

  // The error bit of the answer, read on clk_reg in the settle wait. It is
  // reset by the port reset alone, whose clk_reg readers are then already
  // in reset: an asynchronous set by rst_core_n could land inside a clk_reg
  // edge that samples it with the read data. An answer that rst_core_n
  // forces is refused by the port through core_ready_seen (section 2.2 of
  // the Interface).
  always_ff @(posedge clk_core or negedge port_reset_n) begin
    if (!port_reset_n) begin
      answer_error_hold_q <= 1'b1;
    end else if (new_request && trainer_down) begin
      answer_error_hold_q <= 1'b1;
    end else if (core_busy_q && bridge_ack) begin
      answer_error_hold_q <= trainer_down;
    end else if (core_busy_q && (trainer_down || answer_timer_q == ANSWER_TIMEOUT)) begin
      answer_error_hold_q <= 1'b1;
    end
  end

  // Answer holding register, no reset
  logic read_data_clk;

  clock_gate u_read_data_gate (
    .clk         (clk_core),
    .enable      (core_busy_q & bridge_ack),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data_hold_q <= bridge_rdata;
  end

  assign bridge_req   = bridge_req_q;
  assign bridge_we    = core_write_q;
  assign bridge_addr  = core_address_q;
  assign bridge_wdata = core_write_data_q;

  // =========================================================================
  // Core half of the status copy
  // =========================================================================

  // The hold gate is open from the reset on, so the first edge after it
  // loads the status and sends the first toggle.
  logic status_hold_clk;

  clock_gate u_status_hold_gate (
    .clk         (clk_core),
    .enable      (status_toggle_q ~^ status_ack_seen),
    .test_enable (scan_en),
    .gated_clk   (status_hold_clk)
  );

  always_ff @(posedge status_hold_clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      status_hold_q <= 16'd0;
    end else begin
      status_hold_q <= {ff_shift, tx_rate, rx_rate, stream_sent, fb_valid, ff_valid, pwr_done};
    end
  end

  always_ff @(posedge clk_core or negedge port_reset_n) begin
    if (!port_reset_n) begin
      status_toggle_q <= 1'b0;
    end else if (status_toggle_q == status_ack_seen) begin
      status_toggle_q <= ~status_toggle_q;
    end
  end

endmodule
