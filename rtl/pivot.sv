// ---------------------------------------------------------------------------
// pivot.sv : reciprocal square root, noise floor and broadcast bus
// ---------------------------------------------------------------------------

module pivot (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        clear,
    input  logic        take,
    input  logic        column0,
    input  logic [23:0] diag,
    input  logic [23:0] sigma2,
    input  logic [3:0]  norm_shift,
    input  logic [2:0]  sel,
    input  logic [23:0] row_data,
    input  logic [23:0] vs_rdata,
    input  logic [25:0] cap_samples,
    input  logic [48:0] cap_window,
    input  logic [23:0] gram_value,
    output logic [23:0] bcast_value,
    output logic [25:0] bcast_samples,
    output logic [48:0] bcast_window,
    output logic        fail,
    output logic [23:0] rho_out
);

    // =======================================================================
    // Broadcast sources
    // =======================================================================

    localparam logic [2:0] ZERO = 3'd0;
    localparam logic [2:0] ROW  = 3'd1;
    localparam logic [2:0] VS   = 3'd2;
    localparam logic [2:0] CAP  = 3'd3;
    localparam logic [2:0] GRAM = 3'd4;
    localparam logic [2:0] RHO  = 3'd5;
    localparam logic [2:0] S2F  = 3'd6;
    localparam logic [2:0] VSN  = 3'd7;

    // =======================================================================
    // Seed table
    // =======================================================================

    // Entry i holds isqrt(floor(2^41 / (2i + 1))) for i = 64 .. 255. The
    // normalized diagonal never indexes below 64, so those entries are zero.
    function automatic logic [16:0] integer_root(input logic [63:0] value);
        logic [63:0] root;
        logic [63:0] trial;
        root = '0;
        for (int bit_index = 17; bit_index >= 0; bit_index--) begin
            trial = root | (64'd1 << bit_index);
            if (trial * trial <= value) begin
                root = trial;
            end
        end
        return root[16:0];
    endfunction

    function automatic logic [256*17-1:0] seed_table();
        logic [256*17-1:0] entries;
        logic [63:0]       quotient;
        entries = '0;
        for (int index = 64; index < 256; index++) begin
            quotient = (64'd1 << 41) / (64'(2 * index + 1));
            entries[index*17 +: 17] = integer_root(quotient);
        end
        return entries;
    endfunction

    localparam logic [256*17-1:0] SEED = seed_table();

    // =======================================================================
    // Root pipeline clock
    // =======================================================================

    // The root of a take reaches rho_out on the thirteenth edge after it, in
    // the cycle in which the schedule broadcasts it, and rho_out then holds
    // until the next take. The gate opens for take and the twelve edges
    // after it, and in reset. The broadcast stage below stays on the
    // free-running clock.
    localparam logic [3:0] ROOT_EDGES = 4'd12;

    logic       root_busy;
    logic [3:0] root_count;
    logic       root_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_busy <= 1'b1;
            root_count <= '0;
        end else if (take) begin
            root_busy <= 1'b1;
            root_count <= ROOT_EDGES;
        end else begin
            root_busy <= (root_count > 4'd1);
            root_count <= (root_count != 4'd0) ? root_count - 4'd1 : 4'd0;
        end
    end

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (take || root_busy),
        .test_enable (scan_en),
        .gated_clk   (root_clk)
    );

    // =======================================================================
    // Transport from lane 0, cycles k+1 and k+2
    // =======================================================================

    logic        take_near;
    logic        column0_near;
    logic [23:0] diag_near;
    logic        take_here;
    logic        column0_here;
    logic [23:0] diag_here;

    always_ff @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            take_near <= 1'b0;
            column0_near <= 1'b0;
            diag_near <= '0;
            take_here <= 1'b0;
            column0_here <= 1'b0;
            diag_here <= '0;
        end else begin
            take_near <= take;
            column0_near <= column0;
            diag_near <= diag;
            take_here <= take_near;
            column0_here <= column0_near;
            diag_here <= diag_near;
        end
    end

    // =======================================================================
    // Floor and clamp, cycle k+3
    // =======================================================================

    // The floor never goes below 1,024, which keeps rho inside Q7.17.
    localparam logic signed [23:0] FLOOR_MINIMUM = 24'sd1024;

    logic signed [23:0] diagonal;
    logic signed [23:0] first_floor;
    logic signed [23:0] floor_value;
    logic signed [23:0] floor_now;
    logic               below_floor;
    logic signed [23:0] floored;

    assign diagonal = diag_here;
    assign first_floor = ((diagonal >>> 12) > FLOOR_MINIMUM) ? (diagonal >>> 12) : FLOOR_MINIMUM;
    assign floor_now = column0_here ? first_floor : floor_value;
    assign below_floor = (diagonal <= floor_now);
    assign floored = below_floor ? floor_now : diagonal;

    logic [22:0] clamped;

    always_ff @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            floor_value <= '0;
            clamped <= '0;
        end else begin
            if (take_here && column0_here) begin
                floor_value <= floor_now;
            end
            clamped <= (floored <= 24'sd0) ? 23'd1 : floored[22:0];
        end
    end

    // clear comes at any time, so fail stays on the free-running clock
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else if (clear) begin
            fail <= 1'b0;
        end else if (take_here && below_floor) begin
            fail <= 1'b1;
        end
    end

    // =======================================================================
    // Normalization, cycle k+4
    // =======================================================================

    // The exponent e is the least one with d * 4^e >= 2^20, or -1 (negative
    // flag) where d >= 2^22.
    logic [3:0]  exponent_next;
    logic [21:0] normalized_next;

    always_comb begin
        exponent_next = 4'd10;
        for (int step = 9; step >= 0; step--) begin
            if ((clamped >> (20 - 2 * step)) != 23'd0) begin
                exponent_next = 4'(step);
            end
        end
    end

    assign normalized_next = clamped[22] ? 22'(clamped >> 2) : 22'(clamped << (2 * exponent_next));

    logic        negative_s2;
    logic [3:0]  exponent_s2;
    logic [21:0] normalized;

    always_ff @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            negative_s2 <= 1'b0;
            exponent_s2 <= '0;
            normalized <= '0;
        end else begin
            negative_s2 <= clamped[22];
            exponent_s2 <= exponent_next;
            normalized <= normalized_next;
        end
    end

    // =======================================================================
    // Seed lookup, cycle k+5
    // =======================================================================

    logic        negative_s3;
    logic [3:0]  exponent_s3;
    logic [21:0] normalized_s3;
    logic [16:0] seed;

    always_ff @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            negative_s3 <= 1'b0;
            exponent_s3 <= '0;
            normalized_s3 <= '0;
            seed <= '0;
        end else begin
            negative_s3 <= negative_s2;
            exponent_s3 <= exponent_s2;
            normalized_s3 <= normalized;
            seed <= SEED[normalized[21:14]*17 +: 17];
        end
    end

    // =======================================================================
    // Square of the seed, cycles k+6 and k+7
    // =======================================================================

    logic        negative_s4;
    logic [3:0]  exponent_s4;
    logic [21:0] normalized_s4;
    logic [16:0] seed_s4;
    logic [25:0] square_low;
    logic [24:0] square_high;

    always_ff @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            negative_s4 <= 1'b0;
            exponent_s4 <= '0;
            normalized_s4 <= '0;
            seed_s4 <= '0;
            square_low <= '0;
            square_high <= '0;
        end else begin
            negative_s4 <= negative_s3;
            exponent_s4 <= exponent_s3;
            normalized_s4 <= normalized_s3;
            seed_s4 <= seed;
            square_low <= seed * seed[8:0];
            square_high <= seed * seed[16:9];
        end
    end

    logic        negative_s5;
    logic [3:0]  exponent_s5;
    logic [21:0] normalized_s5;
    logic [16:0] seed_s5;
    logic [33:0] square;

    always_ff @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            negative_s5 <= 1'b0;
            exponent_s5 <= '0;
            normalized_s5 <= '0;
            seed_s5 <= '0;
            square <= '0;
        end else begin
            negative_s5 <= negative_s4;
            exponent_s5 <= exponent_s4;
            normalized_s5 <= normalized_s4;
            seed_s5 <= seed_s4;
            square <= {square_high, 9'b0} + 34'(square_low);
        end
    end

    // =======================================================================
    // Newton correction term, cycles k+8 to k+10
    // =======================================================================

    // The products here and in the Newton step split their narrower operand
    // (normalized_s5, seed_s8), so that each adds fewer rows and fits the
    // 5.80 ns clock.
    logic        negative_s6;
    logic [3:0]  exponent_s6;
    logic [16:0] seed_s6;
    logic [44:0] error_low;
    logic [44:0] error_high;

    always_ff @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            negative_s6 <= 1'b0;
            exponent_s6 <= '0;
            seed_s6 <= '0;
            error_low <= '0;
            error_high <= '0;
        end else begin
            negative_s6 <= negative_s5;
            exponent_s6 <= exponent_s5;
            seed_s6 <= seed_s5;
            error_low <= square * normalized_s5[10:0];
            error_high <= square * normalized_s5[21:11];
        end
    end

    // The low bits of the sum only carry into the kept ones.
    // verilator lint_off UNUSEDSIGNAL
    logic [55:0] error_sum;
    // verilator lint_on UNUSEDSIGNAL

    assign error_sum = {error_high, 11'b0} + 56'(error_low);

    logic        negative_s7;
    logic [3:0]  exponent_s7;
    logic [16:0] seed_s7;
    logic [33:0] error_scaled;

    always_ff @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            negative_s7 <= 1'b0;
            exponent_s7 <= '0;
            seed_s7 <= '0;
            error_scaled <= '0;
        end else begin
            negative_s7 <= negative_s6;
            exponent_s7 <= exponent_s6;
            seed_s7 <= seed_s6;
            error_scaled <= error_sum[55:22];
        end
    end

    logic        negative_s8;
    logic [3:0]  exponent_s8;
    logic [16:0] seed_s8;
    logic [33:0] correction;

    always_ff @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            negative_s8 <= 1'b0;
            exponent_s8 <= '0;
            seed_s8 <= '0;
            correction <= '0;
        end else begin
            negative_s8 <= negative_s7;
            exponent_s8 <= exponent_s7;
            seed_s8 <= seed_s7;
            correction <= 34'h3_0000_0000 - error_scaled;
        end
    end

    // =======================================================================
    // Newton step, cycles k+11 and k+12
    // =======================================================================

    logic        negative_s9;
    logic [3:0]  exponent_s9;
    logic [42:0] step_low;
    logic [41:0] step_high;

    always_ff @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            negative_s9 <= 1'b0;
            exponent_s9 <= '0;
            step_low <= '0;
            step_high <= '0;
        end else begin
            negative_s9 <= negative_s8;
            exponent_s9 <= exponent_s8;
            step_low <= correction * seed_s8[8:0];
            step_high <= correction * seed_s8[16:9];
        end
    end

    // verilator lint_off UNUSEDSIGNAL
    logic [50:0] step_sum;
    // verilator lint_on UNUSEDSIGNAL

    assign step_sum = {step_high, 9'b0} + 51'(step_low);

    logic        negative_s10;
    logic [3:0]  exponent_s10;
    logic [18:0] refined;

    always_ff @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            negative_s10 <= 1'b0;
            exponent_s10 <= '0;
            refined <= '0;
        end else begin
            negative_s10 <= negative_s9;
            exponent_s10 <= exponent_s9;
            refined <= step_sum[50:32];
        end
    end

    // =======================================================================
    // Scale back and limit, cycle k+13
    // =======================================================================

    logic [28:0] rescaled;

    assign rescaled = negative_s10 ? 29'(refined >> 1) : (29'(refined) << exponent_s10);

    always_ff @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            rho_out <= '0;
        end else begin
            rho_out <= (rescaled > 29'h7F_FFFF) ? 24'h7F_FFFF : rescaled[23:0];
        end
    end

    // =======================================================================
    // Floored noise term
    // =======================================================================

    localparam logic signed [23:0] NOISE_MINIMUM = 24'sd2048;

    logic [23:0] s2f;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2f <= NOISE_MINIMUM;
        end else if ($signed(sigma2) > NOISE_MINIMUM) begin
            s2f <= sigma2;
        end else begin
            s2f <= NOISE_MINIMUM;
        end
    end

    // =======================================================================
    // Broadcast bus
    // =======================================================================

    logic [23:0] vs_value;
    logic [23:0] value_next;

    // Normalized right-hand side
    logic signed [33:0] vs_wide;
    logic signed [33:0] vs_shifted;
    logic [23:0]        vs_normalized;

    assign vs_wide = 34'($signed(vs_value));
    assign vs_shifted = vs_wide <<< norm_shift;

    always_comb begin
        if (vs_shifted > 34'sd8388607) begin
            vs_normalized = 24'h7F_FFFF;
        end else if (vs_shifted < -34'sd8388608) begin
            vs_normalized = 24'h80_0000;
        end else begin
            vs_normalized = vs_shifted[23:0];
        end
    end

    always_comb begin
        case (sel)
            ZERO:    value_next = '0;
            ROW:     value_next = row_data;
            VS:      value_next = vs_value;
            GRAM:    value_next = gram_value;
            RHO:     value_next = rho_out;
            S2F:     value_next = s2f;
            VSN:     value_next = vs_normalized;
            CAP:     value_next = '0;
            default: value_next = '0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vs_value <= '0;
            bcast_value <= '0;
            bcast_samples <= '0;
            bcast_window <= '0;
        end else begin
            vs_value <= vs_rdata;
            bcast_value <= value_next;
            bcast_samples <= cap_samples;
            bcast_window <= cap_window;
        end
    end

endmodule
