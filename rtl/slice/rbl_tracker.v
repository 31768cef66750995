// ------------------------------------------------------------------
// rbl_tracker.v: hazard tracker of in-flight host writes
// ------------------------------------------------------------------

module rbl_tracker #(
    parameter ENTRIES = 32
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        alloc_valid,
    input  wire [33:0] alloc_stripe,
    output wire        full,
    output reg  [5:0]  free_index,
    input  wire        free_valid,
    input  wire [5:0]  free_entry,
    input  wire [33:0] check_stripe,
    output wire        match,
    output reg         empty,
    output reg  [7:0]  in_use
);

    integer i;

    reg  [ENTRIES-1:0] valid;
    reg  [ENTRIES-1:0] free_onehot;
    reg  [ENTRIES-1:0] lower_valid;
    wire [ENTRIES-1:0] alloc_enable;
    wire [ENTRIES-1:0] free_enable;
    wire [ENTRIES-1:0] hit;

    // ------------------------------------------------------------------
    // Lowest free entry
    // ------------------------------------------------------------------

    always @(*) begin
        lower_valid[0] = 1'b1;
        for (i = 1; i < ENTRIES; i = i + 1) begin
            lower_valid[i] = lower_valid[i-1] & valid[i-1];
        end
        free_onehot = ~valid & lower_valid;
    end

    always @(*) begin
        free_index = 6'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (free_onehot[i]) begin
                free_index = free_index | i[5:0];
            end
        end
    end

    assign full = &valid;

    // ------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------

    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
            wire       entry_clk;
            reg [33:0] stripe;

            assign alloc_enable[e] = alloc_valid & free_onehot[e];
            assign free_enable[e]  = free_valid & (free_entry == e);

            rbl_clock_gate u_gate (
                .clk       (clk),
                .enable    (alloc_enable[e]),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                stripe <= alloc_stripe;
            end

            // One-cycle match: compare, OR tree, then the copy engine's stall select
            assign hit[e] = valid[e] & (stripe == check_stripe);
        end
    endgenerate

    assign match = |hit;

    always @(posedge clk) begin
        if (reset) begin
            valid <= {ENTRIES{1'b0}};
        end else begin
            valid <= (valid & ~free_enable) | alloc_enable;
        end
    end

    // ------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------

    // The count trails the entries by a cycle to keep the adder off the
    // steer path. Full is taken from the entries themselves.
    reg        allocated;
    reg        freed;
    wire [7:0] in_use_next = in_use + {7'd0, allocated} - {7'd0, freed};

    always @(posedge clk) begin
        if (reset) begin
            allocated <= 1'b0;
            freed     <= 1'b0;
            in_use    <= 8'd0;
            empty     <= 1'b1;
        end else begin
            allocated <= alloc_valid;
            freed     <= |(free_enable & valid);
            in_use    <= in_use_next;
            empty     <= (in_use_next == 8'd0) & ~alloc_valid & ~allocated;
        end
    end

endmodule
