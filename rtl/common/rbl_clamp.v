// ------------------------------------------------------------------
// rbl_clamp.v: clamp-to-zero gates on region outputs
// ------------------------------------------------------------------

module rbl_clamp #(
    parameter WIDTH = 1
) (
    input  wire             pass,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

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
