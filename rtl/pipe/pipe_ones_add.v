// ============================================================================
// pipe_ones_add.v : 16-bit one's-complement adder
// ============================================================================

module pipe_ones_add (
    input  wire [15:0] a,
    input  wire [15:0] b,
    output wire [15:0] sum
);

    // The end-around carry selects between two sums built side by side
    wire [16:0] plain   = {1'b0, a} + {1'b0, b};
    wire [15:0] carried = a + b + 16'd1;

    assign sum = plain[16] ? carried : plain[15:0];

endmodule
