// ============================================================================
// tte_lane_checks.sv : stage, record and key assertions in every lane
// ============================================================================

`timescale 1ns/1ps

// Nothing is checked before the first reset edge, since a random start
// state holds any value until then.
module tte_lane_checks (
    input wire       core_clk,
    input wire       rst_n,
    input wire [9:1] stage_valid,
    input wire [9:1] stage_long,
    input wire [9:1] stage_slot,

    // record writes and the record selects of the reading stages
    input wire [7:0] point_write,
    input wire       gather_slot,
    input wire       outer_slot_8,
    input wire       address_slot_8,
    input wire       inner_slot_9,
    input wire       pseudo_slot_9,
    input wire       output_slot,
    input wire [1:0] outer_ip_mode,
    input wire [1:0] late_ip_mode,

    input wire       stage3_complete,

    input wire       res_valid,
    input wire [3:0] res_code,
    input wire [1:0] res_outer_l4_mode,
    input wire [1:0] res_inner_l4_mode
);

    localparam [3:0] CODE_TUNNEL = 4'd1;
    localparam [1:0] IP_COMPUTE  = 2'd1;
    localparam [1:0] L4_COMPUTE  = 2'd1;

    // Points by reader
    localparam [7:0] OUTER_IP_POINTS = 8'b0000_1001;
    localparam [7:0] ADDRESS_POINTS  = 8'b0000_0110;
    localparam [7:0] INNER_IP_POINTS = 8'b1001_0000;
    localparam [7:0] PSEUDO_POINTS   = 8'b0110_0000;
    localparam [7:0] OUTER_PREFIX    = 8'b0000_1000;
    localparam [7:0] INNER_PREFIX    = 8'b1000_0000;

    bit reset_seen   = 1'b0;
    bit reset_before = 1'b0;
    int reset_edges  = 0;

    // Points written this cycle, by record
    wire [7:0] slot_write [0:1];

    assign slot_write[0] = gather_slot ? 8'd0 : point_write;
    assign slot_write[1] = gather_slot ? point_write : 8'd0;

    // A point sampled at the end of the cycle that writes it gives the old
    // value, and would give the new one if its gate ran half a cycle early.
    // Such a read is allowed only where the result's mode makes the lookup
    // discard the value.
    wire outer_ip_early     = stage_valid[8] & |(slot_write[outer_slot_8] & OUTER_IP_POINTS);
    wire address_early      = stage_valid[8] & |(slot_write[address_slot_8] & ADDRESS_POINTS);
    wire inner_ip_early     = stage_valid[9] & |(slot_write[inner_slot_9] & INNER_IP_POINTS);
    wire pseudo_early       = stage_valid[9] & |(slot_write[pseudo_slot_9] & PSEUDO_POINTS);
    wire outer_prefix_early = |(slot_write[output_slot] & OUTER_PREFIX);
    wire inner_prefix_early = |(slot_write[output_slot] & INNER_PREFIX);

    bit address_early_9  = 1'b0;
    bit address_early_10 = 1'b0;
    bit pseudo_early_10  = 1'b0;

    bit [4:0] early_used;

    always @(*) begin
        early_used[0] = outer_ip_early & stage_long[8] & (outer_ip_mode == IP_COMPUTE);
        early_used[1] = inner_ip_early & (late_ip_mode == IP_COMPUTE);
        early_used[2] = res_valid & address_early_10 & (res_outer_l4_mode == L4_COMPUTE);
        early_used[3] = res_valid & pseudo_early_10 & (res_inner_l4_mode == L4_COMPUTE);
        early_used[4] = res_valid & ((outer_prefix_early & (res_outer_l4_mode == L4_COMPUTE))
                                   | (inner_prefix_early & (res_inner_l4_mode == L4_COMPUTE)));
    end

    // Key completion by record, as the key cycle wrote it
    bit [1:0] key_complete = 2'b00;

    always @(posedge core_clk) begin
        if (reset_seen) begin
            lane_long_implies_valid: assert ((stage_long & ~stage_valid) == 9'd0)
                else $error("stage_long %b without stage_valid %b", stage_long, stage_valid);

            point_read_in_write_cycle_unused: assert (early_used == 5'd0)
                else $error("point read in its write cycle feeds a checked result, readers %b (prefix, inner L4, outer L4, inner IP, outer IP)",
                            early_used);

            if (res_valid && res_code == CODE_TUNNEL) begin
                tunnel_key_written_complete: assert (key_complete[output_slot])
                    else $error("tunnel result of record %0d had its key written with stage3_complete low", output_slot);
            end
        end

        if (reset_seen && reset_before && rst_n === 1'b1) begin
            lane_stages_empty_at_release: assert (stage_valid == 9'd0)
                else $error("stage_valid %b as a reset of %0d core cycles ends", stage_valid, reset_edges);
        end

        if (stage_valid[4] && stage_long[4])
            key_complete[stage_slot[4]] <= stage3_complete;

        address_early_9  <= address_early;
        address_early_10 <= address_early_9;
        pseudo_early_10  <= pseudo_early;

        if (rst_n !== 1'b1) begin
            reset_edges  = reset_before ? reset_edges + 1 : 1;
            reset_seen   = 1'b1;
            reset_before = 1'b1;
        end else
            reset_before = 1'b0;
    end

endmodule

// The record selects, modes and the key cycle's completion flag lie inside
// the lane's units, so they are taken by hierarchical name.
bind pipe_lane tte_lane_checks u_lane_checks (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .stage_valid       (stage_valid),
    .stage_long        (stage_long),
    .stage_slot        (stage_slot),
    .point_write       (point_write),
    .gather_slot       (gather_slot),
    .outer_slot_8      (u_result.outer_slot_8),
    .address_slot_8    (u_result.address_slot_8),
    .inner_slot_9      (u_result.inner_slot_9),
    .pseudo_slot_9     (u_result.pseudo_slot_9),
    .output_slot       (output_slot),
    .outer_ip_mode     (u_result.outer_ip_mode),
    .late_ip_mode      (u_result.late_ip_mode),
    .stage3_complete   (u_parse.stage3_complete),
    .res_valid         (res_valid),
    .res_code          (res_code),
    .res_outer_l4_mode (res_outer_l4_mode),
    .res_inner_l4_mode (res_inner_l4_mode)
);
