// ---------------------------------------------------------------------------
// crossbar_bench.sv : crossbar with sixteen banks, routing and latency
// ---------------------------------------------------------------------------

module crossbar_bench #(
    parameter int LANES = 12
);

    localparam int BANKS = 16;

    logic                   clk = 1'b0;
    logic                   rst_n = 1'b0;
    logic [LANES-1:0]       lane_req = '0;
    logic [LANES-1:0]       lane_we = '0;
    logic [LANES-1:0][3:0]  lane_bank = '0;
    logic [LANES-1:0][7:0]  lane_addr = '0;
    logic [LANES-1:0][23:0] lane_wdata = '0;
    logic [LANES-1:0][23:0] lane_rdata;

    // The crossbar sees each cycle's requests one cycle after the bench sets
    // them, so that its clock gate gets them a cycle ahead as from the
    // fan-out stage of train_control.
    logic [LANES-1:0]       applied_req = '0;
    logic [LANES-1:0]       applied_we = '0;
    logic [LANES-1:0][3:0]  applied_bank = '0;
    logic [LANES-1:0][7:0]  applied_addr = '0;
    logic [LANES-1:0][23:0] applied_wdata = '0;
    logic [23:0]            row_data;
    logic [15:0]            bank_req;
    logic [15:0]            bank_we;
    logic [15:0][7:0]       bank_addr;
    logic [15:0][31:0]      bank_wdata;
    logic [15:0][31:0]      bank_rdata;

    crossbar #(
        .LANES (LANES)
    ) u_crossbar (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .lane_req_next (lane_req),
        .lane_req      (applied_req),
        .lane_we       (applied_we),
        .lane_bank     (applied_bank),
        .lane_addr     (applied_addr),
        .lane_wdata    (applied_wdata),
        .lane_rdata    (lane_rdata),
        .row_data      (row_data),
        .bank_req      (bank_req),
        .bank_we       (bank_we),
        .bank_addr     (bank_addr),
        .bank_wdata    (bank_wdata),
        .bank_rdata    (bank_rdata)
    );

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        sram_256x32 u_bank (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (1'b0),
            .req           (bank_req[bank]),
            .we            (bank_we[bank]),
            .addr          (bank_addr[bank]),
            .wdata         (bank_wdata[bank]),
            .rdata         (bank_rdata[bank]),
            .bist_en       (1'b0),
            .bist_req      (1'b0),
            .bist_we       (1'b0),
            .bist_addr     (8'd0),
            .bist_wdata    (32'd0),
            .bist_check    (1'b0),
            .bist_expected (32'd0),
            .bist_fail     ()
        );
    end

    always #5 clk = ~clk;

    // =======================================================================
    // Reference
    // =======================================================================

    typedef struct packed {
        logic [15:0]       req;
        logic [15:0]       we;
        logic [15:0][7:0]  addr;
        logic [15:0][31:0] wdata;
    } banks_t;

    logic [23:0]            contents [BANKS][256];
    banks_t                 bank_pipe [2];
    logic [LANES-1:0]       read_pipe [7];
    logic [LANES-1:0][23:0] data_pipe [7];
    logic [LANES-1:0][23:0] expected_rdata;
    logic [23:0]            expected_row;
    integer                 errors = 0;
    integer                 reads = 0;

    task automatic check(input string what, input logic [511:0] seen, input logic [511:0] wanted);
        if (seen !== wanted) begin
            errors++;
            if (errors <= 10) begin
                $display("%t %s: %h, expected %h", $time, what, seen, wanted);
            end
        end
    endtask

    // Called once a cycle with that cycle's lane inputs set.
    task automatic step();
        banks_t now;
        now = '0;
        for (int stage = 6; stage >= 1; stage--) begin
            read_pipe[stage] = read_pipe[stage - 1];
            data_pipe[stage] = data_pipe[stage - 1];
        end
        bank_pipe[1] = bank_pipe[0];
        read_pipe[0] = '0;
        data_pipe[0] = '0;
        for (int index = 0; index < LANES; index++) begin
            if (applied_req[index]) begin
                now.req[applied_bank[index]] = 1'b1;
                now.we[applied_bank[index]] = applied_we[index];
                now.addr[applied_bank[index]] = applied_addr[index];
                now.wdata[applied_bank[index]] = {{8{applied_wdata[index][23]}}, applied_wdata[index]};
                if (applied_we[index]) begin
                    contents[applied_bank[index]][applied_addr[index]] = applied_wdata[index];
                end else begin
                    read_pipe[0][index] = 1'b1;
                    data_pipe[0][index] = contents[applied_bank[index]][applied_addr[index]];
                    reads++;
                end
            end
        end
        bank_pipe[0] = now;

        // bank side one cycle on, lane side six, row data five
        check("bank_req", 512'(bank_req), 512'(bank_pipe[1].req));
        check("bank_we", 512'(bank_we & bank_req), 512'(bank_pipe[1].we));
        for (int bank = 0; bank < BANKS; bank++) begin
            if (bank_pipe[1].req[bank]) begin
                check("bank_addr", 512'(bank_addr[bank]), 512'(bank_pipe[1].addr[bank]));
                if (bank_pipe[1].we[bank]) begin
                    check("bank_wdata", 512'(bank_wdata[bank]), 512'(bank_pipe[1].wdata[bank]));
                end
            end
        end
        for (int index = 0; index < LANES; index++) begin
            if (read_pipe[6][index]) begin
                expected_rdata[index] = data_pipe[6][index];
            end
        end
        if (read_pipe[5][0]) begin
            expected_row = data_pipe[5][0];
        end
        check("lane_rdata", 512'(lane_rdata), 512'(expected_rdata));
        check("row_data", 512'(row_data), 512'(expected_row));

        @(posedge clk);
        #1;
        applied_req = lane_req;
        applied_we = lane_we;
        applied_bank = lane_bank;
        applied_addr = lane_addr;
        applied_wdata = lane_wdata;
    endtask

    // Random requests with distinct banks
    task automatic traffic(input integer cycles, input integer load);
        logic [BANKS-1:0] taken;
        logic [3:0]       choice;
        for (integer cycle = 0; cycle < cycles; cycle++) begin
            taken = '0;
            for (int index = 0; index < LANES; index++) begin
                choice = 4'($urandom());
                while (taken[choice]) begin
                    choice = choice + 4'd1;
                end
                lane_req[index] = ($urandom_range(0, 99) < load);
                lane_we[index] = 1'($urandom());
                lane_bank[index] = choice;
                lane_addr[index] = 8'($urandom_range(0, 31));
                lane_wdata[index] = 24'($urandom());
                if (lane_req[index]) begin
                    taken[choice] = 1'b1;
                end
            end
            step();
        end
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================

    initial begin
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int word = 0; word < 256; word++) begin
                contents[bank][word] = '0;
            end
        end
        for (int stage = 0; stage < 7; stage++) begin
            read_pipe[stage] = '0;
            data_pipe[stage] = '0;
        end
        bank_pipe[0] = '0;
        bank_pipe[1] = '0;
        expected_rdata = '0;
        expected_row = '0;
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;

        // clear the words in use
        for (int word = 0; word < 32; word++) begin
            for (int index = 0; index < LANES; index++) begin
                lane_req[index] = (index < BANKS);
                lane_we[index] = 1'b1;
                lane_bank[index] = 4'(index);
                lane_addr[index] = 8'(word);
                lane_wdata[index] = '0;
            end
            step();
        end
        if (LANES > BANKS) begin
            $fatal(1, "bench assumes LANES <= 16");
        end

        traffic(20000, 60);
        traffic(5000, 100);
        traffic(2000, 10);

        if ($test$plusargs("conflict")) begin
            lane_req = '0;
            lane_req[1:0] = 2'b11;
            lane_bank[0] = 4'd5;
            lane_bank[1] = 4'd5;
            step();
            lane_req = '0;
        end

        lane_req = '0;
        repeat (8) step();

        $display("crossbar: LANES %0d, %0d reads, %0d errors", LANES, reads, errors);
        if (errors != 0) begin
            $fatal(1, "crossbar FAILED");
        end
        $display("crossbar PASSED");
        $finish;
    end

endmodule
