// ------------------------------------------------------------------
// slice_scan_tb.sv: scan shift through the slice netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module slice_scan_tb;

    wire       shift_clk;
    wire [1:0] scan_in;
    wire [1:0] scan_out;

    scan_checker #(.CHAINS(2)) u_checker (
        .shift_clk (shift_clk),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Both clocks take the shift clock, and every functional input is held
    rbl_slice dut (
        .clk               (shift_clk),
        .ring_clk          (shift_clk),
        .rst_n             (1'b1),
        .ring_rst_n        (1'b1),
        .test_mode         (1'b1),
        .scan_en           (1'b1),
        .scan_in           (scan_in),
        .scan_out          (scan_out),
        .slice_id          (3'd0),
        .host_req_valid    (1'b0),
        .host_req_ready    (),
        .host_req_data     (64'd0),
        .chan_req_valid    (),
        .chan_req_ready    (1'b0),
        .chan_req_data     (),
        .chan_req_side     (),
        .chan_cpl_valid    (1'b0),
        .chan_cpl_data     (8'd0),
        .copy_rd_valid     (1'b0),
        .copy_rd_data      (128'd0),
        .copy_wr_valid     (),
        .copy_wr_ready     (1'b0),
        .copy_wr_data      (),
        .cbus_out_valid    (),
        .cbus_out_data     (),
        .cbus_in_valid     (1'b0),
        .cbus_in_data      (128'd0),
        .move_desc_valid   (1'b0),
        .move_desc_data    (26'd0),
        .move_ptr_valid    (1'b0),
        .move_ptr          (25'd0),
        .move_cmd_valid    (1'b0),
        .move_cmd_code     (3'd0),
        .move_cmd_stripe   (24'd0),
        .evt_valid         (),
        .evt_code          (),
        .evt_stripe        (),
        .stat_total        (),
        .stat_hot_extent   (),
        .stat_hot_count    (),
        .stat_spare_extent (),
        .stat_spare_valid  (),
        .rb_ready          (1'b0),
        .slice_ready       (),
        .ring_in_valid     (1'b0),
        .ring_in_data      (48'd0),
        .ring_out_valid    (),
        .ring_out_data     ()
    );

endmodule
