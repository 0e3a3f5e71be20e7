// ============================================================================
// tte_lane_checks.sv : stage assertions bound into every parse lane
// ============================================================================

`timescale 1ns/1ps

// Nothing is checked before the first reset edge, since a random start
// state holds any value until then.
module tte_lane_checks (
    input wire       core_clk,
    input wire       rst_n,
    input wire [9:1] stage_valid,
    input wire [9:1] stage_long
);

    bit reset_seen   = 1'b0;
    bit reset_before = 1'b0;
    int reset_edges  = 0;

    always @(posedge core_clk) begin
        if (reset_seen) begin
            lane_long_implies_valid: assert ((stage_long & ~stage_valid) == 9'd0)
                else $error("stage_long %b without stage_valid %b", stage_long, stage_valid);
        end

        if (reset_seen && reset_before && rst_n === 1'b1) begin
            lane_stages_empty_at_release: assert (stage_valid == 9'd0)
                else $error("stage_valid %b as a reset of %0d core cycles ends", stage_valid, reset_edges);
        end

        if (rst_n !== 1'b1) begin
            reset_edges  = reset_before ? reset_edges + 1 : 1;
            reset_seen   = 1'b1;
            reset_before = 1'b1;
        end else
            reset_before = 1'b0;
    end

endmodule

bind pipe_lane tte_lane_checks u_lane_checks (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .stage_valid (stage_valid),
    .stage_long  (stage_long)
);
