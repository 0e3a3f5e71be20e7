// ============================================================================
// pipe_result_select.v : register of the lane result in packet order
// ============================================================================

module pipe_result_select #(
    parameter NUM_LANES = 6,
    parameter WIDTH     = 433
) (
    input  wire                       core_clk,
    input  wire                       rst_n,
    input  wire                       scan_en,

    input  wire [NUM_LANES-1:0]       lane_valid,
    input  wire [NUM_LANES*WIDTH-1:0] lane_result,

    output wire                       result_valid,
    output wire [WIDTH-1:0]           result
);

    // Lanes have one fixed latency, so at most one result is valid a cycle
    wire [WIDTH-1:0] masked [0:7];
    wire [WIDTH-1:0] level1 [0:3];
    wire [WIDTH-1:0] level2 [0:1];

    genvar lane;

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_mask
            if (lane < NUM_LANES) begin : g_used
                assign masked[lane] = lane_result[lane*WIDTH +: WIDTH] & {WIDTH{lane_valid[lane]}};
            end else begin : g_unused
                assign masked[lane] = {WIDTH{1'b0}};
            end
        end

        for (lane = 0; lane < 4; lane = lane + 1) begin : g_level1
            assign level1[lane] = masked[2*lane] | masked[2*lane+1];
        end

        for (lane = 0; lane < 2; lane = lane + 1) begin : g_level2
            assign level2[lane] = level1[2*lane] | level1[2*lane+1];
        end
    endgenerate

    wire any_valid = |lane_valid;

    reg             valid_q;
    reg [WIDTH-1:0] result_q;

    always @(posedge core_clk) begin
        if (!rst_n)
            valid_q <= 1'b0;
        else
            valid_q <= any_valid;
    end

    wire result_clk;

    tte_clock_gate u_result_gate (
        .clk         (core_clk),
        .enable      (any_valid),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        result_q <= level2[0] | level2[1];
    end

    assign result_valid = valid_q;
    assign result       = result_q;

endmodule
