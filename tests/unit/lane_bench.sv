// ---------------------------------------------------------------------------
// lane_bench.sv : lane against reference vectors, cycle by cycle
// ---------------------------------------------------------------------------

module lane_bench;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [2:0]  op = '0;
    logic        first = 1'b0;
    logic        last = 1'b0;
    logic [5:0]  lag = '0;
    logic [23:0] a = '0;
    logic [23:0] b = '0;
    logic [25:0] samples = '0;
    logic [48:0] window = '0;
    logic [23:0] result;

    // The wake of the lane's clock gate, as train_control registers it
    logic        wake;

    assign wake = (op != 3'd0) || first || last;

    lane u_lane (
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
        .result  (result)
    );

    always #5 clk = ~clk;

    // =======================================================================
    // Vectors
    // =======================================================================

    string       path;
    integer      handle;
    integer      count;
    integer      fields;
    integer      errors = 0;
    logic [23:0] expected;

    initial begin
        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "no +vectors file");
        end
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        fields = $fscanf(handle, "%d\n", count);

        repeat (3) @(posedge clk);
        rst_n = 1'b1;

        for (integer cycle = 0; cycle < count; cycle++) begin
            @(posedge clk);
            #1;
            fields = $fscanf(handle, "%h %h %h %h %h %h %h %h %h\n",
                             op, first, last, lag, a, b, samples, window, expected);
            if (fields != 9) begin
                $fatal(1, "bad vector line %0d", cycle);
            end
            if (result !== expected) begin
                errors++;
                if (errors <= 10) begin
                    $display("cycle %0d: result %h, expected %h", cycle, result, expected);
                end
            end
        end

        $display("lane: %0d cycles, %0d errors", count, errors);
        if (errors != 0) begin
            $fatal(1, "lane FAILED");
        end
        $display("lane PASSED");
        $finish;
    end

endmodule
