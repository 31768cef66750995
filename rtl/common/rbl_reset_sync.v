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

    // The tester drives the reset pin directly in test mode
    assign reset = test_mode ? ~rst_n : ~stage2;

endmodule
