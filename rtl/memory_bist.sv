// ---------------------------------------------------------------------------
// memory_bist.sv : March C- test of every SRAM in lockstep
// ---------------------------------------------------------------------------

module memory_bist #(
    parameter int MEMORIES = 21
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         start,
    output logic                         busy,
    output logic                         done,
    output logic                         fail,
    output logic [MEMORIES-1:0]          result,
    output logic                         bist_en,
    output logic                         bist_req,
    output logic                         bist_we,
    output logic [7:0]                   bist_addr,
    output logic [31:0]                  bist_wdata,
    output logic                         bist_check,
    output logic [31:0]                  bist_expected,
    input  logic [MEMORIES-1:0]          mem_fail
);

    // =======================================================================
    // March elements
    // =======================================================================

    // Element 0 writes 0 everywhere. Elements 1 to 4 read the old value and
    // write its inverse, 3 and 4 from the top address down. Element 5 reads
    // 0 everywhere. A 1 is the inverse of the background.
    localparam logic [2:0] LAST_ELEMENT = 3'd5;
    localparam int         RETURN_DELAY = 7;

    logic       running;
    logic       checkerboard;
    logic [2:0] element;
    logic [7:0] address;
    logic       writing;

    logic has_read;
    logic has_write;
    logic read_value;
    logic write_value;
    logic descending;

    assign has_read = (element != 3'd0);
    assign has_write = (element != LAST_ELEMENT);
    assign read_value = (element == 3'd2) || (element == 3'd4);
    assign write_value = (element == 3'd1) || (element == 3'd3);
    assign descending = (element == 3'd3) || (element == 3'd4);

    // =======================================================================
    // Sequence
    // =======================================================================

    logic       read_op;
    logic       address_done;
    logic       element_done;
    logic       march_done;
    logic [2:0] element_next;
    logic       descending_next;

    assign read_op = has_read && !writing;
    assign address_done = !(read_op && has_write);
    assign element_done = address_done && (address == (descending ? 8'd0 : 8'd255));
    assign march_done = element_done && (element == LAST_ELEMENT) && checkerboard;
    assign element_next = (element == LAST_ELEMENT) ? 3'd0 : element + 3'd1;
    assign descending_next = (element_next == 3'd3) || (element_next == 3'd4);

    logic [2:0] drain;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            checkerboard <= 1'b0;
            element <= '0;
            address <= '0;
            writing <= 1'b0;
            drain <= '0;
        end else if (!running) begin
            if (start && !busy) begin
                running <= 1'b1;
                checkerboard <= 1'b0;
                element <= '0;
                address <= '0;
                writing <= 1'b0;
            end
            if (drain != 3'd0) begin
                drain <= drain - 3'd1;
            end
        end else begin
            if (!address_done) begin
                writing <= 1'b1;
            end else begin
                writing <= 1'b0;
                if (march_done) begin
                    running <= 1'b0;
                    drain <= 3'(RETURN_DELAY);
                end else if (element_done) begin
                    element <= element_next;
                    address <= descending_next ? 8'd255 : 8'd0;
                    if (element == LAST_ELEMENT) begin
                        checkerboard <= 1'b1;
                    end
                end else begin
                    address <= descending ? address - 8'd1 : address + 8'd1;
                end
            end
        end
    end

    // =======================================================================
    // Data backgrounds
    // =======================================================================

    function automatic logic [31:0] pattern(input logic board, input logic odd, input logic value);
        logic [31:0] base;
        base = board ? (odd ? 32'hAAAA_AAAA : 32'h5555_5555) : 32'h0000_0000;
        return value ? ~base : base;
    endfunction

    // =======================================================================
    // Request bundle
    // =======================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en <= 1'b0;
            bist_req <= 1'b0;
            bist_we <= 1'b0;
            bist_addr <= '0;
            bist_wdata <= '0;
        end else begin
            bist_en <= running;
            bist_req <= running;
            bist_we <= running && !read_op;
            bist_addr <= address;
            bist_wdata <= pattern(checkerboard, address[0], write_value);
        end
    end

    // =======================================================================
    // Read check
    // =======================================================================

    // A read chosen in cycle t is in this bundle in t+1, in the repeaters'
    // copy in t+2 and in every wrapper's read register in t+5. Its expected
    // word leaves here in t+4, so it reaches the wrappers with the data. The
    // wrappers' fail bits come back through the repeaters in t+7.
    localparam int CHECK_DELAY = 3;

    logic [CHECK_DELAY-1:0] check_valid;
    logic [CHECK_DELAY-1:0] check_board;
    logic [CHECK_DELAY-1:0] check_odd;
    logic [CHECK_DELAY-1:0] check_value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid <= '0;
            check_board <= '0;
            check_odd <= '0;
            check_value <= '0;
            bist_check <= 1'b0;
            bist_expected <= '0;
        end else begin
            check_valid <= {check_valid[CHECK_DELAY-2:0], running && read_op};
            check_board <= {check_board[CHECK_DELAY-2:0], checkerboard};
            check_odd <= {check_odd[CHECK_DELAY-2:0], address[0]};
            check_value <= {check_value[CHECK_DELAY-2:0], read_value};
            bist_check <= check_valid[CHECK_DELAY-1];
            bist_expected <= pattern(check_board[CHECK_DELAY-1], check_odd[CHECK_DELAY-1], check_value[CHECK_DELAY-1]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= '0;
        end else if (start && !busy) begin
            result <= '0;
        end else begin
            result <= result | mem_fail;
        end
    end

    // =======================================================================
    // Status
    // =======================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else if (start && !busy) begin
            done <= 1'b0;
        end else if (drain == 3'd1) begin
            done <= 1'b1;
        end
    end

    assign busy = running || (drain != 3'd0);
    assign fail = |result;

endmodule
