// =============================================================================
// netsim_reference.sv : one functional cycle of the synthesized netlist
// =============================================================================

`timescale 1ns/1ps

module netsim_reference;

    `include "netsim_dut.svh"

    localparam real PERIOD = 10.0;

    initial begin
        string folder;
        string state;
        int    fd;

        if (!$value$plusargs("netsim_dir=%s", folder))
            $fatal(1, "netsim: +netsim_dir is not set");
        if (!$value$plusargs("netsim_state=%s", state))
            $fatal(1, "netsim: +netsim_state is not set");

        // The capture cycle of the scan run, from the state that its chains held
        core_clk   = 1'b0;
        reg_clk    = 1'b0;
        core_rst_n = 1'b1;
        reg_rst_n  = 1'b1;
        test_mode  = 1'b1;
        scan_en    = 1'b0;
        mbist_en   = 1'b0;
        reg_req    = 1'b0;
        reg_write  = 1'b0;
        reg_addr   = '0;
        reg_wdata  = '0;
        scan_in    = '0;
        random_inputs();
        #(PERIOD / 4);
        load_state(state);

        // Clock gate latches settle while the clocks are low
        #(PERIOD / 4);
        macro_outputs();
        #(PERIOD / 4);
        core_clk = 1'b1;
        reg_clk  = 1'b1;
        #(PERIOD / 2);
        core_clk = 1'b0;
        reg_clk  = 1'b0;
        #(PERIOD / 4);

        fd = $fopen({folder, "/reference.txt"}, "w");
        dump_state(fd);
        $fclose(fd);
        $display("netsim: reference state of %0d flops written", FLOPS);
        $finish;
    end

endmodule
