// ============================================================================
// tbl_port.v : lookup port of one pipe with its request queue
// ============================================================================

module tbl_port (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         table_ready,

    // Pipe side
    input  wire         lk_req_valid,
    input  wire [165:0] lk_req_key,
    input  wire [32:0]  lk_req_hash,
    output reg          lk_req_credit,
    output reg          lk_rsp_valid,
    output reg          lk_rsp_hit,
    output reg  [31:0]  lk_rsp_action,
    output reg          lk_rsp_error,

    // Arbiter side
    output wire         head_valid,
    output wire         head_half,
    output wire [165:0] head_key,
    output wire [31:0]  head_rows,
    input  wire         head_grant,

    // Merge side
    input  wire         rsp_valid,
    input  wire         rsp_hit,
    input  wire [31:0]  rsp_action,
    input  wire         rsp_error
);

    // Local copy of the reset, as in every table unit
    reg port_rst_n;

    always @(posedge core_clk) begin
        port_rst_n <= rst_n;
    end

    // ------------------------------------------------------------------------
    // Request queue
    // ------------------------------------------------------------------------

    // The four requests that the credits allow are held in a head register,
    // which the arbiter reads, and three entries behind it. A request that
    // finds the queue empty goes straight into the head register, so the
    // head register is also the input register.
    reg         head_valid_q;
    reg [198:0] head_q;
    reg [2:0]   write_select_q;
    reg [2:0]   read_select_q;
    reg [1:0]   count_q;
    reg         queue_empty_q;

    wire head_free;
    wire take_queue;
    wire take_input;
    wire push;

    assign head_free  = ~head_valid_q | head_grant;
    assign take_queue = head_free & ~queue_empty_q;
    assign take_input = head_free & queue_empty_q;
    assign push       = lk_req_valid & ~take_input;

    always @(posedge core_clk) begin
        if (!port_rst_n) begin
            head_valid_q   <= 1'b0;
            write_select_q <= 3'b001;
            read_select_q  <= 3'b001;
            count_q        <= 2'd0;
            queue_empty_q  <= 1'b1;
        end else begin
            if (head_free)
                head_valid_q <= ~queue_empty_q | lk_req_valid;
            if (push)
                write_select_q <= {write_select_q[1:0], write_select_q[2]};
            if (take_queue)
                read_select_q <= {read_select_q[1:0], read_select_q[2]};
            if (push & ~take_queue) begin
                count_q       <= count_q + 2'd1;
                queue_empty_q <= 1'b0;
            end else if (~push & take_queue) begin
                count_q       <= count_q - 2'd1;
                queue_empty_q <= (count_q == 2'd1);
            end
        end
    end

    // Entries behind the head
    wire [198:0] entry [0:2];

    genvar index;
    generate
        for (index = 0; index < 3; index = index + 1) begin : g_entry
            wire        entry_clk;
            reg [198:0] entry_q;

            tte_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (push & write_select_q[index]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_q <= {lk_req_hash, lk_req_key};
            end

            assign entry[index] = entry_q;
        end
    endgenerate

    // Head register
    wire         head_clk;
    wire [198:0] queue_head;

    assign queue_head = ({199{read_select_q[0]}} & entry[0])
                      | ({199{read_select_q[1]}} & entry[1])
                      | ({199{read_select_q[2]}} & entry[2]);

    tte_clock_gate u_head_gate (
        .clk         (core_clk),
        .enable      (head_free & (lk_req_valid | ~queue_empty_q)),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        head_q <= queue_empty_q ? {lk_req_hash, lk_req_key} : queue_head;
    end

    assign head_valid = head_valid_q;
    assign head_half  = head_q[198];
    assign head_rows  = head_q[197:166];
    assign head_key   = head_q[165:0];

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    // The four credits after the table clear leave on consecutive cycles. The
    // pipe registers lk_req_credit, so no request sent with the first of them
    // is granted before the fourth has left.
    reg [2:0] initial_credits_q;

    wire initial_credit;

    assign initial_credit = table_ready & (initial_credits_q != 3'd0);

    always @(posedge core_clk) begin
        if (!port_rst_n) begin
            initial_credits_q <= 3'd4;
            lk_req_credit     <= 1'b0;
        end else begin
            if (initial_credit)
                initial_credits_q <= initial_credits_q - 3'd1;
            lk_req_credit <= head_grant | initial_credit;
        end
    end

    // ------------------------------------------------------------------------
    // Response register
    // ------------------------------------------------------------------------

    always @(posedge core_clk) begin
        if (!port_rst_n) begin
            lk_rsp_valid  <= 1'b0;
            lk_rsp_hit    <= 1'b0;
            lk_rsp_action <= 32'd0;
            lk_rsp_error  <= 1'b0;
        end else begin
            lk_rsp_valid  <= rsp_valid;
            lk_rsp_hit    <= rsp_hit;
            lk_rsp_action <= rsp_action;
            lk_rsp_error  <= rsp_error;
        end
    end

endmodule
