// =============================================================================
// netsim_bist.sv : memory BIST of a layout netlist, with planted faults
// =============================================================================

`timescale 1ns/1ps

module netsim_bist;

    `include "netsim_dut.svh"

    localparam real         CORE_PERIOD  = 0.678;
    localparam real         REG_PERIOD   = 5.0;
    localparam int          RESET_CYCLES = 8;
    localparam int          BIST_CYCLES  = 4096;
    localparam logic [15:0] REG_STATUS   = 16'h0001;
    localparam logic [15:0] REG_RESULT0  = 16'h0020;
    localparam logic [15:0] REG_RESULT1  = 16'h0021;

    int failures = 0;

    initial begin
        core_clk = 1'b0;
        forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    end

    initial begin
        reg_clk = 1'b0;
        #(0.917);
        forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
    end

    task automatic fail(string text);
        failures++;
        $display("netsim: FAIL %s", text);
    endtask

    // Four-phase read on the register port
    task automatic read_register(input logic [15:0] address, output logic [31:0] data);
        int waited = 0;
        @(negedge reg_clk);
        reg_addr  = address;
        reg_write = 1'b0;
        reg_req   = 1'b1;
        while (reg_ack !== 1'b1 && waited < 64) begin
            @(posedge reg_clk);
            waited++;
        end
        if (reg_ack !== 1'b1)
            fail($sformatf("no reg_ack for a read of 0x%04h", address));
        data = reg_rdata;
        @(negedge reg_clk);
        reg_req = 1'b0;
        waited = 0;
        while (reg_ack !== 1'b0 && waited < 64) begin
            @(posedge reg_clk);
            waited++;
        end
    endtask

    initial begin
        bit   [63:0] expected;
        string       list;
        int          cycles;
        logic [31:0] result0;
        logic [31:0] result1;
        logic [31:0] status;
        string       not_clear;

        expected = '0;
        cycles   = 0;

        // Macros given as +netsim_expect=N,... (numbers as in MBIST_RESULT)
        // carry a stuck bit and must be reported, every other macro must pass
        if ($value$plusargs("netsim_expect=%s", list)) begin
            int start;
            start = 0;
            for (int i = 0; i <= list.len(); i++)
                if (i == list.len() || list[i] == ",") begin
                    expected[list.substr(start, i - 1).atoi()] = 1'b1;
                    start = i + 1;
                end
        end

        // BIST mode, both resets for 8 register clock cycles
        core_rst_n = 1'b0;
        reg_rst_n  = 1'b0;
        test_mode  = 1'b0;
        scan_en    = 1'b0;
        mbist_en   = 1'b1;
        scan_in    = '0;
        reg_req    = 1'b0;
        reg_write  = 1'b0;
        reg_addr   = '0;
        reg_wdata  = '0;
        idle_inputs();
        repeat (RESET_CYCLES) @(posedge reg_clk);
        #(0.2) core_rst_n = 1'b1;
        #(1.1) reg_rst_n = 1'b1;

        // Run
        while (mbist_done !== 1'b1 && cycles < BIST_CYCLES) begin
            @(posedge core_clk);
            cycles++;
        end
        if (mbist_done !== 1'b1)
            fail($sformatf("mbist_done not high %0d cycles after reset", BIST_CYCLES));
        else
            $display("netsim: BIST done %0d core clock cycles after reset", cycles);

        // Results
        repeat (8) @(posedge core_clk);
        if (mbist_fail !== (expected != '0))
            fail($sformatf("mbist_fail is %b", mbist_fail));
        if (HAS_REGISTER_PORT) begin
            read_register(REG_RESULT0, result0);
            read_register(REG_RESULT1, result1);
            read_register(REG_STATUS, status);
            $display("netsim: MBIST_RESULT1 %08h MBIST_RESULT0 %08h STATUS %08h", result1, result0, status);
            if (result0 !== expected[31:0])
                fail($sformatf("MBIST_RESULT0 is %08h, expected %08h", result0, expected[31:0]));
            if (result1 !== {16'd0, expected[47:32]})
                fail($sformatf("MBIST_RESULT1 is %08h, expected %08h", result1, {16'd0, expected[47:32]}));
            if (status[2] !== 1'b1 || status[3] !== (expected != '0))
                fail($sformatf("STATUS is %08h, BIST done and fail flags wrong", status));
        end else begin
            $display("netsim: mbist_result %b", mbist_result);
            if (mbist_result !== expected[9:0])
                fail($sformatf("mbist_result is %b, expected %b", mbist_result, expected[9:0]));
        end

        // March C- leaves every macro that passed all zero
        not_clear = macros_not_clear(expected);
        if (not_clear != "")
            fail($sformatf("macros not all zero after BIST:%s", not_clear));

        if (failures != 0)
            $error("netsim: FAIL memory BIST");
        else
            $display("netsim: PASS memory BIST, expected failures %0d", $countones(expected));
        $finish;
    end

endmodule
