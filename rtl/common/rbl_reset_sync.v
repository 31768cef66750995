// ------------------------------------------------------------------
// rbl_reset_sync.v: reset synchronizer with test bypass
// ------------------------------------------------------------------

module rbl_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire reset
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_n;
        stage2 <= stage1;
    end

    // Bypass select
    // The tester drives the reset pin directly in test mode. The select is
    // built from library cells so that synthesis cannot fold rst_n into a
    // gate with the synchronized reset, which would hide the synchronizer.
    wire test_mode_n;
    wire reset_n;

    INVx1_ASAP7_75t_R u_test_mode_inv (
        .A (test_mode),
        .Y (test_mode_n)
    );

    AO22x1_ASAP7_75t_R u_bypass (
        .A1 (test_mode),
        .A2 (rst_n),
        .B1 (test_mode_n),
        .B2 (stage2),
        .Y  (reset_n)
    );

    INVx1_ASAP7_75t_R u_reset_inv (
        .A (reset_n),
        .Y (reset)
    );

endmodule
