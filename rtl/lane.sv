// ---------------------------------------------------------------------------
// lane.sv : multiply-subtract lane of the solver array
// ---------------------------------------------------------------------------

module lane (
    input  logic        clk,
    input  logic        rst_n,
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

    // =======================================================================
    // Operand stage, cycle k+1
    // =======================================================================

    // Pilot reference signs
    logic [6:0] lag_next;
    logic       sign0_select;
    logic       sign1_select;

    assign lag_next = {1'b0, lag} + 7'd1;
    assign sign0_select = (lag_next <= 7'd48) ? window[lag_next[5:0]] : 1'b0;
    assign sign1_select = (lag <= 6'd48) ? window[lag] : 1'b0;

    logic [2:0]         operand_op;
    logic               operand_first;
    logic               operand_last;
    logic signed [23:0] multiplicand;
    logic signed [23:0] multiplier;
    logic signed [12:0] sum0;
    logic signed [12:0] sum1;
    logic               sign0;
    logic               sign1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_op <= NOP;
            operand_first <= 1'b0;
            operand_last <= 1'b0;
            multiplicand <= '0;
            multiplier <= '0;
            sum0 <= '0;
            sum1 <= '0;
            sign0 <= 1'b0;
            sign1 <= 1'b0;
        end else begin
            operand_op <= op;
            operand_first <= first;
            operand_last <= last;
            multiplicand <= (op == SCALE) ? result : a;
            multiplier <= b;
            sum0 <= samples[12:0];
            sum1 <= samples[25:13];
            sign0 <= sign0_select;
            sign1 <= sign1_select;
        end
    end

    // =======================================================================
    // Partial products, cycle k+2
    // =======================================================================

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

    // Correlation term
    logic signed [13:0] term0;
    logic signed [13:0] term1;
    logic signed [14:0] correlation;

    assign term0 = sign0 ? -14'(sum0) : 14'(sum0);
    assign term1 = sign1 ? -14'(sum1) : 14'(sum1);
    assign correlation = 15'(term0) + 15'(term1);

    // Side operand for the additive operations
    logic signed [23:0] side_next;

    always_comb begin
        case (operand_op)
            ADDA:    side_next = multiplicand;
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

    always_ff @(posedge clk or negedge rst_n) begin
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

    logic [2:0]  addend_op;
    logic        addend_clear;
    logic        addend_last;
    logic        addend_negate;
    logic [47:0] addend;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            addend_op <= NOP;
            addend_clear <= 1'b0;
            addend_last <= 1'b0;
            addend_negate <= 1'b0;
            addend <= '0;
        end else begin
            addend_op <= product_op;
            addend_clear <= product_first || (product_op == SCALE);
            addend_last <= product_last || (product_op == SCALE);
            addend_negate <= (product_op == MSUB);
            addend <= addend_next;
        end
    end

    // =======================================================================
    // Accumulator, cycle k+4
    // =======================================================================

    // Subtraction adds the inverted addend with a carry in.
    logic [47:0] accumulator;
    logic [47:0] accumulator_base;
    logic [47:0] addend_signed;

    assign accumulator_base = addend_clear ? '0 : accumulator;
    assign addend_signed = addend ^ {48{addend_negate}};

    logic [2:0] round_op;
    logic       round_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= '0;
            round_op <= NOP;
            round_last <= 1'b0;
        end else begin
            accumulator <= accumulator_base + addend_signed + 48'(addend_negate);
            round_op <= addend_op;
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
        case (round_op)
            SCALE:   rounding_bias = 49'sd65536;
            CORR:    rounding_bias = 49'sd0;
            default: rounding_bias = 49'sd2097152;
        endcase
    end

    assign rounded = $signed({accumulator[47], accumulator}) + rounding_bias;

    always_comb begin
        case (round_op)
            SCALE:   shifted = rounded >>> 17;
            CORR:    shifted = rounded;
            default: shifted = rounded >>> 22;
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

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= '0;
        end else if (round_last) begin
            result <= saturated;
        end
    end

endmodule
