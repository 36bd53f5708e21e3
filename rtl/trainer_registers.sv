// ---------------------------------------------------------------------------
// trainer_registers.sv : trainer registers behind the bridge
// ---------------------------------------------------------------------------

module trainer_registers (
  input  logic        clk,
  input  logic        rst_n,

  // Bridge, core half
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic [31:0] rdata,

  // Commands
  output logic        start,
  output logic        bist_start,

  // Pass status
  input  logic        busy,
  input  logic        done,
  input  logic        fail,
  input  logic [3:0]  phase,
  input  logic [31:0] cycles,
  input  logic [7:0]  pivot_latency,
  input  logic [31:0] snr_signal,
  input  logic [31:0] snr_noise,
  input  logic        stream_error,

  // Memory test
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [20:0] bist_result
);

  // =========================================================================
  // Addresses
  // =========================================================================

  localparam logic [7:0] ADDR_CTRL          = 8'h00;
  localparam logic [7:0] ADDR_STATUS        = 8'h01;
  localparam logic [7:0] ADDR_CYCLES        = 8'h02;
  localparam logic [7:0] ADDR_PIVOT_LATENCY = 8'h03;
  localparam logic [7:0] ADDR_SNR_SIGNAL    = 8'h04;
  localparam logic [7:0] ADDR_SNR_NOISE     = 8'h05;
  localparam logic [7:0] ADDR_BIST_RESULT   = 8'h06;
  localparam logic [7:0] ADDR_SCRATCH       = 8'h07;

  logic        write;
  logic        read;
  logic        stream_error_seen;
  logic [31:0] scratch;
  logic [31:0] status;
  logic [31:0] read_value;

  assign write = req && we;
  assign read = req && !we;

  // =========================================================================
  // Writes
  // =========================================================================

  // A start wins over bist_start in the same write. Neither may begin while
  // the other activity runs, because both drive the memories.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      bist_start <= 1'b0;
      scratch <= '0;
    end else begin
      start <= write && (addr == ADDR_CTRL) && wdata[0] && !bist_busy;
      bist_start <= write && (addr == ADDR_CTRL) && wdata[1] && !wdata[0] && !busy && !bist_busy;
      if (write && (addr == ADDR_SCRATCH)) begin
        scratch <= wdata;
      end
    end
  end

  // Stream error, held until the next start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_error_seen <= 1'b0;
    end else if (start) begin
      stream_error_seen <= 1'b0;
    end else if (stream_error) begin
      stream_error_seen <= 1'b1;
    end
  end

  // =========================================================================
  // Reads
  // =========================================================================

  assign status = {20'd0, phase, 1'b0, stream_error_seen, bist_fail, bist_done, bist_busy, fail, done, busy};

  always_comb begin
    case (addr)
      ADDR_STATUS:        read_value = status;
      ADDR_CYCLES:        read_value = cycles;
      ADDR_PIVOT_LATENCY: read_value = {24'd0, pivot_latency};
      ADDR_SNR_SIGNAL:    read_value = snr_signal;
      ADDR_SNR_NOISE:     read_value = snr_noise;
      ADDR_BIST_RESULT:   read_value = {11'd0, bist_result};
      ADDR_SCRATCH:       read_value = scratch;
      default:            read_value = 32'd0;
    endcase
  end

  // Answer one cycle after the request, with zero data for a write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      rdata <= '0;
    end else begin
      ack <= req;
      rdata <= read ? read_value : 32'd0;
    end
  end

endmodule
