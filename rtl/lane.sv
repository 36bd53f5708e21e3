// ---------------------------------------------------------------------------
// lane.sv : multiply-subtract lane of the solver array
// ---------------------------------------------------------------------------

module lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        wake,
    input  logic [2:0]  op,
    input  logic        first,
    input  logic        last,
    input  logic [5:0]  lag,
    input  logic [23:0] a,
    input  logic [23:0] b,
    input  logic [25:0] samples,
    input  logic [48:0] window,
    output logic [23:0] result
);

    // =======================================================================
    // Operation codes
    // =======================================================================

    localparam logic [2:0] NOP   = 3'd0;
    localparam logic [2:0] MSUB  = 3'd1;
    localparam logic [2:0] MADD  = 3'd2;
    localparam logic [2:0] ADDA  = 3'd3;
    localparam logic [2:0] ADDB  = 3'd4;
    localparam logic [2:0] SCALE = 3'd5;
    localparam logic [2:0] CORR  = 3'd6;
    localparam logic [2:0] ADDBQ = 3'd7;

    // Past the product stage only the rounding tells the operations apart.
    // The two-bit kind frees the flops of drain here and of wake in
    // train_control, so the lane array keeps its flop count.
    localparam logic [1:0] KIND_IDLE      = 2'd0;
    localparam logic [1:0] KIND_SUM       = 2'd1;
    localparam logic [1:0] KIND_SCALE     = 2'd2;
    localparam logic [1:0] KIND_CORRELATE = 2'd3;

    // =======================================================================
    // Lane clock
    // =======================================================================

    // wake is registered in train_control with the command: not a NOP, or
    // first or last set. drain holds the gate open until the command has
    // left the rounding stage. An idle lane's NOP with first and last must
    // open it too, or the accumulator keeps a stale sum. drain is set in
    // reset, so that every lane register takes a clock edge while reset is
    // asserted.
    logic operand_live;
    logic product_live;
    logic addend_live;
    logic drain;
    logic lane_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain <= 1'b1;
        end else begin
            drain <= wake || operand_live || product_live || addend_live;
        end
    end

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (wake || drain),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // =======================================================================
    // Input registers, cycle k+1
    // =======================================================================

    // The broadcast and crossbar wires cross the whole array, so every input
    // goes straight into a register and all decoding waits a cycle.
    logic [2:0]         operand_op;
    logic               operand_first;
    logic               operand_last;
    logic [5:0]         operand_lag;
    logic signed [23:0] operand_a;
    logic signed [23:0] operand_result;
    logic signed [23:0] multiplier;
    logic [25:0]        operand_samples;
    logic [48:0]        operand_window;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_op <= NOP;
            operand_first <= 1'b0;
            operand_last <= 1'b0;
            operand_lag <= '0;
            operand_a <= '0;
            operand_result <= '0;
            multiplier <= '0;
            operand_samples <= '0;
            operand_window <= '0;
        end else begin
            operand_op <= op;
            operand_first <= first;
            operand_last <= last;
            operand_lag <= lag;
            operand_a <= a;
            operand_result <= result;
            multiplier <= b;
            operand_samples <= samples;
            operand_window <= window;
        end
    end

    assign operand_live = (operand_op != NOP) || operand_first || operand_last;

    // =======================================================================
    // Partial products and correlation, cycle k+2
    // =======================================================================

    logic signed [23:0] multiplicand;

    // SCALE takes the result register as it stood in cycle k, because a
    // rounding in k+1 may already overwrite it.
    assign multiplicand = (operand_op == SCALE) ? operand_result : operand_a;

    // The multiplier is split on b into a signed upper and an unsigned lower
    // half, so each stage holds one 24 x 12 array.
    logic signed [12:0] multiplier_low;
    logic signed [11:0] multiplier_high;
    logic signed [36:0] product_low_next;
    logic signed [35:0] product_high_next;

    assign multiplier_low = $signed({1'b0, multiplier[11:0]});
    assign multiplier_high = multiplier[23:12];
    assign product_low_next = multiplicand * multiplier_low;
    assign product_high_next = multiplicand * multiplier_high;

    // Pilot reference signs
    logic [63:0] window_here;
    logic [63:0] window_next;
    logic        sign0;
    logic        sign1;

    // Lags past the window's end read zero. The window is also indexed one
    // place up for sign0, so neither sign waits for an increment of the lag.
    assign window_here = 64'(operand_window);
    assign window_next = 64'(operand_window[48:1]);
    assign sign0 = window_next[operand_lag];
    assign sign1 = window_here[operand_lag];

    // Correlation term
    logic signed [12:0] sum0;
    logic signed [12:0] sum1;
    logic signed [14:0] plus_plus;
    logic signed [14:0] plus_minus;
    logic signed [14:0] minus_plus;
    logic signed [14:0] minus_minus;
    logic signed [14:0] correlation;

    assign sum0 = operand_samples[12:0];
    assign sum1 = operand_samples[25:13];

    // All four signed sums are formed while the signs are looked up, so the
    // signs only select.
    assign plus_plus = 15'(sum0) + 15'(sum1);
    assign plus_minus = 15'(sum0) - 15'(sum1);
    assign minus_plus = 15'(sum1) - 15'(sum0);
    assign minus_minus = -15'(sum0) - 15'(sum1);

    always_comb begin
        case ({sign0, sign1})
            2'b00:   correlation = plus_plus;
            2'b01:   correlation = plus_minus;
            2'b10:   correlation = minus_plus;
            default: correlation = minus_minus;
        endcase
    end

    // Side operand for the additive operations
    logic signed [23:0] side_next;

    always_comb begin
        case (operand_op)
            ADDA:    side_next = operand_a;
            ADDB:    side_next = multiplier;
            ADDBQ:   side_next = multiplier;
            CORR:    side_next = 24'(correlation);
            default: side_next = '0;
        endcase
    end

    logic [2:0]         product_op;
    logic               product_first;
    logic               product_last;
    logic signed [36:0] product_low;
    logic signed [35:0] product_high;
    logic signed [23:0] side;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_op <= NOP;
            product_first <= 1'b0;
            product_last <= 1'b0;
            product_low <= '0;
            product_high <= '0;
            side <= '0;
        end else begin
            product_op <= operand_op;
            product_first <= operand_first;
            product_last <= operand_last;
            product_low <= product_low_next;
            product_high <= product_high_next;
            side <= side_next;
        end
    end

    assign product_live = (product_op != NOP) || product_first || product_last;

    // =======================================================================
    // Product and addend, cycle k+3
    // =======================================================================

    logic signed [47:0] product;

    assign product = $signed({product_high, 12'b0}) + 48'(product_low);

    logic signed [47:0] addend_next;

    always_comb begin
        case (product_op)
            MSUB:    addend_next = product;
            MADD:    addend_next = product;
            SCALE:   addend_next = product;
            ADDA:    addend_next = $signed({{2{side[23]}}, side, 22'b0});
            ADDB:    addend_next = $signed({{2{side[23]}}, side, 22'b0});
            ADDBQ:   addend_next = $signed({{5{side[23]}}, side, 19'b0});
            CORR:    addend_next = 48'(side);
            default: addend_next = '0;
        endcase
    end

    logic [1:0]  addend_kind_next;

    always_comb begin
        case (product_op)
            NOP:     addend_kind_next = KIND_IDLE;
            SCALE:   addend_kind_next = KIND_SCALE;
            CORR:    addend_kind_next = KIND_CORRELATE;
            default: addend_kind_next = KIND_SUM;
        endcase
    end

    logic [1:0]  addend_kind;
    logic        addend_clear;
    logic        addend_last;
    logic        addend_negate;
    logic [47:0] addend;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            addend_kind <= KIND_IDLE;
            addend_clear <= 1'b0;
            addend_last <= 1'b0;
            addend_negate <= 1'b0;
            addend <= '0;
        end else begin
            addend_kind <= addend_kind_next;
            addend_clear <= product_first || (product_op == SCALE);
            addend_last <= product_last || (product_op == SCALE);
            addend_negate <= (product_op == MSUB);
            addend <= addend_next;
        end
    end

    assign addend_live = (addend_kind != KIND_IDLE) || addend_clear || addend_last;

    // =======================================================================
    // Accumulator, cycle k+4
    // =======================================================================

    // Subtraction adds the inverted addend with a carry in.
    logic [47:0] accumulator;
    logic [47:0] accumulator_base;
    logic [47:0] addend_signed;

    assign accumulator_base = addend_clear ? '0 : accumulator;
    assign addend_signed = addend ^ {48{addend_negate}};

    logic [1:0] round_kind;
    logic       round_last;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= '0;
            round_kind <= KIND_IDLE;
            round_last <= 1'b0;
        end else begin
            accumulator <= accumulator_base + addend_signed + 48'(addend_negate);
            round_kind <= addend_kind;
            round_last <= addend_last;
        end
    end

    // =======================================================================
    // Rounding and saturation, cycle k+5
    // =======================================================================

    logic signed [48:0] rounding_bias;
    logic signed [48:0] rounded;
    logic signed [48:0] shifted;
    logic signed [23:0] saturated;

    always_comb begin
        case (round_kind)
            KIND_SCALE:     rounding_bias = 49'sd65536;
            KIND_CORRELATE: rounding_bias = 49'sd0;
            default:        rounding_bias = 49'sd2097152;
        endcase
    end

    assign rounded = $signed({accumulator[47], accumulator}) + rounding_bias;

    always_comb begin
        case (round_kind)
            KIND_SCALE:     shifted = rounded >>> 17;
            KIND_CORRELATE: shifted = rounded;
            default:        shifted = rounded >>> 22;
        endcase
    end

    always_comb begin
        if (shifted > 49'sd8388607) begin
            saturated = 24'sh7FFFFF;
        end else if (shifted < -49'sd8388608) begin
            saturated = 24'sh800000;
        end else begin
            saturated = shifted[23:0];
        end
    end

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= '0;
        end else if (round_last) begin
            result <= saturated;
        end
    end

endmodule
