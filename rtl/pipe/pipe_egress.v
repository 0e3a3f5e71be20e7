// ============================================================================
// pipe_egress.v : classifier stream register slice with skid buffer
// ============================================================================

module pipe_egress (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [511:0] in_data,
    input  wire [63:0]  in_keep,
    input  wire         in_last,
    input  wire [47:0]  in_user,

    output reg  [511:0] tx_tdata,
    output reg  [63:0]  tx_tkeep,
    output reg          tx_tlast,
    output reg  [47:0]  tx_tuser,
    output reg          tx_tvalid,
    input  wire         tx_tready
);

    // ------------------------------------------------------------------------
    // Skid entry
    // ------------------------------------------------------------------------

    // A beat that arrives while the output entry is held goes to the skid
    // entry, and in_ready falls a cycle later. in_ready therefore comes from
    // a register and never sees tx_tready directly.
    reg         skid_valid;
    reg [511:0] skid_data;
    reg [63:0]  skid_keep;
    reg         skid_last;
    reg [47:0]  skid_user;

    wire output_free;
    wire skid_load;

    assign in_ready = !skid_valid;

    assign output_free = !tx_tvalid | tx_tready;
    assign skid_load   = in_valid & !skid_valid & !output_free;

    always @(posedge core_clk) begin
        if (!rst_n)
            skid_valid <= 1'b0;
        else if (skid_load)
            skid_valid <= 1'b1;
        else if (tx_tready)
            skid_valid <= 1'b0;
    end

    wire skid_clk;

    tte_clock_gate u_skid_gate (
        .clk         (core_clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_data <= in_data;
        skid_keep <= in_keep;
        skid_last <= in_last;
        skid_user <= in_user;
    end

    // ------------------------------------------------------------------------
    // Output entry
    // ------------------------------------------------------------------------

    wire output_load;

    assign output_load = output_free & (skid_valid | in_valid);

    always @(posedge core_clk) begin
        if (!rst_n)
            tx_tvalid <= 1'b0;
        else if (output_free)
            tx_tvalid <= skid_valid | in_valid;
    end

    // Last and keep are reset so that no control output is unknown before
    // the first beat. They stay on the free clock, because their gate would
    // need core_rst_n in its enable, and the gate's early clock leaves that
    // port too little of its half-period budget.
    always @(posedge core_clk) begin
        if (!rst_n) begin
            tx_tkeep <= 64'd0;
            tx_tlast <= 1'b0;
        end else if (output_load) begin
            tx_tkeep <= skid_valid ? skid_keep : in_keep;
            tx_tlast <= skid_valid ? skid_last : in_last;
        end
    end

    wire output_clk;

    tte_clock_gate u_output_gate (
        .clk         (core_clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        tx_tdata <= skid_valid ? skid_data : in_data;
        tx_tuser <= skid_valid ? skid_user : in_user;
    end

endmodule
