// ============================================================================
// pipe_ones_add.v : 16-bit one's-complement adder
// ============================================================================

module pipe_ones_add (
    input  wire [15:0] a,
    input  wire [15:0] b,
    output wire [15:0] sum
);

    // The carry network is written out as prefix gates, because synthesis
    // of the whole pipe built the written sum as a ripple chain. The
    // end-around carry is the group generate of all 16 bits, and it enters
    // every position through that position's group propagate.
    wire [15:0] generate_bits  = a & b;
    wire [15:0] propagate_bits = a ^ b;

    reg [15:0] group_generate;
    reg [15:0] group_propagate;
    reg [15:0] next_generate;
    reg [15:0] next_propagate;
    reg [15:0] carry;

    integer span;
    integer position;

    always @(*) begin
        group_generate  = generate_bits;
        group_propagate = propagate_bits;
        for (span = 1; span < 16; span = span * 2) begin
            next_generate  = group_generate;
            next_propagate = group_propagate;
            for (position = span; position < 16; position = position + 1) begin
                next_generate[position]  = group_generate[position] | (group_propagate[position] & group_generate[position - span]);
                next_propagate[position] = group_propagate[position] & group_propagate[position - span];
            end
            group_generate  = next_generate;
            group_propagate = next_propagate;
        end
        carry[0] = group_generate[15];
        for (position = 1; position < 16; position = position + 1)
            carry[position] = group_generate[position - 1] | (group_propagate[position - 1] & group_generate[15]);
    end

    assign sum = propagate_bits ^ carry;

endmodule
