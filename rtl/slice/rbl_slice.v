// ------------------------------------------------------------------
// rbl_slice.v: channel slice of the rebalancer
// ------------------------------------------------------------------

module rbl_slice #(
    parameter TRACKER_ENTRIES = 48
) (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         rst_n,
    input  wire         ring_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,
    input  wire [2:0]   slice_id,
    input  wire         host_req_valid,
    output wire         host_req_ready,
    input  wire [63:0]  host_req_data,
    output wire         chan_req_valid,
    input  wire         chan_req_ready,
    output wire [63:0]  chan_req_data,
    output wire [15:0]  chan_req_side,
    input  wire         chan_cpl_valid,
    input  wire [7:0]   chan_cpl_data,
    input  wire         copy_rd_valid,
    input  wire [127:0] copy_rd_data,
    output wire         copy_wr_valid,
    input  wire         copy_wr_ready,
    output wire [127:0] copy_wr_data,
    output wire         cbus_out_valid,
    output wire [127:0] cbus_out_data,
    input  wire         cbus_in_valid,
    input  wire [127:0] cbus_in_data,
    input  wire         move_desc_valid,
    input  wire [25:0]  move_desc_data,
    input  wire         move_ptr_valid,
    input  wire [24:0]  move_ptr,
    input  wire         move_cmd_valid,
    input  wire [2:0]   move_cmd_code,
    input  wire [23:0]  move_cmd_stripe,
    output wire         evt_valid,
    output wire [2:0]   evt_code,
    output wire [23:0]  evt_stripe,
    output reg  [31:0]  stat_total,
    output reg  [9:0]   stat_hot_extent,
    output reg  [18:0]  stat_hot_count,
    output reg  [9:0]   stat_spare_extent,
    output reg          stat_spare_valid,
    input  wire         rb_ready,
    output reg          slice_ready,
    input  wire         ring_in_valid,
    input  wire [47:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [47:0]  ring_out_data
);

    // ------------------------------------------------------------------
    // Resets and scan
    // ------------------------------------------------------------------

    wire reset;
    wire ring_reset;

    rbl_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .reset     (reset)
    );

    rbl_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .test_mode (test_mode),
        .reset     (ring_reset)
    );

    // Chains are stitched in the layout flow
    assign scan_out = 2'b00;

    // ------------------------------------------------------------------
    // Channel number, registered in each clock domain
    // ------------------------------------------------------------------

    // slice_id is tied at the top, so these flops need no reset
    reg [2:0] channel;
    reg [2:0] ring_channel;

    always @(posedge clk) begin
        channel <= slice_id;
    end

    always @(posedge ring_clk) begin
        ring_channel <= slice_id;
    end

    // ------------------------------------------------------------------
    // Completion quiet window after a core reset
    // ------------------------------------------------------------------

    // A completion owed from before the reset could free an entry or buffer
    // that is in use again. Completions are dropped at the port register
    // for CPL_LAT_MAX cycles, and ingress and slice_ready wait for the same
    // time. The window ends as the count wraps, which needs a power of two.
    localparam CPL_LAT_MAX = 1024;
    localparam QUIET_BITS  = $clog2(CPL_LAT_MAX);

    reg [QUIET_BITS-1:0] quiet_count;
    reg                  quiet_window;

    always @(posedge clk) begin
        if (reset) begin
            quiet_count  <= {QUIET_BITS{1'b0}};
            quiet_window <= 1'b1;
        end else if (quiet_window) begin
            quiet_count  <= quiet_count + 1'b1;
            quiet_window <= ~&quiet_count;
        end
    end

    // ------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------

    reg         cpl_valid;
    reg [7:0]   cpl_data;
    reg         rd_valid;
    reg [127:0] rd_data;
    reg         bus_valid;
    reg [127:0] bus_data;
    reg         region_ready;

    always @(posedge clk) begin
        if (reset) begin
            cpl_valid    <= 1'b0;
            cpl_data     <= 8'd0;
            rd_valid     <= 1'b0;
            bus_valid    <= 1'b0;
            region_ready <= 1'b0;
        end else begin
            cpl_valid    <= chan_cpl_valid & ~quiet_window;
            cpl_data     <= chan_cpl_data;
            rd_valid     <= copy_rd_valid;
            bus_valid    <= cbus_in_valid;
            region_ready <= rb_ready;
        end
    end

    // Beat data needs no reset, since its valid flop qualifies it
    always @(posedge clk) begin
        rd_data  <= copy_rd_data;
        bus_data <= cbus_in_data;
    end

    // ------------------------------------------------------------------
    // Registers and ring node
    // ------------------------------------------------------------------

    wire        reg_valid;
    wire        reg_write;
    wire [7:0]  reg_addr;
    wire [31:0] reg_wdata;
    wire        reg_done;
    wire [31:0] reg_rdata;
    wire [1:0]  reg_status;

    wire        ingress_hold;
    wire [4:0]  extent_log2;
    wire [7:0]  rd_lat_min;
    wire [31:0] halve_interval;
    wire [9:0]  spare_extent;
    wire        spare_valid;
    wire        bist_start;
    wire        counter_read_valid;
    wire [12:0] counter_read_select;
    wire        counter_read_done;
    wire [15:0] counter_read_value;

    wire        active;
    wire        is_source;
    wire        is_destination;
    wire        tracker_empty;
    wire [7:0]  tracker_count;
    wire        clearing;
    wire        bist_busy;
    wire        bist_done;
    wire        bist_refused;
    wire        bist_pass;
    wire [7:0]  bist_fail_map;
    wire        bist_allowed;
    wire [31:0] total;
    wire [9:0]  hot_extent;
    wire [18:0] hot_count;
    wire [24:0] pointer;
    wire        discard_pulse;
    wire        lost;
    wire        spare_taken;

    rbl_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_reset     (ring_reset),
        .clk            (clk),
        .core_reset     (reset),
        .node_id        (ring_channel),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_done       (reg_done),
        .reg_rdata      (reg_rdata),
        .reg_status     (reg_status)
    );

    rbl_slice_regs u_regs (
        .clk                 (clk),
        .reset               (reset),
        .slice_id            (channel),
        .reg_valid           (reg_valid),
        .reg_write           (reg_write),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .reg_done            (reg_done),
        .reg_rdata           (reg_rdata),
        .reg_status          (reg_status),
        .ingress_hold        (ingress_hold),
        .extent_log2         (extent_log2),
        .rd_lat_min          (rd_lat_min),
        .halve_interval      (halve_interval),
        .spare_extent        (spare_extent),
        .spare_valid         (spare_valid),
        .bist_start          (bist_start),
        .counter_read_valid  (counter_read_valid),
        .counter_read_select (counter_read_select),
        .counter_read_done   (counter_read_done),
        .counter_read_value  (counter_read_value),
        .spare_consume       (spare_taken),
        .slice_ready         (slice_ready),
        .move_active         (active),
        .is_source           (is_source),
        .is_destination      (is_destination),
        .tracker_empty       (tracker_empty),
        .tracker_count       (tracker_count),
        .clearing            (clearing),
        .bist_busy           (bist_busy),
        .bist_done           (bist_done),
        .bist_refused        (bist_refused),
        .bist_pass           (bist_pass),
        .bist_fail_map       (bist_fail_map),
        .bist_refuse_pulse   (bist_start & ~bist_allowed),
        .total               (total),
        .hot_extent          (hot_extent),
        .hot_count           (hot_count),
        .pointer             (pointer),
        .discard_pulse       (discard_pulse)
    );

    // ------------------------------------------------------------------
    // Move state
    // ------------------------------------------------------------------

    wire        desc_taken;
    wire [2:0]  dst_channel;
    wire [9:0]  src_extent;
    wire [9:0]  dst_extent;
    wire [4:0]  shift;
    wire [23:0] stripe_mask;
    wire [33:0] base_src;
    wire [33:0] base_dst;
    wire [24:0] head;
    wire [23:0] issue_stripe;
    wire [33:0] check_stripe;
    wire        check_ready;
    wire        read_pending;
    wire        read_go;
    wire        drop;
    wire        stream_valid;
    wire [23:0] stream_stripe;
    wire        complete_pulse;
    wire        move_end;

    rbl_move_state u_move_state (
        .clk             (clk),
        .reset           (reset),
        .slice_id        (channel),
        .extent_log2     (extent_log2),
        .move_desc_valid (move_desc_valid),
        .move_desc_data  (move_desc_data),
        .move_ptr_valid  (move_ptr_valid),
        .move_ptr        (move_ptr),
        .move_cmd_valid  (move_cmd_valid),
        .move_cmd_code   (move_cmd_code),
        .move_cmd_stripe (move_cmd_stripe),
        .read_go         (read_go),
        .drop            (drop),
        .active          (active),
        .is_source       (is_source),
        .is_destination  (is_destination),
        .desc_taken      (desc_taken),
        .dst_channel     (dst_channel),
        .src_extent      (src_extent),
        .dst_extent      (dst_extent),
        .shift           (shift),
        .stripe_mask     (stripe_mask),
        .base_src        (base_src),
        .base_dst        (base_dst),
        .pointer         (pointer),
        .head            (head),
        .issue_stripe    (issue_stripe),
        .check_stripe    (check_stripe),
        .check_ready     (check_ready),
        .read_pending    (read_pending),
        .stream_valid    (stream_valid),
        .stream_stripe   (stream_stripe),
        .complete_pulse  (complete_pulse),
        .end_pulse       (move_end)
    );

    // The spare is taken when a descriptor names it, so that the detector
    // cannot offer it again between the move's END and its next scan
    assign spare_taken = desc_taken & (dst_channel == channel) & (dst_extent == spare_extent);

    // ------------------------------------------------------------------
    // Ingress and steering
    // ------------------------------------------------------------------

    wire        count_valid;
    wire [2:0]  count_host;
    wire [9:0]  count_extent;
    wire        count_ready;
    wire        tracker_full;
    wire [5:0]  tracker_free_index;
    wire        alloc_valid;
    wire [33:0] alloc_stripe;
    wire        alloc_new;
    wire        cmd_valid;
    wire [63:0] cmd_data;
    wire [10:0] cmd_side;
    wire        cmd_taken;
    wire        stripe_write_sent;
    wire        sent_buffer;
    wire        ingress_empty;
    wire        retiring;

    rbl_ingress u_ingress (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .slice_id           (channel),
        .host_req_valid     (host_req_valid),
        .host_req_ready     (host_req_ready),
        .host_req_data      (host_req_data),
        .chan_req_valid     (chan_req_valid),
        .chan_req_ready     (chan_req_ready),
        .chan_req_data      (chan_req_data),
        .chan_req_side      (chan_req_side),
        .ingress_hold       (ingress_hold),
        .clearing           (clearing | quiet_window),
        .shift              (shift),
        .stripe_mask        (stripe_mask),
        .move_source        (is_source),
        .move_end           (move_end),
        .base_src           (base_src),
        .base_dst           (base_dst),
        .dst_channel        (dst_channel),
        .dst_extent         (dst_extent),
        .pointer            (pointer),
        .head               (head),
        .count_valid        (count_valid),
        .count_host         (count_host),
        .count_extent       (count_extent),
        .count_ready        (count_ready),
        .tracker_full       (tracker_full),
        .tracker_free_index (tracker_free_index),
        .alloc_valid        (alloc_valid),
        .alloc_stripe       (alloc_stripe),
        .alloc_new          (alloc_new),
        .cmd_valid          (cmd_valid),
        .cmd_data           (cmd_data),
        .cmd_side           (cmd_side),
        .cmd_taken          (cmd_taken),
        .stripe_write_sent  (stripe_write_sent),
        .sent_buffer        (sent_buffer),
        .empty              (ingress_empty),
        .retiring           (retiring)
    );

    // ------------------------------------------------------------------
    // Hazard tracker
    // ------------------------------------------------------------------

    wire       match;
    wire       free_valid = cpl_valid & (cpl_data[7:6] == 2'b01);
    wire [5:0] free_entry = cpl_data[5:0];

    rbl_tracker #(
        .ENTRIES (TRACKER_ENTRIES)
    ) u_tracker (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .alloc_valid  (alloc_valid),
        .alloc_stripe (alloc_stripe),
        .full         (tracker_full),
        .free_index   (tracker_free_index),
        .free_valid   (free_valid),
        .free_entry   (free_entry),
        .check_stripe (check_stripe),
        .match        (match),
        .empty        (tracker_empty),
        .in_use       (tracker_count)
    );

    // ------------------------------------------------------------------
    // Writes sent to a new location
    // ------------------------------------------------------------------

    // The next move that copies a stripe checks only its own source's
    // tracker, which never sees a write that this slice sent there. Each
    // entry of such a write is marked here until its completion, and
    // slice_ready stays low while one is marked and no move of this
    // slice's source is under way, so that the next move starts only once
    // the write has landed.
    reg [TRACKER_ENTRIES-1:0] new_writes;

    genvar e;
    generate
        for (e = 0; e < TRACKER_ENTRIES; e = e + 1) begin : g_new_write
            wire marked = alloc_valid & alloc_new & (tracker_free_index == e);
            wire landed = free_valid & (free_entry == e);

            always @(posedge clk) begin
                if (reset) begin
                    new_writes[e] <= 1'b0;
                end else begin
                    new_writes[e] <= marked | (new_writes[e] & ~landed);
                end
            end
        end
    endgenerate

    // From the READ of its last stripe the source holds slice_ready low
    // until END, so that a move started on an older slice_ready cannot
    // follow END. A power loss drops the locks and this hold with them,
    // because a resume needs every slice ready. COMPLETE sets it again for
    // a move resumed with every stripe written.
    wire head_last    = |(head & ~{1'b0, stripe_mask});
    wire pointer_last = |(pointer & ~{1'b0, stripe_mask});
    reg  last_read;
    reg  source_complete;

    always @(posedge clk) begin
        if (reset) begin
            last_read       <= 1'b0;
            source_complete <= 1'b0;
        end else begin
            last_read       <= is_source & ~move_end & ~drop & (last_read | (head_last & ~pointer_last));
            source_complete <= is_source & ~move_end & (source_complete | complete_pulse);
        end
    end

    wire new_hold = is_source ? (last_read | source_complete | complete_pulse) : (|new_writes);

    // ------------------------------------------------------------------
    // Copy engine
    // ------------------------------------------------------------------

    wire         buf_sel;
    wire [3:0]   buf_ce;
    wire         buf_we;
    wire [6:0]   buf_addr;
    wire [63:0]  buf_wdata;
    wire [255:0] buf_rdata;
    wire         copy_idle;

    rbl_copy_engine u_copy_engine (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .slice_id          (channel),
        .rd_lat_min        (rd_lat_min),
        .rb_ready          (region_ready),
        .is_source         (is_source),
        .is_destination    (is_destination),
        .base_dst          (base_dst),
        .issue_stripe      (issue_stripe),
        .check_stripe      (check_stripe),
        .check_ready       (check_ready),
        .read_pending      (read_pending),
        .match             (match),
        .read_go           (read_go),
        .drop              (drop),
        .stream_valid      (stream_valid),
        .stream_stripe     (stream_stripe),
        .cmd_valid         (cmd_valid),
        .cmd_data          (cmd_data),
        .cmd_side          (cmd_side),
        .cmd_taken         (cmd_taken),
        .stripe_write_sent (stripe_write_sent),
        .sent_buffer       (sent_buffer),
        .cpl_valid         (cpl_valid),
        .cpl_data          (cpl_data),
        .copy_rd_valid     (rd_valid),
        .copy_rd_data      (rd_data),
        .copy_wr_valid     (copy_wr_valid),
        .copy_wr_ready     (copy_wr_ready),
        .copy_wr_data      (copy_wr_data),
        .cbus_out_valid    (cbus_out_valid),
        .cbus_out_data     (cbus_out_data),
        .cbus_in_valid     (bus_valid),
        .cbus_in_data      (bus_data),
        .evt_valid         (evt_valid),
        .evt_code          (evt_code),
        .evt_stripe        (evt_stripe),
        .discard_pulse     (discard_pulse),
        .lost              (lost),
        .idle              (copy_idle),
        .bist_sel          (buf_sel),
        .bist_ce           (buf_ce),
        .bist_we           (buf_we),
        .bist_addr         (buf_addr),
        .bist_wdata        (buf_wdata),
        .bist_rdata        (buf_rdata)
    );

    // ------------------------------------------------------------------
    // Counter banks
    // ------------------------------------------------------------------

    wire         restart_clear;
    wire         bank_sel;
    wire [3:0]   bank_ce;
    wire         bank_we;
    wire [7:0]   bank_addr;
    wire [127:0] bank_wdata;
    wire [511:0] bank_rdata;

    rbl_counter_banks u_counter_banks (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .count_valid    (count_valid),
        .count_host     (count_host),
        .count_extent   (count_extent),
        .count_ready    (count_ready),
        .halve_interval (halve_interval),
        .clear_valid    (complete_pulse & is_source),
        .clear_extent   (src_extent),
        .read_valid     (counter_read_valid),
        .read_select    (counter_read_select),
        .read_done      (counter_read_done),
        .read_value     (counter_read_value),
        .total          (total),
        .hot_extent     (hot_extent),
        .hot_count      (hot_count),
        .clearing       (clearing),
        .restart_clear  (restart_clear),
        .bist_sel       (bank_sel),
        .bist_ce        (bank_ce),
        .bist_we        (bank_we),
        .bist_addr      (bank_addr),
        .bist_wdata     (bank_wdata),
        .bist_rdata     (bank_rdata)
    );

    // ------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------

    // BIST may overwrite buffers and banks, so it needs a quiet slice
    assign bist_allowed = ~active & ingress_hold & tracker_empty & ingress_empty & copy_idle;

    rbl_bist u_bist (
        .clk           (clk),
        .reset         (reset),
        .start         (bist_start),
        .allowed       (bist_allowed),
        .busy          (bist_busy),
        .done          (bist_done),
        .refused       (bist_refused),
        .pass          (bist_pass),
        .fail_map      (bist_fail_map),
        .restart_clear (restart_clear),
        .bank_sel      (bank_sel),
        .bank_ce       (bank_ce),
        .bank_we       (bank_we),
        .bank_addr     (bank_addr),
        .bank_wdata    (bank_wdata),
        .bank_rdata    (bank_rdata),
        .buf_sel       (buf_sel),
        .buf_ce        (buf_ce),
        .buf_we        (buf_we),
        .buf_addr      (buf_addr),
        .buf_wdata     (buf_wdata),
        .buf_rdata     (buf_rdata)
    );

    // ------------------------------------------------------------------
    // Status outputs
    // ------------------------------------------------------------------

    // slice_ready falls while requests taken before END wait to be steered
    // and while writes sent to a new location are outstanding
    always @(posedge clk) begin
        if (reset) begin
            slice_ready       <= 1'b0;
            stat_total        <= 32'd0;
            stat_hot_extent   <= 10'd0;
            stat_hot_count    <= 19'd0;
            stat_spare_extent <= 10'd0;
            stat_spare_valid  <= 1'b0;
        end else begin
            slice_ready       <= ~clearing & ~quiet_window & ~bist_busy & ~lost & ~retiring & ~new_hold;
            stat_total        <= total;
            stat_hot_extent   <= hot_extent;
            stat_hot_count    <= hot_count;
            stat_spare_extent <= spare_extent;
            stat_spare_valid  <= spare_valid;
        end
    end

endmodule
