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

    assign hash[31:0] = crc32c_key(key);
    assign hash[32]   = ^key;

endmodule
