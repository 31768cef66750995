// ------------------------------------------------------------------
// rbl_stripe_buffer.v: 2 KB stripe buffer of two SRAMs
// ------------------------------------------------------------------

module rbl_stripe_buffer (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [6:0]   addr,
    input  wire [127:0] wdata,
    output wire [127:0] rdata,
    input  wire         bist_sel,
    input  wire [1:0]   bist_ce,
    input  wire         bist_we,
    input  wire [6:0]   bist_addr,
    input  wire [63:0]  bist_wdata
);

    // Low half of the beat
    rbl_sram_128x64 u_low (
        .clk        (clk),
        .ce         (ce),
        .we         (we),
        .addr       (addr),
        .wdata      (wdata[63:0]),
        .rdata      (rdata[63:0]),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce[0]),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
    );

    // High half of the beat
    rbl_sram_128x64 u_high (
        .clk        (clk),
        .ce         (ce),
        .we         (we),
        .addr       (addr),
        .wdata      (wdata[127:64]),
        .rdata      (rdata[127:64]),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce[1]),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
    );

endmodule
