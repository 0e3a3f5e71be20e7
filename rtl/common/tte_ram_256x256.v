// ============================================================================
// tte_ram_256x256.v : table macro wrapper with BIST multiplexer
// ============================================================================

module tte_ram_256x256 (
    input  wire         clk,
    input  wire         mbist_en,

    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [255:0] wdata,

    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [7:0]   bist_addr,
    input  wire [255:0] bist_wdata,

    output wire [255:0] rdata
);

    wire         ram_ce;
    wire         ram_we;
    wire [7:0]   ram_addr;
    wire [255:0] ram_wdata;

    // BIST select
    assign ram_ce    = mbist_en ? bist_ce    : ce;
    assign ram_we    = mbist_en ? bist_we    : we;
    assign ram_addr  = mbist_en ? bist_addr  : addr;
    assign ram_wdata = mbist_en ? bist_wdata : wdata;

    fakeram7_256x256 u_ram (
        .clk     (clk),
        .ce_in   (ram_ce),
        .we_in   (ram_we),
        .addr_in (ram_addr),
        .wd_in   (ram_wdata),
        .rd_out  (rdata)
    );

endmodule
