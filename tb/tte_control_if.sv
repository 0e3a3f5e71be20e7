// ============================================================================
// tte_control_if.sv : clocks, resets, register port and test pins
// ============================================================================

`timescale 1ns/1ps

interface tte_control_if;

    logic        core_clk;
    logic        reg_clk;
    logic        core_rst_n;
    logic        reg_rst_n;

    logic        reg_req;
    logic        reg_write;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;

    logic        test_mode;
    logic        scan_en;
    logic        mbist_en;
    logic        mbist_done;
    logic        mbist_fail;

    logic [3:0]  rx_ready;

endinterface
