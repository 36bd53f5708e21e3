// ---------------------------------------------------------------------------
// bist_repeater.sv : BIST bundle and fail return near one memory group
// ---------------------------------------------------------------------------

module bist_repeater #(
    parameter int MEMORIES = 8
) (
    input  logic                clk,
    input  logic                rst_n,

    // From the BIST controller
    input  logic                bist_en,
    input  logic                bist_req,
    input  logic                bist_we,
    input  logic [7:0]          bist_addr,
    input  logic [31:0]         bist_wdata,
    input  logic                bist_check,
    input  logic [31:0]         bist_expected,
    output logic [MEMORIES-1:0] returned_fail,

    // To the wrappers of the group
    output logic                copy_en,
    output logic                copy_req,
    output logic                copy_we,
    output logic [7:0]          copy_addr,
    output logic [31:0]         copy_wdata,
    output logic                copy_check,
    output logic [31:0]         copy_expected,
    input  logic [MEMORIES-1:0] memory_fail
);

    // =======================================================================
    // Bundle copy
    // =======================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_en <= 1'b0;
            copy_req <= 1'b0;
            copy_we <= 1'b0;
            copy_addr <= '0;
            copy_wdata <= '0;
            copy_check <= 1'b0;
            copy_expected <= '0;
        end else begin
            copy_en <= bist_en;
            copy_req <= bist_req;
            copy_we <= bist_we;
            copy_addr <= bist_addr;
            copy_wdata <= bist_wdata;
            copy_check <= bist_check;
            copy_expected <= bist_expected;
        end
    end

    // =======================================================================
    // Fail return
    // =======================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            returned_fail <= '0;
        end else begin
            returned_fail <= memory_fail;
        end
    end

endmodule
