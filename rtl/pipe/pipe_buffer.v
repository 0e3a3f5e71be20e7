// ============================================================================
// pipe_buffer.v : payload and packet record macros
// ============================================================================

module pipe_buffer (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Payload, one beat a cycle in each direction
    input  wire         payload_write_enable,
    input  wire [511:0] payload_write_data,
    input  wire         payload_write_last,
    input  wire         payload_read_enable,
    input  wire [6:0]   payload_read_address,
    output wire [511:0] payload_read_data,

    // Last-beat flags at two read addresses
    input  wire [6:0]   last_address_current,
    input  wire [6:0]   last_address_next,
    output wire         last_current,
    output wire         last_next,

    // Packet records
    input  wire         record_write_enable,
    input  wire [4:0]   record_write_address,
    input  wire [91:0]  record_write_data,
    input  wire         record_read_enable,
    input  wire [4:0]   record_read_address,
    output wire [91:0]  record_read_data,

    // Memory BIST
    input  wire         bist_select,
    input  wire         bist_payload_write_enable,
    input  wire         bist_record_write_enable,
    input  wire [6:0]   bist_write_address,
    input  wire         bist_write_value,
    input  wire         bist_payload_read_enable,
    input  wire         bist_record_read_enable,
    input  wire [6:0]   bist_read_address
);

    // ------------------------------------------------------------------------
    // Payload
    // ------------------------------------------------------------------------

    reg [6:0] write_pointer_q;

    always @(posedge core_clk) begin
        if (!rst_n)
            write_pointer_q <= 7'd0;
        else if (payload_write_enable)
            write_pointer_q <= write_pointer_q + 7'd1;
    end

    genvar bank;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_payload
            tte_regfile_128x64 u_regfile (
                .clk                (core_clk),
                .write_enable       (payload_write_enable),
                .write_address      (write_pointer_q),
                .write_data         (payload_write_data[64*bank+63:64*bank]),
                .read_enable        (payload_read_enable),
                .read_address       (payload_read_address),
                .read_data          (payload_read_data[64*bank+63:64*bank]),
                .bist_select        (bist_select),
                .bist_write_enable  (bist_payload_write_enable),
                .bist_write_address (bist_write_address),
                .bist_write_value   (bist_write_value),
                .bist_read_enable   (bist_payload_read_enable),
                .bist_read_address  (bist_read_address)
            );
        end
    endgenerate

    // Last-beat flags
    reg [127:0] last_flag_q;

    wire flag_clk;

    tte_clock_gate u_flag_gate (
        .clk         (core_clk),
        .enable      (payload_write_enable),
        .test_enable (scan_en),
        .gated_clk   (flag_clk)
    );

    integer beat;

    always @(posedge flag_clk) begin
        for (beat = 0; beat < 128; beat = beat + 1) begin
            if (write_pointer_q == beat[6:0])
                last_flag_q[beat] <= payload_write_last;
        end
    end

    assign last_current = last_flag_q[last_address_current];
    assign last_next    = last_flag_q[last_address_next];

    // ------------------------------------------------------------------------
    // Packet records
    // ------------------------------------------------------------------------

    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_record
            tte_regfile_32x46 u_regfile (
                .clk                (core_clk),
                .write_enable       (record_write_enable),
                .write_address      (record_write_address),
                .write_data         (record_write_data[46*bank+45:46*bank]),
                .read_enable        (record_read_enable),
                .read_address       (record_read_address),
                .read_data          (record_read_data[46*bank+45:46*bank]),
                .bist_select        (bist_select),
                .bist_write_enable  (bist_record_write_enable),
                .bist_write_address (bist_write_address[4:0]),
                .bist_write_value   (bist_write_value),
                .bist_read_enable   (bist_record_read_enable),
                .bist_read_address  (bist_read_address[4:0])
            );
        end
    endgenerate

endmodule
