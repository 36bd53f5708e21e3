// ---------------------------------------------------------------------------
// sram_256x32.sv : registered wrapper of one 256 x 32 SRAM
// ---------------------------------------------------------------------------

module sram_256x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        req,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata,
    input  logic        bist_en,
    input  logic        bist_req,
    input  logic        bist_we,
    input  logic [7:0]  bist_addr,
    input  logic [31:0] bist_wdata,
    input  logic        bist_check,
    input  logic [31:0] bist_expected,
    output logic        bist_fail
);

    // =======================================================================
    // Input registers
    // =======================================================================

    // These registers are the hold repair point of the macro's pins, so they
    // are placed next to them and nothing else sits between.
    logic        request;
    logic        write;
    logic [7:0]  address;
    logic [31:0] write_data;
    logic        bist_select;
    logic        bist_request;
    logic        bist_write;
    logic [7:0]  bist_address;
    logic [31:0] bist_write_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
            write <= 1'b0;
            address <= '0;
            write_data <= '0;
            bist_select <= 1'b0;
            bist_request <= 1'b0;
            bist_write <= 1'b0;
            bist_address <= '0;
            bist_write_data <= '0;
        end else begin
            request <= req;
            write <= we;
            address <= addr;
            write_data <= wdata;
            bist_select <= bist_en;
            bist_request <= bist_req;
            bist_write <= bist_we;
            bist_address <= bist_addr;
            bist_write_data <= bist_wdata;
        end
    end

    // Scan shift loads arbitrary values into the registers above, so both
    // enables are gated again after them.
    logic memory_enable;
    logic bist_memory_enable;

    assign memory_enable = request && !scan_en;
    assign bist_memory_enable = bist_request && !scan_en;

    // =======================================================================
    // Macro
    // =======================================================================

    logic [31:0] macro_data;

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (memory_enable),
        .A_WEN       (write),
        .A_REN       (!write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_select),
        .A_BIST_MEN  (bist_memory_enable),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (!bist_write),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_write_data),
        .A_BIST_BM   ({32{1'b1}})
    );

    // =======================================================================
    // Read register
    // =======================================================================

    logic read_pending;
    logic read_now;

    assign read_now = bist_select ? (bist_memory_enable && !bist_write) : (memory_enable && !write);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            rdata <= '0;
        end else begin
            read_pending <= read_now;
            if (read_pending) begin
                rdata <= macro_data;
            end
        end
    end

    // =======================================================================
    // BIST compare
    // =======================================================================

    // The expected word arrives in the cycle in which the read register holds
    // the BIST read, so only one fail bit per memory goes back.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else begin
            bist_fail <= bist_check && (rdata != bist_expected);
        end
    end

endmodule
