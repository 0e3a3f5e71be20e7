// =============================================================================
// netsim_scan.sv : scan shift, capture and unload of a layout netlist
// =============================================================================

`timescale 1ns/1ps

module netsim_scan;

    `include "netsim_dut.svh"

    // Both clocks at 100 MHz from the tester
    localparam real PERIOD = 10.0;

    string folder;

    // One tester cycle. Inputs change while the clocks are low, and both
    // clocks rise together in the middle of the cycle.
    task automatic tester_cycle();
        #(PERIOD / 4);
        core_clk = 1'b1;
        reg_clk  = 1'b1;
        #(PERIOD / 2);
        core_clk = 1'b0;
        reg_clk  = 1'b0;
        #(PERIOD / 4);
    endtask

    task automatic save_state(string name);
        int fd;
        fd = $fopen({folder, "/", name}, "w");
        dump_state(fd);
        $fclose(fd);
    endtask

    initial begin
        int shift_file;
        int unload_file;

        if (!$value$plusargs("netsim_dir=%s", folder))
            $fatal(1, "netsim: +netsim_dir is not set");
        if (CHAINS == 0)
            $fatal(1, "netsim: the design has no chains");
        void'($urandom(32'h5ca1ab1e));

        // Shift mode with both resets released
        core_clk   = 1'b0;
        reg_clk    = 1'b0;
        core_rst_n = 1'b1;
        reg_rst_n  = 1'b1;
        test_mode  = 1'b1;
        scan_en    = 1'b1;
        mbist_en   = 1'b0;
        reg_req    = 1'b0;
        reg_write  = 1'b0;
        reg_addr   = '0;
        reg_wdata  = '0;
        scan_in    = '0;
        random_inputs();

        // Load: the first half fills every chain from X, the second half
        // comes out of every scan_out and is checked afterwards
        shift_file = $fopen({folder, "/shift.txt"}, "w");
        for (int cycle = 0; cycle < 2 * LONGEST; cycle++) begin
            scan_in = {$urandom, $urandom};
            $fwrite(shift_file, "%b %b\n", scan_in, scan_out);
            tester_cycle();
        end
        $fclose(shift_file);
        save_state("loaded.txt");

        // Capture
        scan_en = 1'b0;
        #(PERIOD / 8);
        macro_outputs();
        tester_cycle();
        save_state("captured.txt");

        // Unload
        scan_en = 1'b1;
        scan_in = '0;
        unload_file = $fopen({folder, "/unload.txt"}, "w");
        for (int cycle = 0; cycle < LONGEST; cycle++) begin
            $fwrite(unload_file, "%b\n", scan_out);
            tester_cycle();
        end
        $fclose(unload_file);

        $display("netsim: %0d chains, %0d flops, %0d tester cycles", CHAINS, FLOPS, 3 * LONGEST + 1);
        $finish;
    end

endmodule
