// ---------------------------------------------------------------------------
// train_control.sv : phase sequencer and command schedule of the pass
// ---------------------------------------------------------------------------

module train_control #(
  parameter int LANES = 14
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Pass control and status
  input  logic                   start,
  output logic                   pass_start,
  output logic                   busy,
  output logic                   done,
  output logic                   fail,
  output logic [3:0]             phase,
  output logic [31:0]            cycles,
  output logic [7:0]             pivot_latency,
  output logic                   ff_done,
  output logic                   stream_sent,
  output logic                   pass_late,

  // Lane commands
  output logic [LANES-1:0]       lane_wake,
  output logic [LANES-1:0][2:0]  lane_op,
  output logic [LANES-1:0]       lane_first,
  output logic [LANES-1:0]       lane_last,
  output logic [LANES-1:0][5:0]  lane_lag,
  input  logic [LANES-1:0][23:0] lane_result,

  // Crossbar requests
  output logic [LANES-1:0]       lane_req_next,
  output logic [LANES-1:0]       lane_req,
  output logic [LANES-1:0]       lane_we,
  output logic [LANES-1:0][3:0]  lane_bank,
  output logic [LANES-1:0][7:0]  lane_addr,

  // Broadcast and pivot unit
  output logic [2:0]             bcast_sel,
  input  logic [23:0]            bcast_value,
  output logic                   pivot_clear,
  output logic                   pivot_take,
  output logic                   pivot_column0,
  input  logic                   pivot_fail,

  // Vector store port
  output logic                   vs_req,
  output logic                   vs_we,
  output logic [7:0]             vs_addr,
  output logic [31:0]            vs_wdata,
  input  logic                   sequencer_vs_req,
  input  logic [7:0]             sequencer_vs_addr,

  // Front-end units
  output logic                   capture_arm,
  input  logic                   capture_done,
  output logic                   capture_stream,
  output logic [8:0]             capture_word,
  output logic                   pilot_start,
  output logic                   ref_restart,
  output logic                   ref_step,
  output logic [5:0]             gram_index,
  output logic                   snr_clear,
  output logic                   snr_sample_valid,
  output logic                   snr_finish,
  input  logic                   snr_ready,
  output logic                   sequencer_go,
  input  logic                   sequencer_sent,

  // Tap store and receive rate
  output logic                   ff_we,
  output logic [5:0]             ff_index,
  output logic [15:0]            ff_data,
  output logic                   rate_we
);

  // =========================================================================
  // Codes and memory map
  // =========================================================================

  localparam int ROUNDS = (48 + LANES - 1) / LANES;

  localparam logic [3:0] PHASE_IDLE            = 4'd0;
  localparam logic [3:0] PHASE_CAPTURE         = 4'd1;
  localparam logic [3:0] PHASE_CORRELATE       = 4'd2;
  localparam logic [3:0] PHASE_GRAM            = 4'd3;
  localparam logic [3:0] PHASE_FACTOR_GRAM     = 4'd4;
  localparam logic [3:0] PHASE_FORWARD_GRAM    = 4'd5;
  localparam logic [3:0] PHASE_BACK_GRAM       = 4'd6;
  localparam logic [3:0] PHASE_COPY_H          = 4'd7;
  localparam logic [3:0] PHASE_FORM_A          = 4'd8;
  localparam logic [3:0] PHASE_FACTOR_A        = 4'd9;
  localparam logic [3:0] PHASE_FORWARD_A       = 4'd10;
  localparam logic [3:0] PHASE_BACK_A          = 4'd11;
  localparam logic [3:0] PHASE_FEEDBACK        = 4'd12;
  localparam logic [3:0] PHASE_TAPS            = 4'd13;
  localparam logic [3:0] PHASE_STREAM          = 4'd14;

  localparam logic [2:0] OP_NOP                = 3'd0;
  localparam logic [2:0] OP_MSUB               = 3'd1;
  localparam logic [2:0] OP_MADD               = 3'd2;
  localparam logic [2:0] OP_ADDA               = 3'd3;
  localparam logic [2:0] OP_ADDB               = 3'd4;
  localparam logic [2:0] OP_SCALE              = 3'd5;
  localparam logic [2:0] OP_CORR               = 3'd6;
  localparam logic [2:0] OP_ADDBQ              = 3'd7;

  localparam logic [2:0] SOURCE_ROW            = 3'd1;
  localparam logic [2:0] SOURCE_VS             = 3'd2;
  localparam logic [2:0] SOURCE_CAPTURE        = 3'd3;
  localparam logic [2:0] SOURCE_GRAM           = 3'd4;
  localparam logic [2:0] SOURCE_RHO            = 3'd5;
  localparam logic [2:0] SOURCE_S2F            = 3'd6;
  localparam logic [2:0] SOURCE_VS_SHIFTED     = 3'd7;

  localparam logic [7:0] WORD_ROW              = 8'd0;
  localparam logic [7:0] WORD_PIV              = 8'd48;
  localparam logic [7:0] WORD_VA               = 8'd96;
  localparam logic [7:0] WORD_COPY             = 8'd128;
  localparam logic [7:0] WORD_VB               = 8'd144;
  localparam logic [7:0] WORD_VH               = 8'd192;

  localparam logic [3:0]  LANE_COUNT           = 4'(LANES);
  localparam logic [5:0]  LANE_STRIDE          = 6'(LANES);
  localparam logic [12:0] CORRELATE_LAST       = 13'(512 * ROUNDS + 10 + LANES);
  localparam logic [12:0] ROUND_LAST           = 13'(57 + LANES);
  localparam logic [12:0] FORM_LAST            = 13'd105;

  // The schedule below runs this many cycles ahead of the issue cycle, so
  // that each lane's request leaves from registers of its own.
  localparam logic [12:0] LEAD                 = 13'd3;

  function automatic logic [3:0] lanes_for(input logic [5:0] rows_left);
    if (rows_left > LANE_STRIDE) begin
      lanes_for = LANE_COUNT;
    end else begin
      lanes_for = rows_left[3:0];
    end
  endfunction

  // Lanes of a round whose index lies below the span
  function automatic logic [3:0] lanes_below(input logic [6:0] span, input logic [3:0] limit);
    if (span[6]) begin
      lanes_below = 4'd0;
    end else if (span > {3'd0, limit}) begin
      lanes_below = limit;
    end else begin
      lanes_below = span[3:0];
    end
  endfunction

  function automatic logic [7:0] row_base(input logic [1:0] band);
    if (band[1]) begin
      row_base = 8'd48;
    end else if (band[0]) begin
      row_base = 8'd16;
    end else begin
      row_base = 8'd0;
    end
  endfunction

  // =========================================================================
  // Command record
  // =========================================================================

  typedef struct packed {
    logic [2:0] op;
    logic       first;
    logic       last;
    logic [3:0] enable_count;
    logic [3:0] active_count;
    logic       single;
    logic [3:0] select;
    logic [5:0] lag;
  } command_t;

  typedef struct packed {
    logic       mem_req;
    logic       mem_we;
    logic       mem_vector;
    logic       mem_use_row;
    logic       mem_descend;
    logic [5:0] mem_rowbase;
    logic [7:0] mem_col;
    logic [3:0] mem_count;
  } request_t;

  typedef struct packed {
    command_t   command;
    logic [2:0] sel;
    logic [5:0] gram_index;
    logic       vs_req;
    logic       vs_we;
    logic [7:0] vs_addr;
    logic       vs_from_lane;
    logic [3:0] vs_lane;
    logic       copy;
    logic [7:0] copy_addr;
    logic       take;
    logic       column0;
    logic       tap;
    logic [5:0] tap_index;
    logic       rate_write;
    logic       go;
    logic       taps_stored;
    logic       finish;
    logic       failed;
    logic       diagonal;
    logic       column_write;
  } plan_t;

  // =========================================================================
  // Schedule counters
  // =========================================================================

  logic [3:0]  state;
  logic [12:0] offset;
  logic [5:0]  column;
  logic [5:0]  rowbase;
  logic [5:0]  rows;
  logic [3:0]  step;
  logic [5:0]  row;
  logic [5:0]  dot_last;
  logic        tail;
  logic        leading;
  logic        issuing;
  logic        writing;
  logic [5:0]  write_column;
  logic [5:0]  write_rowbase;
  logic [5:0]  write_rows;

  logic [3:0]  next_state;
  logic [12:0] next_offset;
  logic [5:0]  next_column;
  logic [5:0]  next_rowbase;
  logic [5:0]  next_rows;
  logic [3:0]  next_step;
  logic [5:0]  next_row;
  logic [5:0]  next_dot_last;
  logic        next_tail;
  logic        next_leading;
  logic        next_issuing;
  logic        next_writing;
  logic [5:0]  next_write_column;
  logic [5:0]  next_write_rowbase;
  logic [5:0]  next_write_rows;

  request_t    request_next;
  request_t    request;
  plan_t       plan_next;
  plan_t       plan;

  logic        entering;
  logic        advance;
  logic [3:0]  following;
  logic [3:0]  count;
  logic [3:0]  write_count;
  logic [8:0]  word;
  logic [8:0]  result_slot;
  logic [7:0]  result_lane;
  logic [5:0]  element;
  logic [3:0]  reach;
  logic [5:0]  half;
  logic [3:0]  form_reach;
  logic [3:0]  form_writers;
  logic        equalizer;
  logic        task_done;

  assign entering = capture_done && (state == PHASE_CAPTURE);
  assign following = state + 4'd1;
  assign count = lanes_for(rows);
  assign write_count = lanes_for(write_rows);
  assign word = offset[8:0];
  assign equalizer = (state == PHASE_FORWARD_A) || (state == PHASE_BACK_A);

  // Feedback rounds: lanes below reach still have a product to add
  assign element = 6'd47 - offset[5:0];
  assign reach = lanes_below({1'b0, rows} - {1'b0, element}, count);

  // Matrix rounds: step u reads at offset 2u + 2, its write follows at 2u + 13
  assign half = offset[6:1];
  assign form_reach = lanes_below({1'b0, half} - {1'b0, rowbase}, count);
  assign form_writers = lanes_below({1'b0, half} - {1'b0, rowbase} - 7'd4, count);

  assign result_slot = word - 9'd10;
  assign result_lane = offset[7:0] - 8'd58;

  always_comb begin
    next_state = state;
    next_offset = offset + 13'd1;
    next_column = column;
    next_rowbase = rowbase;
    next_rows = rows;
    next_step = step;
    next_row = row;
    next_dot_last = dot_last;
    next_tail = tail;
    next_leading = leading;
    next_issuing = issuing;
    next_writing = writing;
    next_write_column = write_column;
    next_write_rowbase = write_rowbase;
    next_write_rows = write_rows;
    request_next = '0;
    plan_next = '0;
    advance = 1'b0;
    task_done = 1'b0;

    case (state)
      PHASE_CAPTURE: begin
        next_offset = offset;

        // The schedule joins CORRELATE at its lead, beside the stream counter
        if (entering) begin
          next_state = PHASE_CORRELATE;
          next_offset = LEAD;
          next_rowbase = 6'd0;
          next_rows = 6'd48;
        end
      end

      PHASE_CORRELATE: begin
        // Results of the previous round
        if ((offset[12:9] != 4'd0) && (word >= 9'd10) && (result_slot < {5'd0, count})) begin
          plan_next.vs_req = 1'b1;
          plan_next.vs_we = 1'b1;
          plan_next.vs_addr = WORD_VA + {2'd0, rowbase} + result_slot[7:0];
          plan_next.vs_from_lane = 1'b1;
          plan_next.vs_lane = result_slot[3:0];
        end
        if ((offset[12:9] != 4'd0) && (word == 9'd511)) begin
          if (rows > LANE_STRIDE) begin
            next_rowbase = rowbase + LANE_STRIDE;
            next_rows = rows - LANE_STRIDE;
          end else begin
            next_rows = 6'd0;
          end
        end
        if (offset == CORRELATE_LAST) begin
          advance = 1'b1;
        end
      end

      PHASE_GRAM: begin
        // Diagonal issues
        if (issuing) begin
          plan_next.command.op = OP_ADDB;
          plan_next.command.first = 1'b1;
          plan_next.command.last = 1'b1;
          plan_next.command.enable_count = count;
          plan_next.command.active_count = count;
          plan_next.gram_index = column;
          plan_next.sel = SOURCE_GRAM;
          if (rows > LANE_STRIDE) begin
            next_rowbase = rowbase + LANE_STRIDE;
            next_rows = rows - LANE_STRIDE;
          end else if (column == 6'd47) begin
            next_issuing = 1'b0;
          end else begin
            next_column = column + 6'd1;
            next_rowbase = column + 6'd1;
            next_rows = 6'd47 - column;
          end
        end

        // Writes, eleven cycles behind the issues
        if (writing) begin
          request_next.mem_req = 1'b1;
          request_next.mem_we = 1'b1;
          request_next.mem_use_row = 1'b1;
          request_next.mem_rowbase = write_rowbase;
          request_next.mem_col = 8'd0 - {2'd0, write_column};
          request_next.mem_count = write_count;
          if (write_rows > LANE_STRIDE) begin
            next_write_rowbase = write_rowbase + LANE_STRIDE;
            next_write_rows = write_rows - LANE_STRIDE;
          end else if (write_column == 6'd47) begin
            advance = 1'b1;
          end else begin
            next_write_column = write_column + 6'd1;
            next_write_rowbase = write_column + 6'd1;
            next_write_rows = 6'd47 - write_column;
          end
        end

        if (offset == 13'd10) begin
          next_writing = 1'b1;
        end
      end

      PHASE_FORM_A: begin
        plan_next.command.enable_count = count;

        // Noise term on the diagonal, lane 0 of round 0
        if (offset == 13'd0) begin
          plan_next.sel = SOURCE_S2F;
          plan_next.command.op = OP_ADDB;
          plan_next.command.first = 1'b1;
          plan_next.command.last = 1'b1;
          plan_next.command.active_count = (rowbase == 6'd0) ? 4'd1 : 4'd0;
        end

        // Step u = half - 1: hq[u] times the copy of hq[u - d]
        if (!offset[0] && (half >= 6'd1) && (half <= 6'd47)) begin
          plan_next.sel = SOURCE_VS;
          plan_next.vs_req = 1'b1;
          plan_next.vs_addr = WORD_VH + {2'd0, half} - 8'd1;
          plan_next.command.op = OP_MADD;
          plan_next.command.last = 1'b1;
          plan_next.command.active_count = form_reach;
          request_next.mem_req = 1'b1;
          request_next.mem_vector = 1'b1;
          request_next.mem_use_row = 1'b1;
          request_next.mem_descend = 1'b1;
          request_next.mem_rowbase = rowbase;
          request_next.mem_col = {2'd0, half} - 8'd1;
          request_next.mem_count = form_reach;
        end

        // Writes of step half - 6
        if (offset[0] && (half >= 6'd5)) begin
          request_next.mem_req = 1'b1;
          request_next.mem_we = 1'b1;
          request_next.mem_rowbase = rowbase + 6'd52 - half;
          request_next.mem_col = 8'd52 - {2'd0, half};
          request_next.mem_count = form_writers;
        end

        if (offset == FORM_LAST) begin
          next_offset = 13'd0;
          if (rows > LANE_STRIDE) begin
            next_rowbase = rowbase + LANE_STRIDE;
            next_rows = rows - LANE_STRIDE;
          end else begin
            advance = 1'b1;
          end
        end
      end

      PHASE_FACTOR_GRAM, PHASE_FACTOR_A: begin
        request_next.mem_rowbase = rowbase;
        request_next.mem_count = count;
        plan_next.command.enable_count = count;
        plan_next.command.active_count = count;
        if (!tail) begin
          // Dot product over the columns left of j
          request_next.mem_req = 1'b1;
          request_next.mem_col = offset[7:0];
          plan_next.command.op = OP_MSUB;
          plan_next.command.first = (offset == 13'd0);
          if (leading) begin
            plan_next.sel = SOURCE_ROW;
            plan_next.copy = 1'b1;
            plan_next.copy_addr = WORD_ROW + offset[7:0];
          end else begin
            plan_next.sel = SOURCE_VS;
            plan_next.vs_req = 1'b1;
            plan_next.vs_addr = WORD_ROW + offset[7:0];
          end
          if (offset[5:0] == dot_last) begin
            next_tail = 1'b1;
            next_offset = 13'd0;
          end
        end else begin
          if (offset == 13'd0) begin
            request_next.mem_req = 1'b1;
            request_next.mem_col = {2'd0, column};
            plan_next.command.op = OP_ADDA;
            plan_next.command.first = (column == 6'd0);
            plan_next.command.last = 1'b1;
            plan_next.diagonal = leading;
          end
          if (leading && (offset == 13'd11)) begin
            plan_next.take = 1'b1;
            plan_next.column0 = (column == 6'd0);
          end
          if (leading && (offset == 13'd19)) begin
            plan_next.command.op = OP_SCALE;
            plan_next.command.first = 1'b1;
            plan_next.command.last = 1'b1;
            plan_next.sel = SOURCE_RHO;
            plan_next.copy = 1'b1;
            plan_next.copy_addr = WORD_PIV + {2'd0, column};
          end
          if (!leading && (offset == 13'd5)) begin
            plan_next.command.op = OP_SCALE;
            plan_next.command.first = 1'b1;
            plan_next.command.last = 1'b1;
            plan_next.sel = SOURCE_VS;
            plan_next.vs_req = 1'b1;
            plan_next.vs_addr = WORD_PIV + {2'd0, column};
          end
          if (offset == (leading ? 13'd30 : 13'd16)) begin
            request_next.mem_req = 1'b1;
            request_next.mem_we = 1'b1;
            request_next.mem_col = {2'd0, column};
            plan_next.column_write = leading;
            task_done = 1'b1;
          end
        end

        // Next group, next column or end of the factorization
        if (task_done) begin
          next_offset = 13'd0;
          if (rows > LANE_STRIDE) begin
            next_rowbase = rowbase + LANE_STRIDE;
            next_rows = rows - LANE_STRIDE;
            next_leading = 1'b0;
            next_tail = (column == 6'd0);
          end else if (column != 6'd47) begin
            next_column = column + 6'd1;
            next_rowbase = column + 6'd1;
            next_rows = 6'd47 - column;
            next_leading = 1'b1;
            next_tail = 1'b0;
            next_dot_last = column;
          end else if (pivot_fail) begin
            next_state = PHASE_IDLE;
            plan_next.finish = 1'b1;
            plan_next.failed = 1'b1;
          end else begin
            advance = 1'b1;
          end
        end
      end

      PHASE_FORWARD_GRAM, PHASE_FORWARD_A: begin
        if (leading) begin
          // Lockstep part of a block
          request_next.mem_req = 1'b1;
          request_next.mem_rowbase = rowbase;
          request_next.mem_col = offset[7:0];
          request_next.mem_count = count;
          plan_next.command.op = OP_MSUB;
          plan_next.command.first = (offset == 13'd0);
          plan_next.command.enable_count = count;
          plan_next.command.active_count = count;
          plan_next.sel = SOURCE_VS;
          plan_next.vs_req = 1'b1;
          plan_next.vs_addr = WORD_VB + offset[7:0];
          if (offset[5:0] == dot_last) begin
            next_leading = 1'b0;
            next_tail = 1'b1;
            next_offset = 13'd0;
          end
        end else begin
          plan_next.command.single = 1'b1;
          plan_next.command.select = step;
          if (!tail) begin
            // Row b+s alone, columns b .. b+s-1
            request_next.mem_req = 1'b1;
            request_next.mem_rowbase = rowbase;
            request_next.mem_col = {2'd0, rowbase} + offset[7:0];
            plan_next.command.op = OP_MSUB;
            plan_next.command.first = (rowbase == 6'd0) && (offset == 13'd0);
            plan_next.sel = SOURCE_VS;
            plan_next.vs_req = 1'b1;
            plan_next.vs_addr = WORD_VB + {2'd0, rowbase} + offset[7:0];
            if (offset[5:0] == dot_last) begin
              next_tail = 1'b1;
              next_offset = 13'd0;
            end
          end else begin
            if (offset == 13'd0) begin
              plan_next.command.first = (rowbase == 6'd0) && (step == 4'd0);
              plan_next.command.last = 1'b1;
              if (!(equalizer && (row == 6'd47))) begin
                plan_next.sel = SOURCE_VS;
                plan_next.vs_req = 1'b1;
                if (equalizer) begin
                  plan_next.command.op = OP_ADDBQ;
                  plan_next.vs_addr = WORD_VH + 8'd46 - {2'd0, row};
                end else begin
                  plan_next.command.op = OP_ADDB;
                  plan_next.sel = SOURCE_VS_SHIFTED;
                  plan_next.vs_addr = WORD_VA + {2'd0, row};
                end
              end
            end
            if (offset == 13'd5) begin
              plan_next.command.op = OP_SCALE;
              plan_next.command.first = 1'b1;
              plan_next.command.last = 1'b1;
              plan_next.sel = SOURCE_VS;
              plan_next.vs_req = 1'b1;
              plan_next.vs_addr = WORD_PIV + {2'd0, row};
            end
            if (offset == 13'd16) begin
              plan_next.vs_req = 1'b1;
              plan_next.vs_we = 1'b1;
              plan_next.vs_addr = WORD_VB + {2'd0, row};
              plan_next.vs_from_lane = 1'b1;
              plan_next.vs_lane = step;
              next_offset = 13'd0;
              if ((step + 4'd1) < count) begin
                next_step = step + 4'd1;
                next_row = row + 6'd1;
                next_tail = 1'b0;
                next_dot_last = {2'd0, step};
              end else if (rows > LANE_STRIDE) begin
                next_rowbase = rowbase + LANE_STRIDE;
                next_rows = rows - LANE_STRIDE;
                next_leading = 1'b1;
                next_tail = 1'b0;
                next_step = 4'd0;
                next_row = rowbase + LANE_STRIDE;
                next_dot_last = rowbase + LANE_STRIDE - 6'd1;
              end else begin
                advance = 1'b1;
              end
            end
          end
        end
      end

      PHASE_BACK_GRAM, PHASE_BACK_A: begin
        plan_next.command.single = 1'b1;
        plan_next.command.select = 4'd0;
        if (!tail) begin
          // Rows below i, k = 47 down to i+1
          request_next.mem_req = 1'b1;
          request_next.mem_rowbase = 6'd47 - offset[5:0];
          request_next.mem_col = {2'd0, column};
          plan_next.command.op = OP_MSUB;
          plan_next.command.first = (offset == 13'd0);
          plan_next.sel = SOURCE_VS;
          plan_next.vs_req = 1'b1;
          plan_next.vs_addr = (equalizer ? WORD_VA : WORD_VH) + 8'd47 - offset[7:0];
          if (offset[5:0] == dot_last) begin
            next_tail = 1'b1;
            next_offset = 13'd0;
          end
        end else begin
          if (offset == 13'd0) begin
            plan_next.command.op = OP_ADDB;
            plan_next.command.first = (column == 6'd47);
            plan_next.command.last = 1'b1;
            plan_next.sel = SOURCE_VS;
            plan_next.vs_req = 1'b1;
            plan_next.vs_addr = WORD_VB + {2'd0, column};
          end
          if (offset == 13'd5) begin
            plan_next.command.op = OP_SCALE;
            plan_next.command.first = 1'b1;
            plan_next.command.last = 1'b1;
            plan_next.sel = SOURCE_VS;
            plan_next.vs_req = 1'b1;
            plan_next.vs_addr = WORD_PIV + {2'd0, column};
          end
          if (offset == 13'd16) begin
            plan_next.vs_req = 1'b1;
            plan_next.vs_we = 1'b1;
            plan_next.vs_addr = (equalizer ? WORD_VA : WORD_VH) + {2'd0, column};
            plan_next.vs_from_lane = 1'b1;
            plan_next.vs_lane = 4'd0;
            next_offset = 13'd0;
            if (column == 6'd0) begin
              advance = 1'b1;
            end else begin
              next_column = column - 6'd1;
              next_tail = 1'b0;
              next_dot_last = 6'd47 - column;
            end
          end
        end
      end

      PHASE_COPY_H: begin
        if (offset <= 13'd47) begin
          plan_next.sel = SOURCE_VS;
          plan_next.vs_req = 1'b1;
          plan_next.vs_addr = WORD_VH + offset[7:0];
          plan_next.command.op = OP_ADDB;
          plan_next.command.first = 1'b1;
          plan_next.command.last = 1'b1;
          plan_next.command.enable_count = LANE_COUNT;
          plan_next.command.active_count = LANE_COUNT;
        end
        if (offset >= 13'd11) begin
          request_next.mem_req = 1'b1;
          request_next.mem_we = 1'b1;
          request_next.mem_vector = 1'b1;
          request_next.mem_col = offset[7:0] - 8'd11;
          request_next.mem_count = LANE_COUNT;
        end
        if (offset == 13'd58) begin
          advance = 1'b1;
        end
      end

      PHASE_FEEDBACK: begin
        if (offset <= 13'd47) begin
          plan_next.sel = SOURCE_VS;
          plan_next.vs_req = 1'b1;
          plan_next.vs_addr = WORD_VA + offset[7:0];
          request_next.mem_req = 1'b1;
          request_next.mem_vector = 1'b1;
          request_next.mem_use_row = 1'b1;
          request_next.mem_rowbase = rowbase;
          request_next.mem_col = {2'd0, element};
          request_next.mem_count = reach;
          plan_next.command.op = OP_MADD;
          plan_next.command.first = (offset == 13'd0);
          plan_next.command.last = (offset == 13'd47);
          plan_next.command.enable_count = count;
          plan_next.command.active_count = reach;
        end

        // Results one lane at a time
        if ((offset >= 13'd58) && (result_lane < {4'd0, count})) begin
          plan_next.vs_req = 1'b1;
          plan_next.vs_we = 1'b1;
          plan_next.vs_addr = WORD_VB + {2'd0, rowbase} + result_lane;
          plan_next.vs_from_lane = 1'b1;
          plan_next.vs_lane = result_lane[3:0];
        end

        if (offset == ROUND_LAST) begin
          next_offset = 13'd0;
          if (rows > LANE_STRIDE) begin
            next_rowbase = rowbase + LANE_STRIDE;
            next_rows = rows - LANE_STRIDE;
          end else begin
            advance = 1'b1;
          end
        end
      end

      PHASE_TAPS: begin
        plan_next.rate_write = (offset == 13'd0);
        if (offset <= 13'd47) begin
          plan_next.sel = SOURCE_VS;
          plan_next.vs_req = 1'b1;
          plan_next.vs_addr = WORD_VA + offset[7:0];
          plan_next.tap = 1'b1;
          plan_next.tap_index = offset[5:0];
        end
        if (offset == 13'd54) begin
          plan_next.taps_stored = 1'b1;
          advance = 1'b1;
        end
      end

      PHASE_STREAM: begin
        plan_next.go = (offset == 13'd0);
        if (offset == 13'd104) begin
          next_state = PHASE_IDLE;
          next_offset = 13'd0;
          plan_next.finish = 1'b1;
        end
      end

      default: begin
        next_offset = offset;
      end
    endcase

    // Entry into the following phase
    if (advance) begin
      next_state = following;
      next_offset = 13'd0;
      next_column = 6'd0;
      next_rowbase = 6'd0;
      next_rows = 6'd48;
      next_step = 4'd0;
      next_row = 6'd0;
      next_dot_last = 6'd0;
      next_tail = 1'b0;
      next_leading = 1'b0;
      next_issuing = (following == PHASE_GRAM);
      next_writing = 1'b0;
      next_write_column = 6'd0;
      next_write_rowbase = 6'd0;
      next_write_rows = 6'd48;
      case (following)
        PHASE_FACTOR_GRAM, PHASE_FACTOR_A: begin
          next_tail = 1'b1;
          next_leading = 1'b1;
        end
        PHASE_FORWARD_GRAM, PHASE_FORWARD_A: begin
          next_tail = 1'b1;
        end
        PHASE_BACK_GRAM, PHASE_BACK_A: begin
          next_column = 6'd47;
          next_tail = 1'b1;
        end
        default: begin
          next_tail = 1'b0;
        end
      endcase
    end

    // A start restarts the pass from any phase
    if (start) begin
      next_state = PHASE_CAPTURE;
      next_offset = 13'd0;
      request_next = '0;
      plan_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PHASE_IDLE;
      offset <= '0;
      column <= '0;
      rowbase <= '0;
      rows <= '0;
      step <= '0;
      row <= '0;
      dot_last <= '0;
      tail <= 1'b0;
      leading <= 1'b0;
      issuing <= 1'b0;
      writing <= 1'b0;
      write_column <= '0;
      write_rowbase <= '0;
      write_rows <= '0;
      request <= '0;
      plan <= '0;
    end else begin
      state <= next_state;
      offset <= next_offset;
      column <= next_column;
      rowbase <= next_rowbase;
      rows <= next_rows;
      step <= next_step;
      row <= next_row;
      dot_last <= next_dot_last;
      tail <= next_tail;
      leading <= next_leading;
      issuing <= next_issuing;
      writing <= next_writing;
      write_column <= next_write_column;
      write_rowbase <= next_write_rowbase;
      write_rows <= next_write_rows;
      request <= request_next;
      plan <= plan_next;
    end
  end

  // =========================================================================
  // Correlation stream, in the issue cycle
  // =========================================================================

  // Capture done comes one cycle before CORRELATE starts, too late for the
  // schedule's lead, so the stream words run from a counter of their own.
  logic       stream_active;
  logic [8:0] stream_word;
  logic [5:0] stream_rowbase;
  logic [5:0] stream_rows;
  logic       stream_round0;
  command_t   stream_command;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_word <= '0;
      stream_rowbase <= '0;
      stream_rows <= '0;
      stream_round0 <= 1'b0;
    end else if (start) begin
      stream_active <= 1'b0;
    end else if (entering) begin
      stream_active <= 1'b1;
      stream_word <= '0;
      stream_rowbase <= '0;
      stream_rows <= 6'd48;
      stream_round0 <= 1'b1;
    end else if (stream_active) begin
      stream_word <= stream_word + 9'd1;
      if (stream_word == 9'd511) begin
        stream_round0 <= 1'b0;
        if (stream_rows > LANE_STRIDE) begin
          stream_rowbase <= stream_rowbase + LANE_STRIDE;
          stream_rows <= stream_rows - LANE_STRIDE;
        end else begin
          stream_active <= 1'b0;
        end
      end
    end
  end

  assign capture_stream = stream_active;
  assign capture_word = stream_word;

  always_comb begin
    stream_command = '0;
    if (stream_active) begin
      stream_command.op = OP_CORR;
      stream_command.first = (stream_word == 9'd0);
      stream_command.last = (stream_word == 9'd511);
      stream_command.enable_count = lanes_for(stream_rows);
      stream_command.active_count = lanes_for(stream_rows);
      stream_command.lag = stream_rowbase;
    end
  end

  // Pilot reference four cycles later, SNR samples five
  logic [3:0] restart_line;
  logic [3:0] step_line;
  logic [4:0] sample_line;
  logic [5:0] finish_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_line <= '0;
      step_line <= '0;
      sample_line <= '0;
      finish_line <= '0;
    end else begin
      restart_line <= {restart_line[2:0], stream_active && (stream_word == 9'd0)};
      step_line <= {step_line[2:0], stream_active && (stream_word != 9'd0)};
      sample_line <= {sample_line[3:0], stream_active && stream_round0};
      finish_line <= {finish_line[4:0], stream_active && stream_round0 && (stream_word == 9'd511)};
    end
  end

  assign ref_restart = restart_line[3];
  assign ref_step = step_line[3];
  assign snr_sample_valid = sample_line[4];
  assign snr_finish = finish_line[5];

  // =========================================================================
  // Lane requests, fanned out two cycles ahead
  // =========================================================================

  logic [LANES-1:0][5:0] fan_row;
  logic [LANES-1:0]      fan_req;
  logic [LANES-1:0]      fan_we;
  logic [LANES-1:0]      fan_vector;
  logic [LANES-1:0][7:0] fan_term;
  logic [LANES-1:0][7:0] fan_col;

  for (genvar l = 0; l < LANES; l++) begin : g_request
    logic       chosen;
    logic [5:0] lane_row;
    logic [7:0] row_term;
    logic [7:0] origin;

    assign chosen = plan.command.single ? (plan.command.select == 4'(l)) : (4'(l) < request.mem_count);
    assign lane_row = request.mem_rowbase + 6'(l);

    // Row term of the address: plus the row, minus it, or none
    always_comb begin
      if (!request.mem_use_row) begin
        row_term = 8'd0;
      end else if (request.mem_descend) begin
        row_term = 8'd0 - {2'd0, lane_row};
      end else begin
        row_term = {2'd0, lane_row};
      end
    end

    assign origin = fan_vector[l] ? WORD_COPY : row_base(fan_row[l][5:4]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fan_row[l] <= '0;
        fan_req[l] <= 1'b0;
        fan_we[l] <= 1'b0;
        fan_vector[l] <= 1'b0;
        fan_term[l] <= '0;
        fan_col[l] <= '0;
        lane_req[l] <= 1'b0;
        lane_we[l] <= 1'b0;
        lane_bank[l] <= '0;
        lane_addr[l] <= '0;
      end else begin
        fan_row[l] <= lane_row;
        fan_req[l] <= request.mem_req && chosen;
        fan_we[l] <= request.mem_we;
        fan_vector[l] <= request.mem_vector;
        fan_term[l] <= row_term;
        fan_col[l] <= request.mem_col;
        lane_req[l] <= fan_req[l];
        lane_we[l] <= fan_req[l] && fan_we[l];
        lane_bank[l] <= fan_vector[l] ? 4'(l) : fan_row[l][3:0];
        lane_addr[l] <= origin + fan_term[l] + fan_col[l];
      end
    end
  end

  // The crossbar's clock gate opens a cycle ahead of the requests
  assign lane_req_next = fan_req;

  // =========================================================================
  // Central command lines
  // =========================================================================

  plan_t           fan_plan;
  plan_t           issue_plan;
  command_t [4:0]  command_line;
  logic [4:0][2:0] sel_line;
  logic [3:0][5:0] gram_line;
  logic [5:0]      copy_line;
  logic [5:0][7:0] copy_addr_line;
  logic [5:0]      tap_line;
  logic [5:0][5:0] tap_index_line;
  logic [9:0]      diagonal_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fan_plan <= '0;
      issue_plan <= '0;
      command_line <= '0;
      sel_line <= '0;
      gram_line <= '0;
      copy_line <= '0;
      copy_addr_line <= '0;
      tap_line <= '0;
      tap_index_line <= '0;
      diagonal_line <= '0;
    end else begin
      fan_plan <= plan;
      issue_plan <= fan_plan;
      command_line <= {command_line[3:0], issue_plan.command | stream_command};
      sel_line <= {sel_line[3:0], issue_plan.sel | (stream_active ? SOURCE_CAPTURE : 3'd0)};
      gram_line <= {gram_line[2:0], issue_plan.gram_index};
      copy_line <= {copy_line[4:0], issue_plan.copy};
      copy_addr_line <= {copy_addr_line[4:0], issue_plan.copy_addr};
      tap_line <= {tap_line[4:0], issue_plan.tap};
      tap_index_line <= {tap_index_line[4:0], issue_plan.tap_index};
      diagonal_line <= {diagonal_line[8:0], issue_plan.diagonal};
      if (start) begin
        fan_plan <= '0;
        issue_plan <= '0;
        tap_line <= '0;
      end
    end
  end

  assign bcast_sel = sel_line[4];
  assign gram_index = gram_line[3];
  assign pivot_take = issue_plan.take;
  assign pivot_column0 = issue_plan.column0;
  assign rate_we = issue_plan.rate_write;
  assign sequencer_go = issue_plan.go;
  assign ff_done = issue_plan.taps_stored;

  // Per-lane operation, flags and lag at the lanes, and the wake of each
  // lane's clock gate for the same command
  command_t lane_command;

  assign lane_command = command_line[4];

  for (genvar l = 0; l < LANES; l++) begin : g_command
    logic enabled;
    logic active;

    assign enabled = lane_command.single ? (lane_command.select == 4'(l)) : (4'(l) < lane_command.enable_count);
    assign active = enabled && (lane_command.single || (4'(l) < lane_command.active_count));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_wake[l] <= 1'b0;
        lane_op[l] <= OP_NOP;
        lane_first[l] <= 1'b0;
        lane_last[l] <= 1'b0;
        lane_lag[l] <= '0;
      end else begin
        lane_wake[l] <= (active && (lane_command.op != OP_NOP)) || (enabled && (lane_command.first || lane_command.last));
        lane_op[l] <= active ? lane_command.op : OP_NOP;
        lane_first[l] <= enabled && lane_command.first;
        lane_last[l] <= enabled && lane_command.last;
        lane_lag[l] <= lane_command.lag + 6'(l);
      end
    end
  end

  // =========================================================================
  // Vector store port and tap writes
  // =========================================================================

  logic        copy_now;
  logic [23:0] store_data;
  logic [16:0] tap_shifted;
  logic [15:0] tap_value;

  assign copy_now = copy_line[5];
  logic [23:0] lane_pick;

  always_comb begin
    lane_pick = '0;
    for (int l = 0; l < LANES; l++) begin
      if (issue_plan.vs_lane == 4'(l)) begin
        lane_pick = lane_result[l];
      end
    end
  end

  assign store_data = issue_plan.vs_from_lane ? lane_pick : bcast_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vs_req <= 1'b0;
      vs_we <= 1'b0;
      vs_addr <= '0;
      vs_wdata <= '0;
    end else begin
      vs_req <= issue_plan.vs_req || copy_now || sequencer_vs_req;
      vs_we <= issue_plan.vs_we || copy_now;
      if (sequencer_vs_req) begin
        vs_addr <= sequencer_vs_addr;
      end else if (copy_now) begin
        vs_addr <= copy_addr_line[5];
      end else begin
        vs_addr <= issue_plan.vs_addr;
      end
      vs_wdata <= {{8{store_data[23]}}, store_data};
    end
  end

  // tap16 of the broadcast value
  assign tap_shifted = {bcast_value[23], bcast_value[23:8]} + {16'd0, bcast_value[7]};

  always_comb begin
    if (tap_shifted[16] != tap_shifted[15]) begin
      tap_value = tap_shifted[16] ? 16'h8000 : 16'h7FFF;
    end else begin
      tap_value = tap_shifted[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ff_we <= 1'b0;
      ff_index <= '0;
      ff_data <= '0;
    end else begin
      ff_we <= tap_line[5] && !start;
      ff_index <= tap_index_line[5];
      ff_data <= tap_value;
    end
  end

  // =========================================================================
  // Pass status
  // =========================================================================

  logic [1:0][3:0] phase_line;
  logic [31:0]     cycle_count;
  logic [7:0]      recursion;
  logic [7:0]      recursion_max;

  assign pass_start = start;
  assign pilot_start = start;
  assign capture_arm = start;
  assign busy = (phase != PHASE_IDLE);

  // High from cycle 1,025 of the pass on, the cycle in which the byte
  // receiver takes the byte that was on its port in cycle 1,024
  assign pass_late = (cycle_count[31:11] != '0) || (cycle_count[10] && (cycle_count[9:0] != '0));

  // The phase shown is the schedule's, delayed to the issue cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_line <= '0;
      phase <= PHASE_IDLE;
    end else if (start) begin
      phase_line <= {PHASE_CAPTURE, PHASE_CAPTURE};
      phase <= PHASE_CAPTURE;
    end else if (entering) begin
      phase_line <= {PHASE_CORRELATE, PHASE_CORRELATE};
      phase <= PHASE_CORRELATE;
    end else begin
      phase_line <= {phase_line[0], state};
      phase <= phase_line[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_clear <= 1'b0;
      snr_clear <= 1'b0;
      stream_sent <= 1'b0;
    end else begin
      pivot_clear <= entering && !start;
      snr_clear <= entering && !start;
      stream_sent <= sequencer_sent && (phase == PHASE_STREAM) && !start;
    end
  end

  // Pivot recursion from the diagonal's last update to its column's write edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recursion <= '0;
      recursion_max <= '0;
    end else if (start) begin
      recursion <= '0;
      recursion_max <= '0;
    end else begin
      if (diagonal_line[9]) begin
        recursion <= 8'd1;
      end else if ((recursion != 8'd0) && (recursion != 8'd255)) begin
        recursion <= recursion + 8'd1;
      end
      if (issue_plan.column_write && ((recursion + 8'd2) > recursion_max)) begin
        recursion_max <= recursion + 8'd2;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      cycles <= '0;
      pivot_latency <= '0;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (start) begin
      cycle_count <= 32'd1;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
      if (issue_plan.finish) begin
        cycles <= cycle_count + 32'd1;
        pivot_latency <= recursion_max;
        done <= 1'b1;
        fail <= issue_plan.failed;
      end
    end
  end

  // =========================================================================
  // Simulation checks
  // =========================================================================

`ifndef SYNTHESIS
  // One command per memory and cycle
  for (genvar first_lane = 0; first_lane < LANES; first_lane++) begin : g_bank_check
    for (genvar other_lane = first_lane + 1; other_lane < LANES; other_lane++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_n)
          !(lane_req[first_lane] && lane_req[other_lane] && (lane_bank[first_lane] == lane_bank[other_lane])))
        else $error("lanes %0d and %0d address bank %0d in one cycle", first_lane, other_lane, lane_bank[first_lane]);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
      $countones({issue_plan.vs_req, copy_now, sequencer_vs_req}) <= 1)
    else $error("two vector store commands in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n)
      !(issue_plan.rate_write || (issue_plan.sel == SOURCE_S2F)) || snr_ready)
    else $error("SNR estimate not ready when used");

  assert property (@(posedge clk) disable iff (!rst_n)
      !sequencer_sent || (phase != PHASE_STREAM) || issue_plan.finish)
    else $error("check byte outside the last cycle of the pass");
`endif

endmodule
