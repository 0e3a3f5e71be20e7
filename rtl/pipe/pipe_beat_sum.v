// ============================================================================
// pipe_beat_sum.v : frame sum of each packet and its end record
// ============================================================================

module pipe_beat_sum (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         beat_valid,
    input  wire         beat_first,
    input  wire         beat_last,
    input  wire         beat_error,
    input  wire [511:0] beat_data,
    input  wire [63:0]  beat_keep,
    input  wire [6:0]   beat_count,

    output wire         commit,

    input  wire         end_pop,
    output wire [15:0]  end_frame_sum,
    output wire [6:0]   end_count,
    output wire         end_error
);

    localparam LATENCY = 3;

    // ------------------------------------------------------------------------
    // Beat sum
    // ------------------------------------------------------------------------

    wire [31:0] beat_rows;

    pipe_word_sum u_word_sum (
        .core_clk  (core_clk),
        .data      (beat_data),
        .byte_mask (beat_keep),
        .rows      (beat_rows)
    );

    wire [15:0] beat_total;

    pipe_ones_add u_total (
        .a   (beat_rows[31:16]),
        .b   (beat_rows[15:0]),
        .sum (beat_total)
    );

    reg [15:0] beat_sum_q;

    always @(posedge core_clk) begin
        beat_sum_q <= beat_total;
    end

    // Beat flags alongside the tree
    reg [LATENCY-1:0] valid_q;
    reg [LATENCY-1:0] first_q;
    reg [LATENCY-1:0] last_q;
    reg [LATENCY-1:0] error_q;
    reg [6:0]         count_q [0:LATENCY-1];

    integer stage;

    always @(posedge core_clk) begin
        if (!rst_n)
            valid_q <= {LATENCY{1'b0}};
        else
            valid_q <= {valid_q[LATENCY-2:0], beat_valid};
    end

    always @(posedge core_clk) begin
        first_q    <= {first_q[LATENCY-2:0], beat_first};
        last_q     <= {last_q[LATENCY-2:0], beat_last};
        error_q    <= {error_q[LATENCY-2:0], beat_error};
        count_q[0] <= beat_count;
        for (stage = 1; stage < LATENCY; stage = stage + 1)
            count_q[stage] <= count_q[stage-1];
    end

    wire sum_valid = valid_q[LATENCY-1];
    wire sum_first = first_q[LATENCY-1];
    wire sum_last  = last_q[LATENCY-1];

    // ------------------------------------------------------------------------
    // Packet sum
    // ------------------------------------------------------------------------

    reg  [15:0] packet_sum_q;

    wire [15:0] add_folded;

    pipe_ones_add u_accumulate (
        .a   (packet_sum_q),
        .b   (beat_sum_q),
        .sum (add_folded)
    );

    wire [15:0] frame_sum = sum_first ? beat_sum_q : add_folded;

    reg        record_write_q;
    reg [7:0]  record_tail_q;
    reg        commit_q;

    wire sum_clk;

    tte_clock_gate u_sum_gate (
        .clk         (core_clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always @(posedge sum_clk) begin
        packet_sum_q <= frame_sum;
    end

    always @(posedge core_clk) begin
        record_tail_q <= {error_q[LATENCY-1], count_q[LATENCY-1]};
    end

    // A beat becomes visible to the read side only once its packet's end
    // record is written, so that the last beat never overtakes its sum.
    always @(posedge core_clk) begin
        if (!rst_n) begin
            record_write_q <= 1'b0;
            commit_q       <= 1'b0;
        end else begin
            record_write_q <= sum_valid & sum_last;
            commit_q       <= valid_q[LATENCY-1];
        end
    end

    assign commit = commit_q;

    // ------------------------------------------------------------------------
    // End records
    // ------------------------------------------------------------------------

    reg  [4:0]  write_pointer_q;
    reg  [4:0]  read_pointer_q;
    wire [23:0] record [0:31];

    always @(posedge core_clk) begin
        if (!rst_n) begin
            write_pointer_q <= 5'd0;
            read_pointer_q  <= 5'd0;
        end else begin
            if (record_write_q)
                write_pointer_q <= write_pointer_q + 5'd1;
            if (end_pop)
                read_pointer_q <= read_pointer_q + 5'd1;
        end
    end

    genvar entry;

    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : g_record
            wire entry_clk;

            tte_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (record_write_q & (write_pointer_q == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            reg [23:0] value_q;

            always @(posedge entry_clk) begin
                value_q <= {record_tail_q, packet_sum_q};
            end

            assign record[entry] = value_q;
        end
    endgenerate

    wire [23:0] head = record[read_pointer_q];

    assign end_frame_sum = head[15:0];
    assign end_count     = head[22:16];
    assign end_error     = head[23];

endmodule
