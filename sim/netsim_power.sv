// =============================================================================
// netsim_power.sv : workload activity of a layout netlist
// =============================================================================

`timescale 1ns/1ps

module netsim_power;

    int    skip_cycles     = 500;
    int    window_cycles   = 1000;
    int    workload_cycles = 4000;
    string path            = "power.vcd";

    initial begin
        real opened_ns;
        real from_ns;

        void'($value$plusargs("power_vcd=%s", path));
        void'($value$plusargs("power_skip=%d", skip_cycles));
        void'($value$plusargs("power_cycles=%d", window_cycles));
        void'($value$plusargs("cycles=%d", workload_cycles));
        if (skip_cycles + window_cycles > workload_cycles)
            $fatal(1, "netsim: FAIL the dump (%0d + %0d cycles) runs past the workload's %0d cycles",
                   skip_cycles, window_cycles, workload_cycles);

        // Inserts start when the workload's steady window opens
        wait (tte_tb.tests != null);
        wait (tte_tb.tests.inserting === 1'b1);
        opened_ns = $realtime;

        // The dump starts on a falling edge and the run ends after a whole
        // number of cycles, because every time stamp in the file counts
        // towards the power tools' averages.
        repeat (skip_cycles) @(negedge tte_tb.control.core_clk);
        from_ns = $realtime;
        $dumpfile(path);
        `include "netsim_power_scopes.svh"
        repeat (window_cycles) @(negedge tte_tb.control.core_clk);

        $display("netsim: workload from %.3f ns, dump from %.3f ns to %.3f ns (%0d cycles), %0d bench errors",
                 opened_ns, from_ns, $realtime, window_cycles, tte_tb.board.error_count);
        if (tte_tb.board.error_count != 0)
            $fatal(1, "netsim: FAIL the bench found errors in the workload");
        $display("netsim: PASS workload activity in %s", path);
        $finish;
    end

endmodule
