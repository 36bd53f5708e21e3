// ---------------------------------------------------------------------------
// sram_bench.sv : SRAM wrapper latency, ports and scan deselect
// ---------------------------------------------------------------------------

module sram_bench;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        req = 1'b0;
    logic        we = 1'b0;
    logic [7:0]  addr = '0;
    logic [31:0] wdata = '0;
    logic [31:0] rdata;
    logic        bist_en = 1'b0;
    logic        bist_req = 1'b0;
    logic        bist_we = 1'b0;
    logic [7:0]  bist_addr = '0;
    logic [31:0] bist_wdata = '0;
    logic        bist_check = 1'b0;
    logic [31:0] bist_expected = '0;
    logic        bist_fail;

    sram_256x32 u_sram (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .req           (req),
        .we            (we),
        .addr          (addr),
        .wdata         (wdata),
        .rdata         (rdata),
        .bist_en       (bist_en),
        .bist_req      (bist_req),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_wdata    (bist_wdata),
        .bist_check    (bist_check),
        .bist_expected (bist_expected),
        .bist_fail     (bist_fail)
    );

    always #5 clk = ~clk;

    // =======================================================================
    // Reference
    // =======================================================================

    logic [31:0] contents [256];
    logic [31:0] expected_data;
    logic        pending_valid [3];
    logic [31:0] pending_data [3];
    integer      errors = 0;
    integer      reads = 0;
    logic        fail_wanted = 1'b0;
    integer      compares = 0;

    // One call per cycle, after the inputs of that cycle are set: the access
    // reaches the memory in order, and its read data shows three cycles on.
    task automatic step();
        logic        active;
        logic        is_write;
        logic [7:0]  where;
        logic [31:0] what;
        active = bist_en ? bist_req : req;
        is_write = bist_en ? bist_we : we;
        where = bist_en ? bist_addr : addr;
        what = bist_en ? bist_wdata : wdata;
        if (pending_valid[2]) begin
            expected_data = pending_data[2];
        end
        if (rdata !== expected_data) begin
            errors++;
            if (errors <= 10) begin
                $display("%t rdata %h, expected %h", $time, rdata, expected_data);
            end
        end
        // BIST compare against the read register, half the time a match
        if (bist_fail !== fail_wanted) begin
            errors++;
            if (errors <= 10) begin
                $display("%t bist_fail %b, expected %b", $time, bist_fail, fail_wanted);
            end
        end
        bist_check = 1'($urandom());
        bist_expected = $urandom_range(0, 1) ? rdata : rdata ^ (32'd1 << $urandom_range(0, 31));
        fail_wanted = bist_check && (rdata != bist_expected);
        if (fail_wanted) begin
            compares++;
        end
        for (int stage = 2; stage >= 1; stage--) begin
            pending_valid[stage] = pending_valid[stage - 1];
            pending_data[stage] = pending_data[stage - 1];
        end
        pending_valid[0] = active && !scan_en && !is_write;
        pending_data[0] = contents[where];
        if (active && !scan_en && is_write) begin
            contents[where] = what;
        end
        if (pending_valid[0]) begin
            reads++;
        end
        @(posedge clk);
        #1;
    endtask

    task automatic idle();
        req = 1'b0;
        we = 1'b0;
        bist_req = 1'b0;
        bist_we = 1'b0;
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================

    initial begin
        for (int stage = 0; stage < 3; stage++) begin
            pending_valid[stage] = 1'b0;
        end
        expected_data = '0;
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;

        // fill, then read back to back
        for (int index = 0; index < 256; index++) begin
            req = 1'b1;
            we = 1'b1;
            addr = 8'(index);
            wdata = $urandom();
            step();
        end
        for (int index = 0; index < 256; index++) begin
            req = 1'b1;
            we = 1'b0;
            addr = 8'(index);
            wdata = $urandom();
            step();
        end
        idle();
        repeat (8) step();

        // read after write to one word
        for (int index = 0; index < 64; index++) begin
            req = 1'b1;
            we = 1'b1;
            addr = 8'($urandom());
            wdata = $urandom();
            step();
            we = 1'b0;
            step();
        end
        idle();
        repeat (4) step();

        // scan shift deselects both ports
        scan_en = 1'b1;
        for (int index = 0; index < 200; index++) begin
            req = 1'($urandom());
            we = 1'($urandom());
            addr = 8'($urandom());
            wdata = $urandom();
            bist_en = 1'($urandom());
            bist_req = 1'($urandom());
            bist_we = 1'($urandom());
            bist_addr = 8'($urandom());
            bist_wdata = $urandom();
            step();
        end
        scan_en = 1'b0;
        bist_en = 1'b0;
        idle();
        repeat (4) step();

        // random traffic on either port
        for (int index = 0; index < 20000; index++) begin
            if (index % 500 == 0) begin
                bist_en = 1'($urandom());
            end
            req = 1'($urandom());
            we = 1'($urandom());
            addr = 8'($urandom_range(0, 15));
            wdata = $urandom();
            bist_req = 1'($urandom());
            bist_we = 1'($urandom());
            bist_addr = 8'($urandom_range(0, 15));
            bist_wdata = $urandom();
            step();
        end
        idle();
        bist_en = 1'b0;
        repeat (4) step();

        // every word read back through the functional port
        for (int index = 0; index < 256; index++) begin
            req = 1'b1;
            we = 1'b0;
            addr = 8'(index);
            step();
        end
        idle();
        repeat (4) step();

        $display("sram_256x32: %0d reads, %0d failing compares, %0d errors", reads, compares, errors);
        if (compares < 100) begin
            errors++;
        end
        if (errors != 0) begin
            $fatal(1, "sram_256x32 FAILED");
        end
        $display("sram_256x32 PASSED");
        $finish;
    end

endmodule
