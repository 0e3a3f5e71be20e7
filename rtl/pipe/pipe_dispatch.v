// ============================================================================
// pipe_dispatch.v : header capture and round-robin lane start
// ============================================================================

module pipe_dispatch #(
    parameter NUM_LANES = 6
) (
    input  wire                 core_clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    input  wire                 beat_valid,
    input  wire                 beat_first,
    input  wire                 beat_last,
    input  wire [511:0]         beat_data,
    input  wire [6:0]           beat_count,

    output wire [NUM_LANES-1:0] lane_start,
    output wire [1023:0]        hdr_data,
    output wire [7:0]           hdr_len,
    output wire                 hdr_more,

    output wire                 lane_available
);

    // ------------------------------------------------------------------------
    // Lane choice
    // ------------------------------------------------------------------------

    // A lane is reserved by the first beat of its packet and started when
    // the header is complete, one or two beats later. At most one lane is
    // reserved at a time, because packets arrive one after another.
    reg  [NUM_LANES-1:0] reserved_q;
    reg  [NUM_LANES-1:0] start_q;
    reg  [NUM_LANES-1:0] pointer_q;
    reg                  second_q;
    reg                  available_q;
    reg  [7:0]           length_q;
    reg                  more_q;

    // Keep a copy of each lane's busy count, so that a lane can be reserved
    // in its last busy cycle. Its start comes one cycle later at the
    // earliest, when the lane is ready again. The registered availability
    // looks a cycle ahead, so it counts lanes two cycles from ready.
    wire [3:0] start_blocks = more_q ? 4'd8 : (length_q[7:4] + {3'd0, |length_q[3:0]});

    wire [NUM_LANES-1:0] lane_ending;
    wire [NUM_LANES-1:0] lane_soon;

    genvar lane;

    generate
        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : g_busy
            reg [3:0] busy_q;

            always @(posedge core_clk) begin
                if (!rst_n)
                    busy_q <= 4'd0;
                else if (start_q[lane])
                    busy_q <= start_blocks;
                else if (busy_q != 4'd0)
                    busy_q <= busy_q - 4'd1;
            end

            assign lane_ending[lane] = (busy_q[3:1] == 3'd0);
            assign lane_soon[lane]   = (busy_q[3:2] == 2'd0) & (busy_q[1:0] != 2'd3) & ~start_q[lane];
        end
    endgenerate

    wire [NUM_LANES-1:0] lane_free = lane_ending & ~reserved_q & ~start_q;

    // Round robin from the pointer, taking the lowest free lane if none is
    // free at or above it
    wire [NUM_LANES-1:0] free_above   = lane_free & ~(pointer_q - {{(NUM_LANES-1){1'b0}}, 1'b1});
    wire [NUM_LANES-1:0] pick_above   = free_above & (~free_above + {{(NUM_LANES-1){1'b0}}, 1'b1});
    wire [NUM_LANES-1:0] pick_any     = lane_free & (~lane_free + {{(NUM_LANES-1){1'b0}}, 1'b1});
    wire [NUM_LANES-1:0] lane_pick    = (|free_above) ? pick_above : pick_any;
    wire [NUM_LANES-1:0] pointer_next = {lane_pick[NUM_LANES-2:0], lane_pick[NUM_LANES-1]};

    wire take_first  = beat_valid & beat_first;
    wire take_second = beat_valid & second_q;
    wire header_done = beat_valid & beat_last & (beat_first | second_q);

    // The lane to start is the one just picked for a one-beat packet
    wire [NUM_LANES-1:0] start_lane = beat_first ? lane_pick : reserved_q;

    reg  [NUM_LANES-1:0] reserved_next;
    reg  [NUM_LANES-1:0] start_next;

    always @(*) begin
        reserved_next = reserved_q;
        start_next    = {NUM_LANES{1'b0}};
        if (header_done | take_second) begin
            start_next    = start_lane;
            reserved_next = {NUM_LANES{1'b0}};
        end else if (take_first) begin
            reserved_next = lane_pick;
        end
    end

    always @(posedge core_clk) begin
        if (!rst_n) begin
            reserved_q  <= {NUM_LANES{1'b0}};
            start_q     <= {NUM_LANES{1'b0}};
            pointer_q   <= {{(NUM_LANES-1){1'b0}}, 1'b1};
            second_q    <= 1'b0;
            available_q <= 1'b0;
        end else begin
            reserved_q  <= reserved_next;
            start_q     <= start_next;
            if (take_first)
                pointer_q <= pointer_next;
            if (beat_valid)
                second_q <= beat_first & ~beat_last;
            available_q <= |(lane_soon & ~reserved_next & ~start_next);
        end
    end

    assign lane_start     = start_q;
    assign lane_available = available_q;

    // ------------------------------------------------------------------------
    // Header registers
    // ------------------------------------------------------------------------

    reg [511:0] header_low_q;
    reg [511:0] header_high_q;

    wire low_clk;
    wire high_clk;

    tte_clock_gate u_low_gate (
        .clk         (core_clk),
        .enable      (take_first),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    tte_clock_gate u_high_gate (
        .clk         (core_clk),
        .enable      (take_second),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
    );

    always @(posedge low_clk) begin
        header_low_q <= beat_data;
    end

    always @(posedge high_clk) begin
        header_high_q <= beat_data;
    end

    // Length of at most 128 bytes, and whether the frame goes on
    wire length_load;
    wire length_clk;

    assign length_load = header_done | take_second;

    tte_clock_gate u_length_gate (
        .clk         (core_clk),
        .enable      (length_load),
        .test_enable (scan_en),
        .gated_clk   (length_clk)
    );

    always @(posedge length_clk) begin
        length_q <= beat_first ? {1'b0, beat_count} : 8'd64 + {1'b0, beat_count};
        more_q   <= ~beat_first & ~beat_last;
    end

    assign hdr_data = {header_high_q, header_low_q};
    assign hdr_len  = length_q;
    assign hdr_more = more_q;

endmodule
