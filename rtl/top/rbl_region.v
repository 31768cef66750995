// ------------------------------------------------------------------
// rbl_region.v: switched region on VDD_RB
// ------------------------------------------------------------------

module rbl_region (
    input  wire          clk,
    input  wire          reset,
    input  wire          ready,
    input  wire          reload,
    input  wire          freeze_request,
    input  wire [31:0]   shadow_interval,
    input  wire [31:0]   shadow_threshold,
    input  wire          shadow_detect_enable,
    input  wire [4:0]    shadow_extent_log2,
    input  wire [25:0]   held_desc,
    input  wire [24:0]   held_ptr,
    input  wire          held_active,
    input  wire          held_complete,
    input  wire          request_pending,
    input  wire [25:0]   request_desc,
    input  wire          ack_pending,
    input  wire [7:0]    slice_ready,
    input  wire [255:0]  stat_total,
    input  wire [79:0]   stat_hot_extent,
    input  wire [151:0]  stat_hot_count,
    input  wire [79:0]   stat_spare_extent,
    input  wire [7:0]    stat_spare_valid,
    input  wire [7:0]    evt_valid,
    input  wire [23:0]   evt_code,
    input  wire [191:0]  evt_stripe,
    input  wire [7:0]    cbus_out_valid,
    input  wire [1023:0] cbus_out_data,
    output wire          move_desc_valid,
    output wire [25:0]   move_desc_data,
    output wire          move_ptr_valid,
    output wire [24:0]   move_ptr,
    output wire          move_cmd_valid,
    output wire [2:0]    move_cmd_code,
    output wire [23:0]   move_cmd_stripe,
    output wire          cbus_in_valid,
    output wire [127:0]  cbus_in_data,
    output wire          request_taken,
    output wire          frozen
);

    // ------------------------------------------------------------------
    // Configuration copy
    // ------------------------------------------------------------------

    reg  [31:0] detect_interval;
    reg  [31:0] detect_threshold;
    reg         detect_enable;
    reg  [4:0]  extent_log2;

    always @(posedge clk) begin
        if (reset) begin
            detect_interval  <= 32'd0;
            detect_threshold <= 32'd0;
            detect_enable    <= 1'b0;
            extent_log2      <= 5'd0;
        end else if (ready | reload) begin
            detect_interval  <= shadow_interval;
            detect_threshold <= shadow_threshold;
            detect_enable    <= shadow_detect_enable;
            extent_log2      <= shadow_extent_log2;
        end
    end

    // ------------------------------------------------------------------
    // Imbalance detector
    // ------------------------------------------------------------------

    wire        move_idle;
    wire        proposal_valid;
    wire [25:0] proposal_desc;

    rbl_detector u_detector (
        .clk               (clk),
        .reset             (reset),
        .enable            (detect_enable),
        .interval          (detect_interval),
        .threshold         (detect_threshold),
        .move_idle         (move_idle),
        .stat_total        (stat_total),
        .stat_hot_extent   (stat_hot_extent),
        .stat_hot_count    (stat_hot_count),
        .stat_spare_extent (stat_spare_extent),
        .stat_spare_valid  (stat_spare_valid),
        .proposal_valid    (proposal_valid),
        .proposal_desc     (proposal_desc)
    );

    // ------------------------------------------------------------------
    // Move sequencer
    // ------------------------------------------------------------------

    wire [7:0] source_select;

    rbl_sequencer u_sequencer (
        .clk             (clk),
        .reset           (reset),
        .ready           (ready),
        .reload          (reload),
        .freeze_request  (freeze_request),
        .extent_log2     (extent_log2),
        .held_desc       (held_desc),
        .held_ptr        (held_ptr),
        .held_active     (held_active),
        .held_complete   (held_complete),
        .request_pending (request_pending),
        .request_desc    (request_desc),
        .ack_pending     (ack_pending),
        .proposal_valid  (proposal_valid),
        .proposal_desc   (proposal_desc),
        .slice_ready     (slice_ready),
        .evt_valid       (evt_valid),
        .evt_code        (evt_code),
        .evt_stripe      (evt_stripe),
        .move_idle       (move_idle),
        .request_taken   (request_taken),
        .source_select   (source_select),
        .frozen          (frozen),
        .move_desc_valid (move_desc_valid),
        .move_desc_data  (move_desc_data),
        .move_ptr_valid  (move_ptr_valid),
        .move_ptr        (move_ptr),
        .move_cmd_valid  (move_cmd_valid),
        .move_cmd_code   (move_cmd_code),
        .move_cmd_stripe (move_cmd_stripe)
    );

    // ------------------------------------------------------------------
    // Copy bus
    // ------------------------------------------------------------------

    rbl_copy_bus u_copy_bus (
        .clk            (clk),
        .reset          (reset),
        .source_select  (source_select),
        .cbus_out_valid (cbus_out_valid),
        .cbus_out_data  (cbus_out_data),
        .cbus_in_valid  (cbus_in_valid),
        .cbus_in_data   (cbus_in_data)
    );

endmodule
