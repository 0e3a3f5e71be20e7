// =============================================================================
// netsim_flops.sv : flops whose state a testbench can set
// =============================================================================

`timescale 1ns/10ps

// Same function as the kit's models, with the state in a variable and the
// 20 ps output delay of the layout runs

`define NETSIM_FLOP(cell) \
module cell (QN, D, CLK); \
    output QN; \
    input  D; \
    input  CLK; \
    reg    state; \
    assign #(0.02) QN = state; \
    always @(posedge CLK) \
        state <= ~D; \
endmodule

`define NETSIM_RESET_FLOP(cell) \
module cell (QN, D, RESETN, SETN, CLK); \
    output QN; \
    input  D; \
    input  RESETN; \
    input  SETN; \
    input  CLK; \
    reg    state; \
    assign #(0.02) QN = state; \
    always @(posedge CLK or negedge RESETN or negedge SETN) \
        if (!RESETN) \
            state <= 1'b1; \
        else if (!SETN) \
            state <= 1'b0; \
        else \
            state <= ~D; \
endmodule

`NETSIM_FLOP(DFFHQNx1_ASAP7_75t_R)
`NETSIM_FLOP(DFFHQNx2_ASAP7_75t_R)
`NETSIM_FLOP(DFFHQNx3_ASAP7_75t_R)
`NETSIM_FLOP(DFFHQNx1_ASAP7_75t_L)
`NETSIM_FLOP(DFFHQNx2_ASAP7_75t_L)
`NETSIM_FLOP(DFFHQNx3_ASAP7_75t_L)
`NETSIM_FLOP(DFFHQNx1_ASAP7_75t_SL)
`NETSIM_FLOP(DFFHQNx2_ASAP7_75t_SL)
`NETSIM_FLOP(DFFHQNx3_ASAP7_75t_SL)
`NETSIM_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_R)
`NETSIM_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_L)
`NETSIM_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_SL)
