// ============================================================================
// pipe_ingress.v : receive register slice and admission control
// ============================================================================

module pipe_ingress (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [511:0] rx_tdata,
    input  wire [63:0]  rx_tkeep,
    input  wire         rx_tlast,
    input  wire [15:0]  rx_tuser,
    input  wire         rx_tvalid,
    output wire         rx_tready,

    input  wire         lookup_ready,
    input  wire         lane_available,
    input  wire         payload_release,
    input  wire         packet_release,
    input  wire [1:0]   key_release,

    output wire         beat_valid,
    output wire         beat_first,
    output wire         beat_last,
    output wire         beat_error,
    output wire [511:0] beat_data,
    output wire [63:0]  beat_keep,
    output wire [6:0]   beat_count
);

    localparam PAYLOAD_BEATS = 128;
    localparam PACKET_SLOTS  = 32;
    localparam KEY_SLOTS     = 8;

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------

    // The main register feeds the pipe. The skid register catches the beat
    // that arrives in the cycle after the main register stalls, because
    // rx_tready is a register and falls one cycle late.
    reg          main_valid_q;
    reg  [511:0] main_data_q;
    reg  [63:0]  main_keep_q;
    reg          main_last_q;
    reg          main_error_q;

    reg          skid_valid_q;
    reg  [511:0] skid_data_q;
    reg  [63:0]  skid_keep_q;
    reg          skid_last_q;
    reg          skid_error_q;

    reg          rx_tready_q;

    wire admit;
    wire rx_take   = rx_tvalid & rx_tready_q;
    wire main_load = ~main_valid_q | admit;
    wire skid_load = rx_take & ~main_load;

    wire main_valid_next = main_load ? (skid_valid_q | rx_take) : 1'b1;
    wire skid_valid_next = skid_load | (skid_valid_q & ~main_load);

    always @(posedge core_clk) begin
        if (!rst_n) begin
            main_valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
            rx_tready_q  <= 1'b0;
        end else begin
            main_valid_q <= main_valid_next;
            skid_valid_q <= skid_valid_next;
            rx_tready_q  <= lookup_ready & ~skid_valid_next;
        end
    end

    assign rx_tready = rx_tready_q;

    // Beat registers
    wire main_clk;
    wire skid_clk;

    tte_clock_gate u_main_gate (
        .clk         (core_clk),
        .enable      (main_load),
        .test_enable (scan_en),
        .gated_clk   (main_clk)
    );

    tte_clock_gate u_skid_gate (
        .clk         (core_clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge main_clk) begin
        main_data_q  <= skid_valid_q ? skid_data_q : rx_tdata;
        main_keep_q  <= skid_valid_q ? skid_keep_q : rx_tkeep;
        main_last_q  <= skid_valid_q ? skid_last_q : rx_tlast;
        main_error_q <= skid_valid_q ? skid_error_q : rx_tuser[0];
    end

    always @(posedge skid_clk) begin
        skid_data_q  <= rx_tdata;
        skid_keep_q  <= rx_tkeep;
        skid_last_q  <= rx_tlast;
        skid_error_q <= rx_tuser[0];
    end

    // ------------------------------------------------------------------------
    // Admission
    // ------------------------------------------------------------------------

    // Every beat takes a payload slot. A first beat also takes a metadata
    // slot, a key slot and a lane, all reserved before the packet enters.
    reg        in_packet_q;
    reg  [7:0] payload_used_q;
    reg        payload_full_q;
    reg  [5:0] packets_used_q;
    reg        packets_full_q;
    reg  [3:0] keys_used_q;
    reg        keys_full_q;

    wire first_room = ~packets_full_q & ~keys_full_q & lane_available;

    assign admit = main_valid_q & ~payload_full_q & (in_packet_q | first_room);

    wire admit_first = admit & ~in_packet_q;

    // Payload count
    reg  [7:0] payload_used_next;
    reg        payload_full_next;

    always @(*) begin
        payload_used_next = payload_used_q;
        payload_full_next = payload_full_q;
        if (admit & ~payload_release) begin
            payload_used_next = payload_used_q + 8'd1;
            payload_full_next = (payload_used_q == PAYLOAD_BEATS - 1);
        end else if (~admit & payload_release) begin
            payload_used_next = payload_used_q - 8'd1;
            payload_full_next = 1'b0;
        end
    end

    // Packet count
    reg  [5:0] packets_used_next;
    reg        packets_full_next;

    always @(*) begin
        packets_used_next = packets_used_q;
        packets_full_next = packets_full_q;
        if (admit_first & ~packet_release) begin
            packets_used_next = packets_used_q + 6'd1;
            packets_full_next = (packets_used_q == PACKET_SLOTS - 1);
        end else if (~admit_first & packet_release) begin
            packets_used_next = packets_used_q - 6'd1;
            packets_full_next = 1'b0;
        end
    end

    // Key count, released by up to two packets a cycle
    wire [3:0] keys_used_next = keys_used_q + {3'd0, admit_first} - {2'd0, key_release};

    always @(posedge core_clk) begin
        if (!rst_n) begin
            in_packet_q    <= 1'b0;
            payload_used_q <= 8'd0;
            payload_full_q <= 1'b0;
            packets_used_q <= 6'd0;
            packets_full_q <= 1'b0;
            keys_used_q    <= 4'd0;
            keys_full_q    <= 1'b0;
        end else begin
            if (admit)
                in_packet_q <= ~main_last_q;
            payload_used_q <= payload_used_next;
            payload_full_q <= payload_full_next;
            packets_used_q <= packets_used_next;
            packets_full_q <= packets_full_next;
            keys_used_q    <= keys_used_next;
            keys_full_q    <= (keys_used_next == KEY_SLOTS);
        end
    end

    // ------------------------------------------------------------------------
    // Beat out
    // ------------------------------------------------------------------------

    // tkeep is contiguous from byte 0, so count bit b is set where the run of
    // ones ends inside an odd block of 2^b bytes.
    genvar bit_index;
    genvar block;

    generate
        for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin : g_count
            localparam SIZE   = 1 << bit_index;
            localparam BLOCKS = 32 >> bit_index;

            wire [BLOCKS-1:0] run_end;

            for (block = 0; block < BLOCKS; block = block + 1) begin : g_block
                assign run_end[block] = main_keep_q[(2*block+1)*SIZE-1] & ~main_keep_q[(2*block+2)*SIZE-1];
            end

            assign beat_count[bit_index] = |run_end;
        end
    endgenerate

    assign beat_count[6] = main_keep_q[63];

    assign beat_valid = admit;
    assign beat_first = ~in_packet_q;
    assign beat_last  = main_last_q;
    assign beat_error = main_error_q;
    assign beat_data  = main_data_q;
    assign beat_keep  = main_keep_q;

endmodule
