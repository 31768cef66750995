// ------------------------------------------------------------------
// rbl_clamp.v: clamp-to-zero gates with a local enable register
// ------------------------------------------------------------------

module rbl_clamp #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             ready_next,
    input  wire             test_mode,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    // ------------------------------------------------------------------
    // Enable register
    // ------------------------------------------------------------------

    // Every group holds its own copy of the region ready register, loaded
    // from the same next state, so that it can be placed beside its gates.
    // The keep stops synthesis from merging the equal copies.
    (* keep *) reg ready;

    always @(posedge clk) begin
        if (reset) begin
            ready <= 1'b0;
        end else begin
            ready <= ready_next;
        end
    end

    // Scan shift runs with the region powered, and a clamp closed by
    // pattern data in the enable register would cut the region's chain,
    // so test_mode opens every clamp. The enable net keeps its name for
    // the power intent.
    (* keep *) wire pass;

    OR2x2_ASAP7_75t_R u_pass (
        .A (ready),
        .B (test_mode),
        .Y (pass)
    );

    // ------------------------------------------------------------------
    // Clamp gates
    // ------------------------------------------------------------------

    // One always-on AND gate a bit, kept apart from the region's logic
    genvar i;
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
            AND2x2_ASAP7_75t_R u_and (
                .A (d[i]),
                .B (pass),
                .Y (q[i])
            );
        end
    endgenerate

endmodule
