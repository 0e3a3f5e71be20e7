// ============================================================================
// tbl_init.v : table clear after core reset
// ============================================================================

module tbl_init (
    input  wire       core_clk,
    input  wire       rst_n,
    output wire       clear_valid,
    output wire [7:0] clear_row,
    output reg        table_ready
);

    reg [7:0] row_q;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            row_q       <= 8'd0;
            table_ready <= 1'b0;
        end else if (!table_ready) begin
            row_q <= row_q + 8'd1;
            if (row_q == 8'd255)
                table_ready <= 1'b1;
        end
    end

    assign clear_valid = ~table_ready;
    assign clear_row   = row_q;

endmodule
