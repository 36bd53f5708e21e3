// ---------------------------------------------------------------------------
// crossbar.sv : lane-to-bank request and return network
// ---------------------------------------------------------------------------

module crossbar #(
    parameter int LANES = 14
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic [LANES-1:0]        lane_req_next,
    input  logic [LANES-1:0]        lane_req,
    input  logic [LANES-1:0]        lane_we,
    input  logic [LANES-1:0][3:0]   lane_bank,
    input  logic [LANES-1:0][7:0]   lane_addr,
    input  logic [LANES-1:0][23:0]  lane_wdata,
    output logic [LANES-1:0][23:0]  lane_rdata,
    output logic [23:0]             row_data,
    output logic [15:0]             bank_req,
    output logic [15:0]             bank_we,
    output logic [15:0][7:0]        bank_addr,
    output logic [15:0][31:0]       bank_wdata,
    input  logic [15:0][31:0]       bank_rdata
);

    localparam int BANKS = 16;
    localparam int DEPTH = 4;

    // =======================================================================
    // Crossbar clock
    // =======================================================================

    // The gate opens for a request in the cycle after train_control's fan-out
    // stage, and stays open while a read is in flight and for the edge that
    // hands its word on to the lane. The request and read valid bits stay on
    // the free-running clock so that they clear. busy is set in reset, so
    // that the gated registers take a clock edge while reset is asserted.
    logic [DEPTH-1:0][LANES-1:0] read_delay;
    logic                        busy;
    logic                        crossbar_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b1;
        end else begin
            busy <= (|lane_req_next) || (|lane_req) || (|read_delay);
        end
    end

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clk   (crossbar_clk)
    );

    // =======================================================================
    // Request network, cycle c+1
    // =======================================================================

    logic [BANKS-1:0][LANES-1:0] select;

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int index = 0; index < LANES; index++) begin
                select[bank][index] = lane_req[index] && (lane_bank[index] == 4'(bank));
            end
        end
    end

    // The schedule never lets two lanes meet in one bank, so each bank ORs
    // the fields of the lanes that select it. The assertion below checks it
    // in simulation.
    logic [BANKS-1:0]        req_next;
    logic [BANKS-1:0]        we_next;
    logic [BANKS-1:0][7:0]   addr_next;
    logic [BANKS-1:0][23:0]  wdata_next;

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            req_next[bank] = |select[bank];
            we_next[bank] = |(select[bank] & lane_we);
            addr_next[bank] = '0;
            wdata_next[bank] = '0;
            for (int index = 0; index < LANES; index++) begin
                if (select[bank][index]) begin
                    addr_next[bank] = addr_next[bank] | lane_addr[index];
                    wdata_next[bank] = wdata_next[bank] | lane_wdata[index];
                end
            end
        end
    end

    logic [BANKS-1:0][23:0] write_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_req <= '0;
            bank_we <= '0;
        end else begin
            bank_req <= req_next;
            bank_we <= we_next;
            for (int bank = 0; bank < BANKS; bank++) begin
                assert ((select[bank] & (select[bank] - 1'b1)) == '0)
                    else $error("two lanes request bank %0d", bank);
            end
        end
    end

    // Address and data keep their last request while no bank is selected
    always_ff @(posedge crossbar_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_addr <= '0;
            write_data <= '0;
        end else begin
            bank_addr <= addr_next;
            write_data <= wdata_next;
        end
    end

    // Memory words hold the value sign-extended
    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            bank_wdata[bank] = {{8{write_data[bank][23]}}, write_data[bank]};
        end
    end

    // =======================================================================
    // Read tracking, cycles c+1 to c+4
    // =======================================================================

    logic [DEPTH-1:0][LANES-1:0][3:0] bank_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_delay <= '0;
        end else begin
            read_delay[0] <= lane_req & ~lane_we;
            for (int stage = 1; stage < DEPTH; stage++) begin
                read_delay[stage] <= read_delay[stage - 1];
            end
        end
    end

    always_ff @(posedge crossbar_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_delay <= '0;
        end else begin
            bank_delay[0] <= lane_bank;
            for (int stage = 1; stage < DEPTH; stage++) begin
                bank_delay[stage] <= bank_delay[stage - 1];
            end
        end
    end

    // =======================================================================
    // Return network, cycles c+5 and c+6
    // =======================================================================

    logic [LANES-1:0][23:0] returned;

    always_ff @(posedge crossbar_clk or negedge rst_n) begin
        if (!rst_n) begin
            returned <= '0;
            lane_rdata <= '0;
        end else begin
            for (int index = 0; index < LANES; index++) begin
                if (read_delay[DEPTH-1][index]) begin
                    returned[index] <= bank_rdata[bank_delay[DEPTH-1][index]][23:0];
                end
            end
            lane_rdata <= returned;
        end
    end

    assign row_data = returned[0];

endmodule
