// ---------------------------------------------------------------------------
// sequencer.sv : outgoing byte stream of feedback taps and rate
// ---------------------------------------------------------------------------

module sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        go,
  input  logic [3:0]  rx_rate,
  output logic        vs_req,
  output logic [7:0]  vs_addr,
  input  logic [23:0] vs_rdata,
  output logic [7:0]  tx_byte_data,
  output logic        tx_byte_valid,
  output logic        sent
);

  // =========================================================================
  // Stream offsets
  // =========================================================================

  localparam logic [7:0] HEADER       = 8'hA5;
  localparam logic [7:0] VB_BASE      = 8'd144;
  localparam logic [6:0] LAST_READ    = 7'd95;
  localparam logic [6:0] HEADER_LOAD  = 7'd5;
  localparam logic [6:0] FIRST_TAP    = 7'd6;
  localparam logic [6:0] LAST_TAP     = 7'd101;
  localparam logic [6:0] RATE_LOAD    = 7'd102;
  localparam logic [6:0] CHECK_LOAD   = 7'd103;
  localparam logic [6:0] STREAM_END   = 7'd104;

  // Only the top of the positive range can overflow after rounding, and the
  // bits below the rounding point drop out.
  function automatic logic [15:0] tap16(input logic [23:0] value);
    // verilator lint_off UNUSEDSIGNAL
    logic [24:0] rounded;
    // verilator lint_on UNUSEDSIGNAL
    rounded = {value[23], value} + 25'd128;
    if (rounded[24:23] == 2'b01) begin
      return 16'h7FFF;
    end else begin
      return rounded[23:8];
    end
  endfunction

  logic       active;
  logic [6:0] offset;
  logic       tap_window;
  logic [15:0] tap_value;

  // Offset k is the cycle whose edge loads the byte sent at k + 1.
  assign tap_window = (offset >= FIRST_TAP) && (offset <= LAST_TAP);
  assign tap_value  = tap16(vs_rdata);

  // Stream clock, open from go to the end of the stream. The byte port
  // registers stay on the free-running clock with the pilot's.
  logic stream_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (go || active),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (go) begin
      active <= 1'b1;
    end else if (active) begin
      active <= (offset != STREAM_END);
    end
  end

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else if (go) begin
      offset <= 7'd1;
    end else begin
      offset <= offset + 7'd1;
    end
  end

  // =========================================================================
  // Vector store reads
  // =========================================================================

  // VB + t is read at offset 2t + 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vs_req <= 1'b0;
    end else begin
      vs_req <= active & offset[0] & (offset <= LAST_READ) & ~go;
    end
  end

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      vs_addr <= '0;
    end else begin
      vs_addr <= VB_BASE + {2'b00, offset[6:1]};
    end
  end

  // =========================================================================
  // Bytes
  // =========================================================================

  logic [7:0] next_byte;
  logic [7:0] high_byte;
  logic [7:0] check;

  // The read data of tap t arrives at offset 2t + 6, so the low byte is
  // rounded and sent within one cycle and the high byte waits one more.
  always_comb begin
    if (offset == HEADER_LOAD) begin
      next_byte = HEADER;
    end else if (tap_window && !offset[0]) begin
      next_byte = tap_value[7:0];
    end else if (tap_window) begin
      next_byte = high_byte;
    end else begin
      next_byte = {4'h0, rx_rate};
    end
  end

  // The gate is closed while idle, so check clears on go alone
  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_byte <= '0;
      check     <= '0;
    end else if (go) begin
      check     <= '0;
    end else begin
      if (tap_window && !offset[0]) begin
        high_byte <= tap_value[15:8];
      end
      if (offset >= HEADER_LOAD && offset <= RATE_LOAD) begin
        check <= check ^ next_byte;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_byte_data  <= '0;
      tx_byte_valid <= 1'b0;
      sent          <= 1'b0;
    end else if (go || !active) begin
      tx_byte_data  <= '0;
      tx_byte_valid <= 1'b0;
      sent          <= 1'b0;
    end else begin
      sent <= (offset == CHECK_LOAD);
      if (offset >= HEADER_LOAD && offset <= RATE_LOAD) begin
        tx_byte_data  <= next_byte;
        tx_byte_valid <= 1'b1;
      end else if (offset == CHECK_LOAD) begin
        tx_byte_data  <= check;
        tx_byte_valid <= 1'b1;
      end else begin
        tx_byte_data  <= '0;
        tx_byte_valid <= 1'b0;
      end
    end
  end

endmodule
