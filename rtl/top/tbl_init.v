// ============================================================================
// tbl_init.v : table clear after core reset
// ============================================================================

module tbl_init (
    input  wire       core_clk,
    input  wire       rst_n,
    input  wire       scan_en,
    output wire       clear_valid,
    output wire [7:0] clear_row,
    output reg        table_ready
);

    // Local copy of the reset, as in every table unit
    reg init_rst_n;

    always @(posedge core_clk) begin
        init_rst_n <= rst_n;
    end

    reg [7:0] row_q;

    // Clocked through the clear and in reset, from table_ready and the local
    // reset register
    wire clear_clk;

    tte_clock_gate u_clear_gate (
        .clk         (core_clk),
        .enable      (~table_ready | ~init_rst_n),
        .test_enable (scan_en),
        .gated_clk   (clear_clk)
    );

    always @(posedge clear_clk) begin
        if (!init_rst_n) begin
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
