// ---------------------------------------------------------------------------
// pilot_generator.sv : transmit pilot, correlation window and Gram table
// ---------------------------------------------------------------------------

module pilot_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        stop,
  output logic [1:0]  tx_pilot_data,
  output logic        tx_pilot_valid,
  input  logic        ref_restart,
  input  logic        ref_step,
  output logic [48:0] window,
  input  logic [5:0]  gram_index,
  output logic [23:0] gram_value
);

  // =========================================================================
  // Pilot sequence
  // =========================================================================

  localparam int PERIOD = 1024;
  localparam int TAPS   = 48;
  localparam int SPAN   = 49;
  localparam int LAST   = PERIOD / 2 - 1;

  function automatic logic [9:0] lfsr_next(input logic [9:0] state);
    return {state[0] ^ state[3], state[9:1]};
  endfunction

  // bit 0 is the earlier symbol, and the later one is bit 0 of the next state
  function automatic logic [1:0] pair_bits(input logic [1:0] state, input logic last);
    return {state[1] & ~last, state[0]};
  endfunction

  // symbol 1023 holds the state
  function automatic logic [9:0] pair_next(input logic [9:0] state, input logic last);
    logic [9:0] middle;
    middle = lfsr_next(state);
    return last ? middle : lfsr_next(middle);
  endfunction

  function automatic logic [PERIOD-1:0] pilot_period();
    logic [9:0] state;
    logic [PERIOD-1:0] bits;
    state = 10'h001;
    bits = '0;
    for (int n = 0; n < PERIOD - 1; n++) begin
      bits[n] = state[0];
      state = lfsr_next(state);
    end
    return bits;
  endfunction

  // window[w] = b[(1 - w) mod 1024] for stream word 0
  function automatic logic [SPAN-1:0] first_window(input logic [PERIOD-1:0] bits);
    logic [SPAN-1:0] result;
    for (int w = 0; w < SPAN; w++) begin
      result[w] = bits[(PERIOD + 1 - w) % PERIOD];
    end
    return result;
  endfunction

  // R(d) * 2^12, zero above d = 47
  function automatic logic [63:0][23:0] gram_table(input logic [PERIOD-1:0] bits);
    logic [63:0][23:0] table_value;
    logic [PERIOD-1:0] rotated;
    int                correlation;
    table_value = '0;
    for (int d = 0; d < TAPS; d++) begin
      rotated = (bits >> d) | (bits << (PERIOD - d));
      correlation = PERIOD - 2 * $countones(bits ^ rotated);
      table_value[d] = 24'(correlation * 4096);
    end
    return table_value;
  endfunction

  localparam logic [PERIOD-1:0] PILOT        = pilot_period();
  localparam logic [1:0]        FIRST_PAIR   = {PILOT[1], PILOT[0]};
  localparam logic [9:0]        SECOND_STATE = lfsr_next(lfsr_next(10'h001));
  localparam logic [SPAN-1:0]   WINDOW_ZERO  = first_window(PILOT);
  localparam logic [63:0][23:0] GRAM         = gram_table(PILOT);

  // =========================================================================
  // Transmit pilot
  // =========================================================================

  logic       stop_q;
  logic       stop_armed;
  logic       sending;
  logic [9:0] tx_state;
  logic [8:0] tx_pair;
  logic       tx_last;

  assign tx_last = (tx_pair == 9'(LAST));

  // Stop counts only after it has been seen low since start, because the
  // start's clear of fb_valid reaches this unit a few cycles late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_q         <= 1'b0;
      stop_armed     <= 1'b0;
      sending        <= 1'b0;
      tx_state       <= 10'h001;
      tx_pair        <= '0;
      tx_pilot_data  <= '0;
      tx_pilot_valid <= 1'b0;
    end else begin
      stop_q <= stop;
      if (start) begin
        stop_armed     <= 1'b0;
        sending        <= 1'b1;
        tx_state       <= SECOND_STATE;
        tx_pair        <= 9'd1;
        tx_pilot_data  <= FIRST_PAIR;
        tx_pilot_valid <= 1'b1;
      end else if (sending && stop_armed && stop_q) begin
        sending        <= 1'b0;
        tx_pilot_data  <= '0;
        tx_pilot_valid <= 1'b0;
      end else if (sending) begin
        stop_armed     <= stop_armed | ~stop_q;
        tx_state       <= pair_next(tx_state, tx_last);
        tx_pair        <= tx_pair + 9'd1;
        tx_pilot_data  <= pair_bits(tx_state[1:0], tx_last);
      end
    end
  end

  // =========================================================================
  // Correlation window
  // =========================================================================

  logic [9:0] ref_state;
  logic [8:0] ref_pair;
  logic       ref_last;
  logic [1:0] ref_bits;

  assign ref_last = (ref_pair == 9'(LAST));
  assign ref_bits = pair_bits(ref_state[1:0], ref_last);

  // the later symbol enters at window[0]
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_state <= SECOND_STATE;
      ref_pair  <= 9'd1;
      window    <= WINDOW_ZERO;
    end else if (ref_restart) begin
      ref_state <= SECOND_STATE;
      ref_pair  <= 9'd1;
      window    <= WINDOW_ZERO;
    end else if (ref_step) begin
      ref_state <= pair_next(ref_state, ref_last);
      ref_pair  <= ref_pair + 9'd1;
      window    <= {window[SPAN-3:0], ref_bits[0], ref_bits[1]};
    end
  end

  // =========================================================================
  // Gram table
  // =========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gram_value <= '0;
    end else begin
      gram_value <= GRAM[gram_index];
    end
  end

endmodule
