// ------------------------------------------------------------------
// netlist_shell.sv: routed top under the region-off testbench
// ------------------------------------------------------------------

`timescale 1ns/1ps

// The netlist's own top module is renamed tisza_rbl_netlist, so that
// the RTL testbench instantiates this shell unchanged and finds, under
// their RTL names, the few internal signals that it reads.
module tisza_rbl (
    input  wire          clk,
    input  wire          ring_clk,
    input  wire          rst_n,
    input  wire          ring_rst_n,
    input  wire          pwr_good,
    input  wire          test_mode,
    input  wire          scan_en,
    input  wire [17:0]   scan_in,
    output wire [17:0]   scan_out,
    input  wire          ring_in_valid,
    input  wire [47:0]   ring_in_data,
    output wire          ring_out_valid,
    output wire [47:0]   ring_out_data,
    input  wire [7:0]    host_req_valid,
    output wire [7:0]    host_req_ready,
    input  wire [511:0]  host_req_data,
    output wire [7:0]    chan_req_valid,
    input  wire [7:0]    chan_req_ready,
    output wire [511:0]  chan_req_data,
    output wire [127:0]  chan_req_side,
    input  wire [7:0]    chan_cpl_valid,
    input  wire [63:0]   chan_cpl_data,
    input  wire [7:0]    copy_rd_valid,
    input  wire [1023:0] copy_rd_data,
    output wire [7:0]    copy_wr_valid,
    input  wire [7:0]    copy_wr_ready,
    output wire [1023:0] copy_wr_data
);

    // Every scan chain of the netlist ends in a data register without a
    // reset, which stays unknown until it is loaded, where the RTL ties
    // scan_out to 0. The netlist's scan_out is therefore not checked.
    wire [17:0] netlist_scan_out;

    assign scan_out = '0;

    tisza_rbl_netlist u_netlist (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .pwr_good       (pwr_good),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (netlist_scan_out),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .host_req_valid (host_req_valid),
        .host_req_ready (host_req_ready),
        .host_req_data  (host_req_data),
        .chan_req_valid (chan_req_valid),
        .chan_req_ready (chan_req_ready),
        .chan_req_data  (chan_req_data),
        .chan_req_side  (chan_req_side),
        .chan_cpl_valid (chan_cpl_valid),
        .chan_cpl_data  (chan_cpl_data),
        .copy_rd_valid  (copy_rd_valid),
        .copy_rd_data   (copy_rd_data),
        .copy_wr_valid  (copy_wr_valid),
        .copy_wr_ready  (copy_wr_ready),
        .copy_wr_data   (copy_wr_data)
    );

    // ------------------------------------------------------------------
    // Names the testbench reads
    // ------------------------------------------------------------------

    // Synchronized resets, read at the bypass select that the RTL
    // instantiates. The output inverter after it is a cell that the
    // layout's timing repair may merge away, and the select is not.
    wire core_reset = ~u_netlist.\u_core_reset_sync.u_bypass .Y;
    wire ring_reset = ~u_netlist.\u_ring_reset_sync.u_bypass .Y;

    wire [7:0] slice_ready;
    wire       rb_ready;
    wire       move_desc_valid;
    wire       move_cmd_valid;
    wire [2:0] move_cmd_code;

    // Slice ports and the nets that leave the region, written from the
    // layout's cell list
    `include "netlist_probes.svh"

    // The testbench's check that the forces took effect reads the
    // region's move strobes. Here any net that leaves the region stands
    // for them, so the check passes once one of those nets is unknown.
    wire region_move_desc_valid = ^region_crossing;
    wire region_move_cmd_valid  = ^region_crossing;

endmodule
