// ---------------------------------------------------------------------------
// capture.sv : pilot capture writes and correlation stream
// ---------------------------------------------------------------------------

module capture (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             arm,
  input  logic [23:0]      rx_smp_data,
  input  logic             rx_smp_valid,
  input  logic             rx_smp_first,
  output logic             done,
  input  logic             stream,
  input  logic [8:0]       word,
  output logic [25:0]      cap_samples,
  output logic [25:0]      cap_diff,
  output logic             cap_valid,
  output logic [3:0]       ram_req,
  output logic [3:0]       ram_we,
  output logic [3:0][7:0]  ram_addr,
  output logic [3:0][31:0] ram_wdata,
  input  logic [3:0][31:0] ram_rdata
);

  localparam logic [9:0] LAST_PAIR = 10'd1023;

  // =========================================================================
  // Port registers
  // =========================================================================

  logic [23:0] sample_data;
  logic        sample_valid;
  logic        sample_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data  <= '0;
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
    end else begin
      sample_data  <= rx_smp_data;
      sample_valid <= rx_smp_valid;
      sample_first <= rx_smp_first;
    end
  end

  // =========================================================================
  // Hunt and count
  // =========================================================================

  logic       arm_q;
  logic       hunting;
  logic       capturing;
  logic [9:0] count;
  logic       accept;
  logic       last_due;

  assign accept   = sample_valid & (capturing | (hunting & sample_first));
  assign last_due = capturing & (accept ? (count == LAST_PAIR - 10'd1) : (count == LAST_PAIR));

  // The port registers hold the pair of the cycle before, so the hunt opens
  // one cycle after arm to take pairs from cycle 1 on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_q     <= 1'b0;
      hunting   <= 1'b0;
      capturing <= 1'b0;
      count     <= '0;
    end else begin
      arm_q <= arm;
      if (arm) begin
        hunting   <= 1'b0;
        capturing <= 1'b0;
        count     <= '0;
      end else if (arm_q) begin
        hunting   <= 1'b1;
      end else if (accept) begin
        hunting   <= 1'b0;
        capturing <= (count != LAST_PAIR);
        count     <= count + 10'd1;
      end
    end
  end

  // done is loaded from the raw port valid, one gate behind the input delay,
  // so that it is a register output in the cycle after the last pair.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= last_due & rx_smp_valid & ~arm;
    end
  end

  // =========================================================================
  // Memory ports
  // =========================================================================

  logic        port_we;
  logic [7:0]  port_addr;
  logic [31:0] port_wdata;

  // Pair p goes to memory p[9:8] at word p[7:0], and stream word n reads
  // word n[7:0] of memories n[8] and 2 + n[8].
  // Write data clock, open during the hunt and the capture
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (hunting || capturing),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_wdata <= '0;
    end else if (accept) begin
      port_wdata <= {{8{sample_data[23]}}, sample_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_req    <= '0;
      port_we    <= 1'b0;
      port_addr  <= '0;
    end else if (accept) begin
      ram_req    <= 4'b0001 << count[9:8];
      port_we    <= 1'b1;
      port_addr  <= count[7:0];
    end else if (stream) begin
      ram_req    <= {word[8], ~word[8], word[8], ~word[8]};
      port_we    <= 1'b0;
      port_addr  <= word[7:0];
    end else begin
      ram_req    <= '0;
    end
  end

  for (genvar memory = 0; memory < 4; memory++) begin : g_port
    assign ram_we[memory]    = port_we;
    assign ram_addr[memory]  = port_addr;
    assign ram_wdata[memory] = port_wdata;
  end

  // writes and stream reads never overlap in the schedule
  assert property (@(posedge clk) disable iff (!rst_n) !(accept && stream));

  // =========================================================================
  // Correlation stream
  // =========================================================================

  logic [3:0]  read_valid;
  logic [3:0]  read_half;
  logic [23:0] first_period;
  logic [23:0] second_period;
  logic [12:0] sum_low;
  logic [12:0] sum_high;
  logic [12:0] difference_low;
  logic [12:0] difference_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_half  <= '0;
    end else begin
      read_valid <= {read_valid[2:0], stream};
      read_half  <= {read_half[2:0], word[8]};
    end
  end

  assign first_period    = read_half[3] ? ram_rdata[1][23:0] : ram_rdata[0][23:0];
  assign second_period   = read_half[3] ? ram_rdata[3][23:0] : ram_rdata[2][23:0];
  assign sum_low         = {first_period[11], first_period[11:0]} + {second_period[11], second_period[11:0]};
  assign sum_high        = {first_period[23], first_period[23:12]} + {second_period[23], second_period[23:12]};
  assign difference_low  = {first_period[11], first_period[11:0]} - {second_period[11], second_period[11:0]};
  assign difference_high = {first_period[23], first_period[23:12]} - {second_period[23], second_period[23:12]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= read_valid[3];
    end
  end

  // Stream sums clock, open for each returned word
  logic stream_clk;

  clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (read_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_samples <= '0;
      cap_diff    <= '0;
    end else begin
      cap_samples <= {sum_high, sum_low};
      cap_diff    <= {difference_high, difference_low};
    end
  end

endmodule
