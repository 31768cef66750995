// ------------------------------------------------------------------
// rbl_sram_256x128.v: counter bank SRAM with BIST access
// ------------------------------------------------------------------

module rbl_sram_256x128 (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output wire [127:0] rdata,
    input  wire         bist_sel,
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [7:0]   bist_addr,
    input  wire [127:0] bist_wdata
);

    // BIST takes the macro whole while selected
    wire         ram_ce    = bist_sel ? bist_ce    : ce;
    wire         ram_we    = bist_sel ? bist_we    : we;
    wire [7:0]   ram_addr  = bist_sel ? bist_addr  : addr;
    wire [127:0] ram_wdata = bist_sel ? bist_wdata : wdata;

    fakeram_256x128 u_ram (
        .clk     (clk),
        .ce_in   (ram_ce),
        .we_in   (ram_we),
        .addr_in (ram_addr),
        .wd_in   (ram_wdata),
        .rd_out  (rdata)
    );

endmodule
