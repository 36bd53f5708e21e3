// ---------------------------------------------------------------------------
// crossbar.sv : lane-to-bank request and return network
// ---------------------------------------------------------------------------

module crossbar #(
    parameter int LANES = 12
) (
    input  logic                    clk,
    input  logic                    rst_n,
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
            bank_addr <= '0;
            write_data <= '0;
        end else begin
            bank_req <= req_next;
            bank_we <= we_next;
            bank_addr <= addr_next;
            write_data <= wdata_next;
            for (int bank = 0; bank < BANKS; bank++) begin
                assert ((select[bank] & (select[bank] - 1'b1)) == '0)
                    else $error("two lanes request bank %0d", bank);
            end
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

    localparam int DEPTH = 4;

    logic [DEPTH-1:0][LANES-1:0]      read_delay;
    logic [DEPTH-1:0][LANES-1:0][3:0] bank_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_delay <= '0;
            bank_delay <= '0;
        end else begin
            read_delay[0] <= lane_req & ~lane_we;
            bank_delay[0] <= lane_bank;
            for (int stage = 1; stage < DEPTH; stage++) begin
                read_delay[stage] <= read_delay[stage - 1];
                bank_delay[stage] <= bank_delay[stage - 1];
            end
        end
    end

    // =======================================================================
    // Return network, cycles c+5 and c+6
    // =======================================================================

    logic [LANES-1:0][23:0] returned;

    always_ff @(posedge clk or negedge rst_n) begin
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
