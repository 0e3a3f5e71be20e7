// ============================================================================
// tte_reset_sync.v : reset synchronizer, asynchronous assert and synchronous release
// ============================================================================

module tte_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    output wire rst_out_n
);

    reg stage1_q;
    reg stage2_q;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    assign rst_out_n = stage2_q;

endmodule
