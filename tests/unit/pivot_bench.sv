// ---------------------------------------------------------------------------
// pivot_bench.sv : pivot roots, floors and broadcast
// ---------------------------------------------------------------------------

module pivot_bench;

    localparam logic [2:0] ZERO = 3'd0;
    localparam logic [2:0] ROW  = 3'd1;
    localparam logic [2:0] VS   = 3'd2;
    localparam logic [2:0] CAP  = 3'd3;
    localparam logic [2:0] GRAM = 3'd4;
    localparam logic [2:0] RHO  = 3'd5;
    localparam logic [2:0] S2F  = 3'd6;
    localparam logic [2:0] VSN  = 3'd7;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        clear = 1'b0;
    logic        take = 1'b0;
    logic        column0 = 1'b0;
    logic [23:0] diag = '0;
    logic [23:0] sigma2 = '0;
    logic [3:0]  norm_shift = '0;
    logic [2:0]  sel = ZERO;
    logic [23:0] row_data = '0;
    logic [23:0] vs_rdata = '0;
    logic [25:0] cap_samples = '0;
    logic [48:0] cap_window = '0;
    logic [23:0] gram_value = '0;
    logic [23:0] bcast_value;
    logic [25:0] bcast_samples;
    logic [48:0] bcast_window;
    logic        fail;
    logic [23:0] rho_out;

    pivot u_pivot (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .clear         (clear),
        .take          (take),
        .column0       (column0),
        .diag          (diag),
        .sigma2        (sigma2),
        .norm_shift    (norm_shift),
        .sel           (sel),
        .row_data      (row_data),
        .vs_rdata      (vs_rdata),
        .cap_samples   (cap_samples),
        .cap_window    (cap_window),
        .gram_value    (gram_value),
        .bcast_value   (bcast_value),
        .bcast_samples (bcast_samples),
        .bcast_window  (bcast_window),
        .fail          (fail),
        .rho_out       (rho_out)
    );

    always #5 clk = ~clk;

    integer errors = 0;

    task automatic check(input string what, input logic [63:0] seen, input logic [63:0] wanted);
        if (seen !== wanted) begin
            errors++;
            if (errors <= 20) begin
                $display("%t %s: %h, expected %h", $time, what, seen, wanted);
            end
        end
    endtask

    task automatic next_cycle();
        @(posedge clk);
        #1;
    endtask

    // =======================================================================
    // Reciprocal roots
    // =======================================================================

    typedef struct packed {
        logic        valid;
        logic [23:0] rho;
        logic        fail_seen;
    } expectation_t;

    expectation_t pipe [0:15];
    integer       checked = 0;

    task automatic advance(input logic valid, input logic [23:0] rho, input logic fail_seen);
        for (int stage = 15; stage >= 1; stage--) begin
            pipe[stage] = pipe[stage - 1];
        end
        pipe[0] = '{valid: valid, rho: rho, fail_seen: fail_seen};
        if (pipe[13].valid) begin
            check("rho_out", 64'(rho_out), 64'(pipe[13].rho));
            check("fail", 64'(fail), 64'(pipe[13].fail_seen));
            checked++;
        end
        if (pipe[14].valid) begin
            check("bcast_value RHO", 64'(bcast_value), 64'(pipe[14].rho));
        end
    endtask

    task automatic roots(input integer handle);
        integer      count;
        integer      fields;
        logic        group_first;
        logic        group_last;
        logic [23:0] diagonal;
        logic [23:0] rho;
        logic        fail_seen;
        logic        fail_group;
        fields = $fscanf(handle, "%d\n", count);
        for (int stage = 0; stage < 16; stage++) begin
            pipe[stage] = '0;
        end
        sel = RHO;
        for (integer index = 0; index < count; index++) begin
            fields = $fscanf(handle, "%h %h %h %h %h %h\n",
                             group_first, group_last, diagonal, rho, fail_seen, fail_group);
            if (fields != 6) begin
                $fatal(1, "bad vector line %0d", index);
            end
            if (group_first) begin
                clear = 1'b1;
                advance(1'b0, '0, 1'b0);
                next_cycle();
                clear = 1'b0;
                check("fail after clear", 64'(fail), 64'(0));
            end
            take = 1'b1;
            column0 = group_first;
            diag = diagonal;
            advance(1'b1, rho, fail_seen);
            next_cycle();
            take = 1'b0;
            column0 = 1'b0;
            diag = 24'($urandom());
            if (group_last) begin
                repeat (16) begin
                    advance(1'b0, '0, 1'b0);
                    next_cycle();
                end
                check("fail of group", 64'(fail), 64'(fail_group));
            end
        end
        $display("pivot: %0d roots checked", checked);
    endtask

    // =======================================================================
    // Broadcast sources
    // =======================================================================

    function automatic logic [23:0] normalized(input logic [23:0] value, input logic [3:0] shift);
        longint wide;
        wide = longint'($signed(value)) <<< shift;
        if (wide > 8388607) begin
            wide = 8388607;
        end
        if (wide < -8388608) begin
            wide = -8388608;
        end
        return wide[23:0];
    endfunction

    task automatic sources(input integer cycles);
        logic [23:0] wanted;
        logic [23:0] vs_before;
        logic [25:0] samples_before;
        logic [48:0] window_before;
        vs_before = vs_rdata;
        for (integer cycle = 0; cycle < cycles; cycle++) begin
            sel = 3'($urandom_range(0, 7));
            norm_shift = 4'($urandom_range(0, 10));
            row_data = 24'($urandom());
            gram_value = 24'($urandom());
            cap_samples = 26'($urandom());
            cap_window = {17'($urandom()), 32'($urandom())};
            case (sel)
                ROW:     wanted = row_data;
                VS:      wanted = vs_before;
                GRAM:    wanted = gram_value;
                RHO:     wanted = rho_out;
                S2F:     wanted = noise_floor(sigma2);
                VSN:     wanted = normalized(vs_before, norm_shift);
                default: wanted = '0;
            endcase
            vs_before = vs_rdata;
            samples_before = cap_samples;
            window_before = cap_window;
            next_cycle();
            vs_rdata = 24'($urandom()) >>> $urandom_range(0, 23);
            if ($urandom_range(0, 1) == 1) begin
                vs_rdata = ~vs_rdata;
            end
            check("bcast_value", 64'(bcast_value), 64'(wanted));
            check("bcast_samples", 64'(bcast_samples), 64'(samples_before));
            check("bcast_window", 64'(bcast_window), 64'(window_before));
        end
        $display("pivot: %0d broadcast cycles checked", cycles);
    endtask

    // =======================================================================
    // Floored noise term
    // =======================================================================

    localparam logic signed [23:0] NOISE_MINIMUM = 24'sd2048;

    function automatic logic [23:0] noise_floor(input logic [23:0] noise);
        return ($signed(noise) > NOISE_MINIMUM) ? noise : NOISE_MINIMUM;
    endfunction

    task automatic floors(input integer handle);
        integer      count;
        integer      fields;
        logic [23:0] floored;
        fields = $fscanf(handle, "%d\n", count);
        if (fields != 1) begin
            $fatal(1, "no noise terms in the vectors");
        end
        for (integer index = 0; index < count; index++) begin
            fields = $fscanf(handle, "%h %h\n", sigma2, floored);
            if (fields != 2) begin
                $fatal(1, "bad noise line %0d", index);
            end
            sel = S2F;
            next_cycle();
            next_cycle();
            check("bcast_value S2F", 64'(bcast_value), 64'(floored));
            sel = ZERO;
            next_cycle();
        end
        $display("pivot: %0d noise floors checked", count);
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================

    string  path;
    integer handle;

    initial begin
        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "no +vectors file");
        end
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;
        next_cycle();

        handle = $fopen(path, "r");
        if (handle == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        roots(handle);
        sources(2500);
        sigma2 = 24'h000150;
        next_cycle();
        sources(2500);
        sigma2 = 24'h001150;
        next_cycle();
        sources(2500);
        floors(handle);

        $display("pivot: %0d errors", errors);
        if (errors != 0) begin
            $fatal(1, "pivot FAILED");
        end
        $display("pivot PASSED");
        $finish;
    end

endmodule
