// ------------------------------------------------------------------
// top_scan_tb.sv: scan shift through the top and slice netlists
// ------------------------------------------------------------------

`timescale 1ns/1ps

module top_scan_tb;

    wire        shift_clk;
    wire [17:0] scan_in;
    wire [17:0] scan_out;

    scan_checker #(.CHAINS(18)) u_checker (
        .shift_clk (shift_clk),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Both clocks take the shift clock, and every functional input is held
    tisza_rbl dut (
        .clk            (shift_clk),
        .ring_clk       (shift_clk),
        .rst_n          (1'b1),
        .ring_rst_n     (1'b1),
        .pwr_good       (1'b1),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .ring_in_valid  (1'b0),
        .ring_in_data   (48'd0),
        .ring_out_valid (),
        .ring_out_data  (),
        .host_req_valid (8'd0),
        .host_req_ready (),
        .host_req_data  (512'd0),
        .chan_req_valid (),
        .chan_req_ready (8'd0),
        .chan_req_data  (),
        .chan_req_side  (),
        .chan_cpl_valid (8'd0),
        .chan_cpl_data  (64'd0),
        .copy_rd_valid  (8'd0),
        .copy_rd_data   (1024'd0),
        .copy_wr_valid  (),
        .copy_wr_ready  (8'd0),
        .copy_wr_data   ()
    );

endmodule
