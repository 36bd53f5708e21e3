// ---------------------------------------------------------------------------
// memory_bist_bench.sv : March C- on 21 wrapped SRAMs, good and faulty
// ---------------------------------------------------------------------------

module memory_bist_bench;

    localparam int MEMORIES = 21;

    logic                      clk = 1'b0;
    logic                      rst_n = 1'b0;
    logic                      start = 1'b0;
    logic                      busy;
    logic                      done;
    logic                      fail;
    logic [MEMORIES-1:0]       result;
    logic                      bist_en;
    logic                      bist_req;
    logic                      bist_we;
    logic [7:0]                bist_addr;
    logic [31:0]               bist_wdata;
    logic                      bist_check;
    logic [31:0]               bist_expected;
    logic [MEMORIES-1:0]       mem_fail;
    logic [MEMORIES-1:0]       memory_fail;

    memory_bist u_memory_bist (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (start),
        .busy          (busy),
        .done          (done),
        .fail          (fail),
        .result        (result),
        .bist_en       (bist_en),
        .bist_req      (bist_req),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_wdata    (bist_wdata),
        .bist_check    (bist_check),
        .bist_expected (bist_expected),
        .mem_fail      (mem_fail)
    );

    // Repeaters as in the trainer: memories 0-7, 8-15 and 16-20
    localparam int GROUPS = 3;

    logic [GROUPS-1:0]       copy_en;
    logic [GROUPS-1:0]       copy_req;
    logic [GROUPS-1:0]       copy_we;
    logic [GROUPS-1:0][7:0]  copy_addr;
    logic [GROUPS-1:0][31:0] copy_wdata;
    logic [GROUPS-1:0]       copy_check;
    logic [GROUPS-1:0][31:0] copy_expected;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
        localparam int LOW = 8 * group;
        localparam int COUNT = (group == GROUPS - 1) ? MEMORIES - LOW : 8;

        bist_repeater #(.MEMORIES(COUNT)) u_repeater (
            .clk           (clk),
            .rst_n         (rst_n),
            .bist_en       (bist_en),
            .bist_req      (bist_req),
            .bist_we       (bist_we),
            .bist_addr     (bist_addr),
            .bist_wdata    (bist_wdata),
            .bist_check    (bist_check),
            .bist_expected (bist_expected),
            .returned_fail (mem_fail[LOW +: COUNT]),
            .copy_en       (copy_en[group]),
            .copy_req      (copy_req[group]),
            .copy_we       (copy_we[group]),
            .copy_addr     (copy_addr[group]),
            .copy_wdata    (copy_wdata[group]),
            .copy_check    (copy_check[group]),
            .copy_expected (copy_expected[group]),
            .memory_fail   (memory_fail[LOW +: COUNT])
        );
    end

    for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_memory
        localparam int GROUP = memory / 8;

        // read data is checked inside the wrapper
        /* verilator lint_off UNUSEDSIGNAL */
        logic [31:0] rdata;
        /* verilator lint_on UNUSEDSIGNAL */

        sram_256x32 u_sram (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (1'b0),
            .req           (1'b0),
            .we            (1'b0),
            .addr          (8'd0),
            .wdata         (32'd0),
            .rdata         (rdata),
            .bist_en       (copy_en[GROUP]),
            .bist_req      (copy_req[GROUP]),
            .bist_we       (copy_we[GROUP]),
            .bist_addr     (copy_addr[GROUP]),
            .bist_wdata    (copy_wdata[GROUP]),
            .bist_check    (copy_check[GROUP]),
            .bist_expected (copy_expected[GROUP]),
            .bist_fail     (memory_fail[memory])
        );
    end

    always #5 clk = ~clk;

    integer errors = 0;
    integer checks = 0;

    // reads compared by the BIST, counted up to its done
    always @(posedge clk) begin
        if (start && !busy) begin
            checks <= 0;
        end else if (bist_check) begin
            checks <= checks + 1;
        end
    end

    task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
        if (seen !== wanted) begin
            errors++;
            $display("%s: %h, expected %h", what, seen, wanted);
        end
    endtask

    // Start, pulse start again mid-run, and count the cycles to done.
    task automatic run(output integer cycles);
        @(posedge clk);
        #1;
        start = 1'b1;
        @(posedge clk);
        #1;
        start = 1'b0;
        cycles = 1;
        expect_equal("busy after start", 32'(busy), 32'(1));
        expect_equal("done after start", 32'(done), 32'(0));
        while (!done) begin
            if (cycles == 1000) begin
                start = 1'b1;
            end else begin
                start = 1'b0;
            end
            expect_equal("busy while running", 32'(busy), 32'(1));
            @(posedge clk);
            #1;
            cycles++;
            if (cycles > 20000) begin
                $fatal(1, "BIST never finished");
            end
        end
        expect_equal("busy at done", 32'(busy), 32'(0));
    endtask

    integer cycles;

    initial begin
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;

        // good memories
        run(cycles);
        $display("memory_bist: good run of %0d cycles, result %h", cycles, result);
        expect_equal("cycles", 32'(cycles), 32'(2 * (256 + 4 * 512 + 256) + 8));
        expect_equal("reads checked", 32'(checks), 32'(2 * 5 * 256));
        expect_equal("result", 32'(result), 32'(0));
        expect_equal("fail", 32'(fail), 32'(0));

        // a stuck read-data bit and an address line stuck low
        force g_memory[7].u_sram.rdata[5] = 1'b0;
        force g_memory[12].u_sram.bist_address[3] = 1'b0;
        run(cycles);
        $display("memory_bist: faulty run of %0d cycles, result %h", cycles, result);
        expect_equal("result", 32'(result), 32'((1 << 7) | (1 << 12)));
        expect_equal("fail", 32'(fail), 32'(1));
        release g_memory[7].u_sram.rdata[5];
        release g_memory[12].u_sram.bist_address[3];

        // clean again
        run(cycles);
        expect_equal("result after release", 32'(result), 32'(0));

        $display("memory_bist: %0d errors", errors);
        if (errors != 0) begin
            $fatal(1, "memory_bist FAILED");
        end
        $display("memory_bist PASSED");
        $finish;
    end

endmodule
