// ============================================================================
// tte_tb.sv : self-checking testbench of tte_top
// ============================================================================

`timescale 1ns/1ps

module tte_tb;

    import tte_model_pkg::*;
    import tte_packet_pkg::*;
    import tte_bench_pkg::*;

    tte_control_if control ();

    scoreboard board = new;
    bench      tests;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    real core_period_ns = 0.678;
    real reg_period_ns  = 5.0;

    initial begin
        control.core_clk = 1'b0;
        void'($value$plusargs("period_ns=%f", core_period_ns));
        forever #(core_period_ns / 2.0) control.core_clk = ~control.core_clk;
    end

    // The register clock starts out of phase, so that its edges drift across
    // the core clock's.
    initial begin
        control.reg_clk = 1'b0;
        void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
        #(0.917);
        forever #(reg_period_ns / 2.0) control.reg_clk = ~control.reg_clk;
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic [511:0] rx_tdata  [4];
    logic [63:0]  rx_tkeep  [4];
    logic         rx_tlast  [4];
    logic [15:0]  rx_tuser  [4];
    logic         rx_tvalid [4];
    wire          rx_tready [4];

    wire  [511:0] tx_tdata  [4];
    wire  [63:0]  tx_tkeep  [4];
    wire          tx_tlast  [4];
    wire  [47:0]  tx_tuser  [4];
    wire          tx_tvalid [4];
    logic         tx_tready [4];

    logic [35:0]  scan_in = 36'd0;
    wire  [35:0]  scan_out;

    // The resets start high and fall in bring_up, so that the synchronizers'
    // asynchronous set sees an edge from any start state
    initial begin
        control.core_rst_n = 1'b1;
        control.reg_rst_n  = 1'b1;
        control.reg_req    = 1'b0;
        control.reg_write  = 1'b0;
        control.reg_addr   = 16'd0;
        control.reg_wdata  = 32'd0;
        control.test_mode  = 1'b0;
        control.scan_en    = 1'b0;
        control.mbist_en   = 1'b0;
        for (int p = 0; p < 4; p++) begin
            rx_tdata[p]  = '0;
            rx_tkeep[p]  = '0;
            rx_tlast[p]  = 1'b0;
            rx_tuser[p]  = '0;
            rx_tvalid[p] = 1'b0;
            tx_tready[p] = 1'b1;
        end
    end

    assign control.rx_ready = {rx_tready[3], rx_tready[2], rx_tready[1], rx_tready[0]};

    tte_top dut (
        .core_clk     (control.core_clk),
        .core_rst_n   (control.core_rst_n),
        .reg_clk      (control.reg_clk),
        .reg_rst_n    (control.reg_rst_n),
        .rx0_tdata    (rx_tdata[0]),
        .rx0_tkeep    (rx_tkeep[0]),
        .rx0_tlast    (rx_tlast[0]),
        .rx0_tuser    (rx_tuser[0]),
        .rx0_tvalid   (rx_tvalid[0]),
        .rx0_tready   (rx_tready[0]),
        .rx1_tdata    (rx_tdata[1]),
        .rx1_tkeep    (rx_tkeep[1]),
        .rx1_tlast    (rx_tlast[1]),
        .rx1_tuser    (rx_tuser[1]),
        .rx1_tvalid   (rx_tvalid[1]),
        .rx1_tready   (rx_tready[1]),
        .rx2_tdata    (rx_tdata[2]),
        .rx2_tkeep    (rx_tkeep[2]),
        .rx2_tlast    (rx_tlast[2]),
        .rx2_tuser    (rx_tuser[2]),
        .rx2_tvalid   (rx_tvalid[2]),
        .rx2_tready   (rx_tready[2]),
        .rx3_tdata    (rx_tdata[3]),
        .rx3_tkeep    (rx_tkeep[3]),
        .rx3_tlast    (rx_tlast[3]),
        .rx3_tuser    (rx_tuser[3]),
        .rx3_tvalid   (rx_tvalid[3]),
        .rx3_tready   (rx_tready[3]),
        .tx0_tdata    (tx_tdata[0]),
        .tx0_tkeep    (tx_tkeep[0]),
        .tx0_tlast    (tx_tlast[0]),
        .tx0_tuser    (tx_tuser[0]),
        .tx0_tvalid   (tx_tvalid[0]),
        .tx0_tready   (tx_tready[0]),
        .tx1_tdata    (tx_tdata[1]),
        .tx1_tkeep    (tx_tkeep[1]),
        .tx1_tlast    (tx_tlast[1]),
        .tx1_tuser    (tx_tuser[1]),
        .tx1_tvalid   (tx_tvalid[1]),
        .tx1_tready   (tx_tready[1]),
        .tx2_tdata    (tx_tdata[2]),
        .tx2_tkeep    (tx_tkeep[2]),
        .tx2_tlast    (tx_tlast[2]),
        .tx2_tuser    (tx_tuser[2]),
        .tx2_tvalid   (tx_tvalid[2]),
        .tx2_tready   (tx_tready[2]),
        .tx3_tdata    (tx_tdata[3]),
        .tx3_tkeep    (tx_tkeep[3]),
        .tx3_tlast    (tx_tlast[3]),
        .tx3_tuser    (tx_tuser[3]),
        .tx3_tvalid   (tx_tvalid[3]),
        .tx3_tready   (tx_tready[3]),
        .reg_req      (control.reg_req),
        .reg_write    (control.reg_write),
        .reg_addr     (control.reg_addr),
        .reg_wdata    (control.reg_wdata),
        .reg_ack      (control.reg_ack),
        .reg_rdata    (control.reg_rdata),
        .test_mode    (control.test_mode),
        .scan_en      (control.scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .mbist_en     (control.mbist_en),
        .mbist_done   (control.mbist_done),
        .mbist_fail   (control.mbist_fail)
    );

    // ------------------------------------------------------------------------
    // Streams
    // ------------------------------------------------------------------------

    // One process for everything on core_clk, so that the reset counts and
    // the checks that read them see one order.
    bit           tx_stalled    [4];
    logic [511:0] tx_last_data  [4];
    logic [63:0]  tx_last_keep  [4];
    logic         tx_last_last  [4];
    logic [47:0]  tx_last_user  [4];
    bit           ready_seen    [4];

    always @(posedge control.core_clk) begin
        board.cycle++;
        if (!control.core_rst_n) begin
            board.core_reset_edges++;
            board.core_live_edges = 0;
        end else begin
            board.core_reset_edges = 0;
            board.core_live_edges++;
        end

        if (board.core_reset_edges >= 2 && (control.mbist_done !== 1'b0 || control.mbist_fail !== 1'b0))
            board.fail("mbist_done or mbist_fail is high in core reset (spec 2.2)");

        for (int p = 0; p < 4; p++) begin
            bit hold;

            hold = rx_tvalid[p] && !rx_tready[p];

            // Receive: ready rules around a core reset
            if (board.core_reset_edges >= 2 && rx_tready[p] !== 1'b0)
                board.fail($sformatf("rx%0d_tready is high in core reset (spec 2.2)", p));
            if (board.core_reset_edges > 0 || board.core_live_edges == 1)
                ready_seen[p] = 1'b0;
            if (rx_tready[p] === 1'b1)
                ready_seen[p] = 1'b1;
            if (control.core_rst_n === 1'b1 && control.mbist_en === 1'b0) begin
                if (board.core_live_edges < TABLE_CLEAR_CYCLES && rx_tready[p] !== 1'b0)
                    board.fail($sformatf("rx%0d_tready rose %0d cycles after reset, before the table clear (spec 8)",
                                         p, board.core_live_edges));
                if (board.core_live_edges == 302 && !ready_seen[p])
                    board.fail($sformatf("rx%0d_tready still low 300 cycles after reset (spec 2.2)", p));
            end

            // Receive: beat taken at this edge
            if (rx_tvalid[p] && rx_tready[p] && control.core_rst_n && board.rx_item[p] != null)
                board.taken(p);
            if (hold)
                board.rx_stalled_cycles[p]++;

            // Receive: next beat
            if (board.rx_flush) begin
                board.rx_item[p] = null;
                rx_tvalid[p] <= 1'b0;
            end else if (hold && (control.core_rst_n || board.rx_hold_in_reset)) begin
                // the beat stays until it is taken
            end else if (!control.core_rst_n && !board.rx_hold_in_reset) begin
                rx_tvalid[p] <= 1'b0;
            end else begin
                bit gap;
                gap = board.rx_gap_percent[p] > 0 && $urandom_range(99) < board.rx_gap_percent[p];
                if (board.rx_item[p] == null && !gap) begin
                    board.rx_item[p] = board.next_packet(p);
                    board.rx_beat[p] = 0;
                end
                if (board.rx_item[p] != null && !gap) begin
                    logic [511:0] data;
                    logic [63:0]  keep;
                    logic         last;
                    logic [15:0]  user;
                    board.beat_of(p, data, keep, last, user);
                    rx_tdata[p]  <= data;
                    rx_tkeep[p]  <= keep;
                    rx_tlast[p]  <= last;
                    rx_tuser[p]  <= user;
                    rx_tvalid[p] <= 1'b1;
                end else
                    rx_tvalid[p] <= 1'b0;
            end

            // Transmit: a stalled beat must wait unchanged
            if (tx_stalled[p] && control.core_rst_n) begin
                if (tx_tvalid[p] !== 1'b1)
                    board.fail($sformatf("tx%0d_tvalid fell before the beat was taken", p));
                else if (tx_tdata[p] !== tx_last_data[p] || tx_tkeep[p] !== tx_last_keep[p]
                         || tx_tlast[p] !== tx_last_last[p] || tx_tuser[p] !== tx_last_user[p])
                    board.fail($sformatf("tx%0d beat changed while tx_tready was low", p));
            end
            tx_stalled[p]   = control.core_rst_n && tx_tvalid[p] === 1'b1 && tx_tready[p] !== 1'b1;
            tx_last_data[p] = tx_tdata[p];
            tx_last_keep[p] = tx_tkeep[p];
            tx_last_last[p] = tx_tlast[p];
            tx_last_user[p] = tx_tuser[p];

            // Transmit: drain after a stall
            if (board.drain_beats[p] > 0 && control.core_rst_n === 1'b1 && tx_tready[p] === 1'b1) begin
                if (tx_tvalid[p] === 1'b1)
                    board.drain_beats[p]--;
                else if (board.drain_edges[p] == 0 || board.drain_edges[p] >= TX_RESTART_CYCLES) begin
                    board.fail($sformatf("tx%0d idle %0d cycles after tx_tready rose, with %0d buffered beats to send",
                                         p, board.drain_edges[p], board.drain_beats[p]));
                    board.drain_beats[p] = 0;
                end
                board.drain_edges[p]++;
            end

            // Transmit: beat sent at this edge
            if (board.core_reset_edges >= 2 && tx_tvalid[p] !== 1'b0)
                board.fail($sformatf("tx%0d_tvalid is high in core reset (spec 2.2)", p));
            else if (control.core_rst_n === 1'b1 && tx_tvalid[p] === 1'b1 && tx_tready[p] === 1'b1)
                board.check_beat(p, tx_tdata[p], tx_tkeep[p], tx_tlast[p], tx_tuser[p]);
            else if (control.core_rst_n === 1'b1 && board.core_live_edges > 4
                     && tx_tvalid[p] !== 1'b0 && tx_tvalid[p] !== 1'b1)
                board.fail($sformatf("tx%0d_tvalid is unknown", p));

            tx_tready[p] <= board.next_ready(p);
        end
    end

    // ------------------------------------------------------------------------
    // Register port rules
    // ------------------------------------------------------------------------

    logic        reg_ack_before    = 1'b0;
    logic        reg_req_before    = 1'b0;
    logic [31:0] reg_rdata_before  = 32'd0;
    bit          request_open      = 1'b0;
    bit          acknowledged      = 1'b0;
    bit          reset_in_access   = 1'b0;
    bit          rdata_cleared     = 1'b0;
    int          request_edges     = 0;
    int          release_edges     = 0;
    bit          reg_reset_acted   = 1'b0;

    always @(posedge control.reg_clk) begin
        bit ack_rose;

        if (!control.reg_rst_n) begin
            board.reg_reset_edges++;
            board.reg_live_edges = 0;
        end else begin
            board.reg_reset_edges = 0;
            board.reg_live_edges++;
        end
        if (!control.core_rst_n) begin
            board.reg_edges_since_core_reset++;
            board.reg_edges_since_core_release = 0;
        end else begin
            board.reg_edges_since_core_reset = 0;
            board.reg_edges_since_core_release++;
        end

        // A random start state can hold reg_ack high until the first edge
        // of the register reset, so no rise is counted before that edge.
        ack_rose = reg_reset_acted && control.reg_ack === 1'b1 && reg_ack_before !== 1'b1;

        // Register reset
        if (board.reg_reset_edges >= 2 && control.reg_ack !== 1'b0)
            board.fail("reg_ack is high in a register reset (spec 2.2)");
        if (board.reg_reset_edges >= 2 && control.reg_rdata !== 32'd0)
            board.fail($sformatf("reg_rdata is %h in a register reset (spec 2.2)", control.reg_rdata));
        if (board.reg_reset_edges >= 2)
            rdata_cleared = 1'b1;
        else if (ack_rose)
            rdata_cleared = 1'b0;
        else if (rdata_cleared && control.reg_rdata !== 32'd0)
            board.fail($sformatf("reg_rdata is %h after a register reset, before an acknowledge (spec 2.2)",
                                 control.reg_rdata));
        if (board.reg_live_edges > 2 && !ack_rose && control.reg_rdata !== reg_rdata_before)
            board.fail("reg_rdata changed with no acknowledge");

        // Core reset
        if (board.reg_edges_since_core_reset >= 5 && control.reg_ack !== 1'b0)
            board.fail("reg_ack is high while the core is in reset (spec 2.2)");

        // Handshake
        if (reg_req_before === 1'b1 && control.reg_req === 1'b1 && !request_open) begin
            request_open = 1'b1;
            acknowledged = 1'b0;
            request_edges = 0;
            reset_in_access = 1'b0;
        end
        if (!control.core_rst_n || !control.reg_rst_n || board.reg_edges_since_core_release < 4)
            reset_in_access = 1'b1;
        if (ack_rose && !(request_open || control.reg_req === 1'b1 || reg_req_before === 1'b1))
            board.fail("reg_ack rose with no request");
        if (ack_rose && acknowledged)
            board.fail("reg_ack rose twice for one access (spec 9.6)");
        if (ack_rose)
            acknowledged = 1'b1;
        if (request_open && !acknowledged) begin
            request_edges++;
            if (request_edges > 17 && !reset_in_access)
                board.fail("no reg_ack within 16 reg_clk cycles of reg_req");
        end
        if (control.reg_req === 1'b0) begin
            release_edges++;
            request_open = 1'b0;
            if (release_edges >= 2 && control.reg_ack === 1'b1 && board.reg_live_edges > 2)
                board.fail("reg_ack still high two cycles after reg_req fell");
        end else
            release_edges = 0;
        if (control.reg_rst_n && board.reg_live_edges > 2 && control.reg_ack !== 1'b0 && control.reg_ack !== 1'b1)
            board.fail("reg_ack is unknown");

        reg_ack_before   = control.reg_ack;
        reg_req_before   = control.reg_req;
        reg_rdata_before = control.reg_rdata;
        if (!control.reg_rst_n)
            reg_reset_acted = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin
        int  seed;
        real watchdog_us;

        seed = 1;
        watchdog_us = 80.0;

        tests = new(control, board);
        void'($value$plusargs("test=%s", board.test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        void'($value$plusargs("error_limit=%d", board.error_limit));
        board.show_frames = $test$plusargs("show_frames");
        board.show_open   = $test$plusargs("show_open");
        void'($value$plusargs("period_ns=%f", board.period_ns));
        void'($urandom(seed));
        board.check_hash_vectors("tests/cases/hash_vectors.txt");

        fork
            begin
                #(watchdog_us * 1000.0);
                board.fail($sformatf("watchdog: no end after %.0f us", watchdog_us));
                board.finish_bench();
            end
        join_none

        tests.run();

        repeat (10) @(posedge control.core_clk);
        $display("test %s: %0d packets checked, %0d register accesses, %0d cycles, %0d packets with open fields",
                 board.test_name, board.checked_packets, tests.reg_accesses, board.cycle, board.open_fields);
        board.note_open_fields();
        board.finish_bench();
    end

endmodule
