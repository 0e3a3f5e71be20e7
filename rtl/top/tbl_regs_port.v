// ============================================================================
// tbl_regs_port.v : register port handshake between reg_clk and core_clk
// ============================================================================

module tbl_regs_port (
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        scan_en,

    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    output wire        access,
    output reg         access_write,
    output reg  [15:0] access_addr,
    output reg  [31:0] access_wdata,
    input  wire        access_done,
    input  wire [31:0] access_rdata
);

    localparam [1:0] R_IDLE = 2'd0;
    localparam [1:0] R_BUSY = 2'd1;
    localparam [1:0] R_DONE = 2'd2;

    localparam [1:0] C_IDLE   = 2'd0;
    localparam [1:0] C_ACCESS = 2'd1;
    localparam [1:0] C_WAIT   = 2'd2;
    localparam [1:0] C_ACK    = 2'd3;

    reg  [1:0]  reg_state_q;
    reg         request_q;
    reg         held_write_q;
    reg  [15:0] held_addr_q;
    reg  [31:0] held_wdata_q;

    reg  [1:0]  core_state_q;
    reg         core_ack_q;
    reg  [31:0] core_rdata_q;

    // ------------------------------------------------------------------------
    // Reset and handshake synchronizers
    // ------------------------------------------------------------------------

    wire core_alive;
    wire ack_seen;
    wire register_alive;
    wire request_seen;

    tte_sync u_core_alive_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (core_rst_n),
        .q     (core_alive)
    );

    // Cleared while the core is in reset, so an acknowledge raised just
    // before that reset can never complete a later request.
    wire ack_sync_rst_n = reg_rst_n & core_alive;

    tte_sync u_ack_sync (
        .clk   (reg_clk),
        .rst_n (ack_sync_rst_n),
        .d     (core_ack_q),
        .q     (ack_seen)
    );

    tte_sync u_register_alive_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (reg_rst_n),
        .q     (register_alive)
    );

    wire handshake_rst_n = core_rst_n & register_alive;

    tte_sync u_request_sync (
        .clk   (core_clk),
        .rst_n (handshake_rst_n),
        .d     (request_q),
        .q     (request_seen)
    );

    // ------------------------------------------------------------------------
    // Register clock side
    // ------------------------------------------------------------------------

    wire reg_start  = (reg_state_q == R_IDLE) & reg_req & core_alive & ~ack_seen;
    wire reg_finish = (reg_state_q == R_BUSY) & core_alive & ack_seen;

    wire held_clk;
    wire reg_rdata_clk;

    tte_clock_gate u_held_gate (
        .clk         (reg_clk),
        .enable      (reg_start),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    tte_clock_gate u_reg_rdata_gate (
        .clk         (reg_clk),
        .enable      (reg_finish | ~reg_rst_n),
        .test_enable (scan_en),
        .gated_clk   (reg_rdata_clk)
    );

    // Held data is not reset, so a core access already under way when the
    // register reset arrives still sees the request that started it.
    always @(posedge held_clk) begin
        held_write_q <= reg_write;
        held_addr_q  <= reg_addr;
        held_wdata_q <= reg_wdata;
    end

    always @(posedge reg_rdata_clk) begin
        if (!reg_rst_n)
            reg_rdata <= 32'd0;
        else
            reg_rdata <= core_rdata_q;
    end

    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            reg_state_q <= R_IDLE;
            request_q   <= 1'b0;
            reg_ack     <= 1'b0;
        end else begin
            case (reg_state_q)
                R_IDLE: begin
                    if (reg_start) begin
                        reg_state_q <= R_BUSY;
                        request_q   <= 1'b1;
                    end
                end

                // A core reset withdraws the request, which is made again
                // once the core is out of reset.
                R_BUSY: begin
                    if (!core_alive) begin
                        reg_state_q <= R_IDLE;
                        request_q   <= 1'b0;
                    end else if (ack_seen) begin
                        reg_state_q <= R_DONE;
                        request_q   <= 1'b0;
                        reg_ack     <= 1'b1;
                    end
                end

                // A core reset drops the acknowledge, which stays low until
                // the request falls, so one access is never acknowledged twice.
                default: begin
                    if (!reg_req) begin
                        reg_state_q <= R_IDLE;
                        reg_ack     <= 1'b0;
                    end else begin
                        reg_ack <= reg_ack & core_alive;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Core clock side
    // ------------------------------------------------------------------------

    wire core_capture = (core_state_q == C_IDLE) & request_seen;
    wire core_load    = (core_state_q == C_WAIT) & access_done;

    wire access_clk;
    wire core_rdata_clk;

    tte_clock_gate u_access_gate (
        .clk         (core_clk),
        .enable      (core_capture),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    tte_clock_gate u_core_rdata_gate (
        .clk         (core_clk),
        .enable      (core_load),
        .test_enable (scan_en),
        .gated_clk   (core_rdata_clk)
    );

    always @(posedge access_clk) begin
        access_write <= held_write_q;
        access_addr  <= held_addr_q;
        access_wdata <= held_wdata_q;
    end

    // Read data is held through a core reset, because the register side
    // may still be taking an acknowledge that was raised before it.
    always @(posedge core_rdata_clk) begin
        core_rdata_q <= access_rdata;
    end

    always @(posedge core_clk) begin
        if (!handshake_rst_n) begin
            core_state_q <= C_IDLE;
            core_ack_q   <= 1'b0;
        end else begin
            case (core_state_q)
                C_IDLE: begin
                    if (request_seen)
                        core_state_q <= C_ACCESS;
                end

                C_ACCESS: begin
                    core_state_q <= C_WAIT;
                end

                C_WAIT: begin
                    if (access_done) begin
                        core_state_q <= C_ACK;
                        core_ack_q   <= 1'b1;
                    end
                end

                default: begin
                    if (!request_seen) begin
                        core_state_q <= C_IDLE;
                        core_ack_q   <= 1'b0;
                    end
                end
            endcase
        end
    end

    assign access = (core_state_q == C_ACCESS);

endmodule
