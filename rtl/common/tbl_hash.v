// ============================================================================
// tbl_hash.v : table hash, CRC-32C of the key and key parity
// ============================================================================

module tbl_hash (
    input  wire [165:0] key,
    output wire [32:0]  hash
);

    // CRC-32C, not reflected, initial value 0, over {2'b00, key} MSB first.
    // With a zero start the leading pad bits change nothing, so only the
    // 166 key bits are shifted in.
    function automatic [31:0] crc32c_key;
        input [165:0] data;
        integer       i;
        reg    [31:0] crc;
        reg           feedback;
        begin
            crc = 32'd0;
            for (i = 165; i >= 0; i = i - 1) begin
                feedback = crc[31] ^ data[i];
                crc = {crc[30:0], 1'b0};
                if (feedback)
                    crc = crc ^ 32'h1EDC6F41;
            end
            crc32c_key = crc;
        end
    endfunction

    // The CRC is linear, so each hash bit is the parity of the key under a
    // constant mask. Written as masks, synthesis builds balanced XOR trees
    // instead of the serial chain of the loop.
    wire [165:0] mask [0:31];

    genvar bit_index;
    genvar key_index;

    generate
        for (key_index = 0; key_index < 166; key_index = key_index + 1) begin : g_column
            localparam [31:0] COLUMN = crc32c_key({165'd0, 1'b1} << key_index);
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_bit
                assign mask[bit_index][key_index] = COLUMN[bit_index];
            end
        end

        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_hash
            assign hash[bit_index] = ^(key & mask[bit_index]);
        end
    endgenerate

    assign hash[32] = ^key;

endmodule
