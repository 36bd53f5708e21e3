// ---------------------------------------------------------------------------
// byte_receiver.sv : incoming byte stream of feedback taps and rate
// ---------------------------------------------------------------------------

module byte_receiver (
  input  logic        clk,
  input  logic        rst_n,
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

  // count numbers the bytes after the header
  logic       receiving;
  logic [6:0] count;
  logic [7:0] check;
  logic [7:0] low_byte;
  logic [7:0] rate_byte;
  logic       tap_byte;
  logic       stream_good;

  assign tap_byte    = receiving & (count < RATE_BYTE);
  assign stream_good = (check == byte_data) & (rate_byte[7:4] == 4'h0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      count     <= '0;
      check     <= '0;
      low_byte  <= '0;
      rate_byte <= '0;
    end else if (byte_valid) begin
      if (!receiving) begin
        receiving <= (byte_data == HEADER);
        count     <= '0;
        check     <= HEADER;
      end else begin
        receiving <= (count != CHECK_BYTE);
        count     <= count + 7'd1;
        check     <= check ^ byte_data;
      end
      if (tap_byte && !count[0]) begin
        low_byte  <= byte_data;
      end
      if (receiving && count == RATE_BYTE) begin
        rate_byte <= byte_data;
      end
    end
  end

  // =========================================================================
  // Tap, rate and stream events
  // =========================================================================

  // each tap is written when its high byte arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_we    <= 1'b0;
      tap_index <= '0;
      tap_data  <= '0;
    end else begin
      tap_we <= byte_valid & tap_byte & count[0];
      if (byte_valid && tap_byte && count[0]) begin
        tap_index <= count[6:1];
        tap_data  <= {byte_data, low_byte};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_we <= 1'b0;
      rate    <= '0;
      header  <= 1'b0;
      good    <= 1'b0;
      error   <= 1'b0;
    end else begin
      rate_we <= 1'b0;
      header  <= byte_valid & ~receiving & (byte_data == HEADER);
      good    <= 1'b0;
      error   <= 1'b0;
      if (byte_valid && receiving && count == CHECK_BYTE) begin
        rate_we <= stream_good;
        good    <= stream_good;
        error   <= ~stream_good;
        if (stream_good) begin
          rate <= rate_byte[3:0];
        end
      end
    end
  end

endmodule
