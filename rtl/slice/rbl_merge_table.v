// ------------------------------------------------------------------
// rbl_merge_table.v: counter increments awaiting their bank
// ------------------------------------------------------------------

module rbl_merge_table #(
    parameter ENTRIES = 8
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  scan_en,
    input  wire                  flush,
    input  wire                  access_valid,
    input  wire [2:0]            access_host,
    input  wire [9:0]            access_extent,
    output wire                  access_hit,
    output wire                  full,
    input  wire [ENTRIES-1:0]    drain,
    output reg  [ENTRIES-1:0]    entry_valid,
    output wire [ENTRIES*10-1:0] entry_extent,
    output wire [ENTRIES*2-1:0]  entry_bank,
    output wire [ENTRIES*64-1:0] entry_increment
);

    // ------------------------------------------------------------------
    // Lookup
    // ------------------------------------------------------------------

    wire [ENTRIES-1:0] hit;
    reg  [ENTRIES-1:0] allocate;
    reg                free_found;
    integer            i;

    assign access_hit = |hit;
    assign full       = &entry_valid;

    // Lowest free entry takes a miss
    always @* begin
        allocate   = {ENTRIES{1'b0}};
        free_found = 1'b0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (!entry_valid[i] && !free_found) begin
                allocate[i] = access_valid && !access_hit;
                free_found  = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Valid bits
    // ------------------------------------------------------------------

    // An entry drained in the cycle of a hit stays valid with that one access
    always @(posedge clk) begin
        if (reset || flush) begin
            entry_valid <= {ENTRIES{1'b0}};
        end else begin
            entry_valid <= (entry_valid & ~drain) | (hit & {ENTRIES{access_valid}}) | allocate;
        end
    end

    // ------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------

    genvar e;
    genvar h;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
            reg  [9:0]  extent;
            reg  [1:0]  bank;
            reg  [63:0] increment;
            wire [63:0] increment_next;
            wire        restart = allocate[e] || drain[e];
            wire        load    = allocate[e] || (hit[e] && access_valid);
            wire        gated_clk;

            assign hit[e] = entry_valid[e] && (extent == access_extent);

            rbl_clock_gate u_gate (
                .clk       (clk),
                .enable    (load),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            for (h = 0; h < 8; h = h + 1) begin : g_host
                wire mine = (access_host == h);
                assign increment_next[8*h+7:8*h] = restart
                                                 ? {7'd0, mine}
                                                 : increment[8*h+7:8*h] + {7'd0, mine};
            end

            always @(posedge gated_clk) begin
                if (allocate[e]) begin
                    extent <= access_extent;
                    bank   <= access_extent[1:0] ^ access_extent[3:2] ^ access_extent[8:7];
                end
                increment <= increment_next;
            end

            assign entry_extent[10*e+9:10*e]    = extent;
            assign entry_bank[2*e+1:2*e]        = bank;
            assign entry_increment[64*e+63:64*e] = increment;
        end
    endgenerate

endmodule
