// ---------------------------------------------------------------------------
// lane_cosim_tb.sv : gated lane against release 2.0.1's lane
// ---------------------------------------------------------------------------

module lane_cosim_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        wake = 1'b0;
    logic [2:0]  op = '0;
    logic        first = 1'b0;
    logic        last = 1'b0;
    logic [5:0]  lag = '0;
    logic [23:0] a = '0;
    logic [23:0] b = '0;
    logic [25:0] samples = '0;
    logic [48:0] window = '0;
    logic [23:0] result_reference;
    logic [23:0] result_gated;

    lane_reference u_reference (
        .clk     (clk),
        .rst_n   (rst_n),
        .op      (op),
        .first   (first),
        .last    (last),
        .lag     (lag),
        .a       (a),
        .b       (b),
        .samples (samples),
        .window  (window),
        .result  (result_reference)
    );

    lane u_gated (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (1'b0),
        .wake    (wake),
        .op      (op),
        .first   (first),
        .last    (last),
        .lag     (lag),
        .a       (a),
        .b       (b),
        .samples (samples),
        .window  (window),
        .result  (result_gated)
    );

    always #5 clk = ~clk;

    // =======================================================================
    // Compare
    // =======================================================================

    longint cycles = 0;
    longint errors = 0;
    longint closed = 0;
    longint idle_flags = 0;
    longint resets = 0;

    task automatic compare(input string when);
        if (result_gated !== result_reference) begin
            errors++;
            if (errors <= 10) begin
                $display("cycle %0d %s: gated %h, reference %h", cycles, when, result_gated, result_reference);
            end
        end
    endtask

    always @(negedge clk) begin
        compare("mid-cycle");
        if (!u_gated.u_clock_gate.enable) begin
            closed++;
        end
    end

    // =======================================================================
    // Stimulus
    // =======================================================================

    // The command registers change just after the edge, as train_control's
    // do. Bursts of commands alternate with idle stretches long enough for
    // the gate to close, and idle lanes get NOPs with first or last.
    integer idle_left = 0;
    integer burst_left = 0;
    integer reset_left = 0;
    integer spare_open;

    task automatic command();
        if (burst_left > 0) begin
            burst_left--;
            op = 3'($urandom_range(0, 7));
            first = ($urandom_range(0, 3) == 0);
            last = ($urandom_range(0, 3) == 0);
        end else if (idle_left > 0) begin
            idle_left--;
            op = 3'd0;
            first = ($urandom_range(0, 19) == 0);
            last = ($urandom_range(0, 19) == 0);
        end else if ($urandom_range(0, 1) == 0) begin
            burst_left = $urandom_range(1, 40);
            op = 3'd0;
            first = 1'b0;
            last = 1'b0;
        end else begin
            idle_left = $urandom_range(1, 16);
            op = 3'd0;
            first = 1'b0;
            last = 1'b0;
        end
        if ((op == 3'd0) && (first || last)) begin
            idle_flags++;
        end
`ifdef IGNORE_NOP_FLAGS
        wake = (op != 3'd0);
`else
        wake = (op != 3'd0) || first || last;
`endif
        // An enable that only opens more often must change nothing
        if ($urandom_range(0, 99) < spare_open) begin
            wake = 1'b1;
        end
        lag = 6'($urandom());
        a = 24'($urandom());
        b = 24'($urandom());
        samples = 26'($urandom());
        window = {17'($urandom()), 32'($urandom())};
    endtask

    longint total;

    initial begin
        if (!$value$plusargs("cycles=%d", total)) begin
            total = 1000000;
        end
        if (!$value$plusargs("spare=%d", spare_open)) begin
            spare_open = 3;
        end
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;

        while (cycles < total) begin
            @(posedge clk);
            compare("after the edge");
            #1;
            cycles++;
            command();

            // Rare resets, asserted at any point of a cycle
            if (reset_left > 0) begin
                reset_left--;
                if (reset_left == 0) begin
                    rst_n = 1'b1;
                end
            end else if ($urandom_range(0, 19999) == 0) begin
                reset_left = $urandom_range(1, 4);
                resets++;
                #($urandom_range(0, 8));
                rst_n = 1'b0;
            end
        end

        $display("lane co-simulation: %0d cycles, %0d resets, %0d idle NOPs with first or last, gate closed in %0d, %0d errors",
                 cycles, resets, idle_flags, closed, errors);
        if (errors != 0) begin
            $fatal(1, "lane co-simulation FAILED");
        end
        $display("lane co-simulation PASSED");
        $finish;
    end

endmodule
