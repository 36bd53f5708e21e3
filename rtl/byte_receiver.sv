// ---------------------------------------------------------------------------
// byte_receiver.sv : incoming byte stream of feedback taps and rate
// ---------------------------------------------------------------------------

module byte_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        late,
  input  logic [7:0]  rx_byte_data,
  input  logic        rx_byte_valid,
  output logic        tap_we,
  output logic [5:0]  tap_index,
  output logic [15:0] tap_data,
  output logic        rate_we,
  output logic [3:0]  rate,
  output logic        header,
  output logic        good,
  output logic        error
);

  localparam logic [7:0] HEADER     = 8'hA5;
  localparam logic [6:0] RATE_BYTE  = 7'd96;
  localparam logic [6:0] CHECK_BYTE = 7'd97;

  // =========================================================================
  // Port registers
  // =========================================================================

  logic [7:0] byte_data;
  logic       byte_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_data  <= '0;
      byte_valid <= 1'b0;
    end else begin
      byte_data  <= rx_byte_data;
      byte_valid <= rx_byte_valid;
    end
  end

  // =========================================================================
  // Stream
  // =========================================================================

  // count numbers the bytes after the header. A stream still arriving at
  // a start, paused or not, is framed to its end as stale, since a byte
  // 8'hA5 among its later taps would otherwise open a stream over the bytes
  // of the next one. The partner's stream of the retrain cannot come before
  // cycle 1,024 of the new pass: it follows the partner's capture of two
  // periods of our pilot, which starts in cycle 1. late rises from the
  // cycle that takes the byte of cycle 1,024 and ends a stale stream cut
  // on the link, so one retrain recovers from it.
  logic       receiving;
  logic       stale;
  logic [6:0] count;
  logic [7:0] check;
  logic [7:0] low_byte;
  logic [3:0] rate_low;
  logic       rate_legal;
  logic       in_stream;
  logic       tap_byte;
  logic       stream_good;

  assign in_stream   = receiving & ~(stale & late);
  assign tap_byte    = in_stream & (count < RATE_BYTE);
  assign stream_good = (check == byte_data) & rate_legal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      stale     <= 1'b0;
      count     <= '0;
      check     <= '0;
      low_byte  <= '0;
      rate_low   <= '0;
      rate_legal <= 1'b0;
    end else if (byte_valid) begin
      if (!in_stream) begin
        receiving <= (byte_data == HEADER);
        stale     <= 1'b0;
        count     <= '0;
        check     <= HEADER;
      end else begin
        receiving <= (count != CHECK_BYTE);
        stale     <= (stale | start) & (count != CHECK_BYTE);
        count     <= count + 7'd1;
        check     <= check ^ byte_data;
      end
      if (tap_byte && !count[0]) begin
        low_byte  <= byte_data;
      end
      if (in_stream && count == RATE_BYTE) begin
        rate_low   <= byte_data[3:0];
        rate_legal <= byte_data[7:4] == 4'h0;
      end
    end else if (receiving && !in_stream) begin
      receiving <= 1'b0;
      stale     <= 1'b0;
    end else if (start && receiving) begin
      stale <= 1'b1;
    end
  end

  // =========================================================================
  // Tap, rate and stream events
  // =========================================================================

  // Each tap is written when its high byte arrives. The count has passed
  // the high byte when the write is out, so the index is one below its
  // upper bits and needs no register of its own. The switched domain's
  // scan chains hold exactly 13,000 flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_we   <= 1'b0;
      tap_data <= '0;
    end else begin
      tap_we <= byte_valid & tap_byte & count[0];
      if (byte_valid && tap_byte && count[0]) begin
        tap_data <= {byte_data, low_byte};
      end
    end
  end

  assign tap_index = count[6:1] - 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_we <= 1'b0;
      rate    <= '0;
      header  <= 1'b0;
      good    <= 1'b0;
      error   <= 1'b0;
    end else begin
      rate_we <= 1'b0;
      header  <= byte_valid & ~in_stream & (byte_data == HEADER);
      good    <= 1'b0;
      error   <= 1'b0;
      if (byte_valid && in_stream && !stale && !start && count == CHECK_BYTE) begin
        rate_we <= stream_good;
        good    <= stream_good;
        error   <= ~stream_good;
        if (stream_good) begin
          rate <= rate_low;
        end
      end
    end
  end

endmodule
