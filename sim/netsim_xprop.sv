// =============================================================================
// netsim_xprop.sv : control outputs known after reset, from an unknown start
// =============================================================================

`timescale 1ns/1ps

module netsim_xprop;

    `include "netsim_dut.svh"

    localparam real CORE_PERIOD  = 0.678;
    localparam real REG_PERIOD   = 5.0;
    localparam int  RESET_CYCLES = 8;
    localparam int  CHECK_CYCLES = 400;
    localparam int  READY_CYCLES = 300;

    initial begin
        core_clk = 1'b0;
        forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    end

    // The register clock starts out of phase with the core clock
    initial begin
        reg_clk = 1'b0;
        #(0.917);
        forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
    end

    initial begin
        int    unknown_cycles;
        bit    late;
        int    ready_cycle;
        string unknown;

        unknown_cycles = 0;
        late           = 1'b0;
        ready_cycle    = -1;

        // Functional mode, idle, every flop unknown
        core_rst_n = 1'b0;
        reg_rst_n  = 1'b0;
        test_mode  = 1'b0;
        scan_en    = 1'b0;
        mbist_en   = 1'b0;
        scan_in    = '0;
        reg_req    = 1'b0;
        reg_write  = 1'b0;
        reg_addr   = '0;
        reg_wdata  = '0;
        idle_inputs();

        // Both resets for the shortest length allowed, 8 register clock cycles
        repeat (RESET_CYCLES) @(posedge reg_clk);
        #(0.2) core_rst_n = 1'b1;
        #(1.1) reg_rst_n = 1'b1;

        for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
            @(negedge core_clk);
            unknown = unknown_controls();
            if (unknown != "") begin
                unknown_cycles++;
                if (unknown_cycles <= 10)
                    $display("netsim: FAIL cycle %0d after reset, unknown:%s", cycle, unknown);
            end
            if (STREAMS_CHECKED && ready_cycle < 0 && streams_ready() === 1'b1)
                ready_cycle = cycle;
        end

        if (STREAMS_CHECKED) begin
            if (ready_cycle < 0 || ready_cycle > READY_CYCLES) begin
                late = 1'b1;
                $display("netsim: FAIL rx_tready not high on every stream within %0d cycles of reset",
                         READY_CYCLES);
            end else begin
                $display("netsim: every rx_tready high %0d cycles after reset", ready_cycle);
            end
        end

        $display("netsim: %0d control signals checked in %0d core clock cycles after reset, %0d cycles with one unknown",
                 CONTROL_SIGNALS, CHECK_CYCLES, unknown_cycles);
        if (unknown_cycles != 0 || late)
            $error("netsim: FAIL control outputs unknown after reset");
        else
            $display("netsim: PASS no control output unknown after reset");
        $finish;
    end

endmodule
