// ------------------------------------------------------------------
// rbl_sram_128x64.v: stripe buffer SRAM with BIST access
// ------------------------------------------------------------------

module rbl_sram_128x64 (
    input  wire        clk,
    input  wire        ce,
    input  wire        we,
    input  wire [6:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata,
    input  wire        bist_sel,
    input  wire        bist_ce,
    input  wire        bist_we,
    input  wire [6:0]  bist_addr,
    input  wire [63:0] bist_wdata
);

    // BIST takes the macro whole while selected
    wire        ram_ce    = bist_sel ? bist_ce    : ce;
    wire        ram_we    = bist_sel ? bist_we    : we;
    wire [6:0]  ram_addr  = bist_sel ? bist_addr  : addr;
    wire [63:0] ram_wdata = bist_sel ? bist_wdata : wdata;

    fakeram7_128x64 u_ram (
        .clk     (clk),
        .ce_in   (ram_ce),
        .we_in   (ram_we),
        .addr_in (ram_addr),
        .wd_in   (ram_wdata),
        .rd_out  (rdata)
    );

endmodule
