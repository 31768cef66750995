// ------------------------------------------------------------------
// tisza_rbl.v: rebalancer top with eight channel slices
// ------------------------------------------------------------------

module tisza_rbl (
    input  wire          clk,
    input  wire          ring_clk,
    input  wire          rst_n,
    input  wire          ring_rst_n,
    input  wire          pwr_good,
    input  wire          test_mode,
    input  wire          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [17:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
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

    // ------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------

    wire core_reset;
    wire ring_reset;

    rbl_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .reset     (core_reset)
    );

    rbl_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .test_mode (test_mode),
        .reset     (ring_reset)
    );

    // ------------------------------------------------------------------
    // Slice outputs to the spine
    // ------------------------------------------------------------------

    wire [7:0]    slice_ready;
    wire [7:0]    cbus_out_valid;
    wire [1023:0] cbus_out_data;
    wire [7:0]    evt_valid;
    wire [23:0]   evt_code;
    wire [191:0]  evt_stripe;
    wire [255:0]  stat_total;
    wire [79:0]   stat_hot_extent;
    wire [151:0]  stat_hot_count;
    wire [79:0]   stat_spare_extent;
    wire [7:0]    stat_spare_valid;

    // ------------------------------------------------------------------
    // Power controller
    // ------------------------------------------------------------------

    wire       rb_ready;
    wire       ready_next;
    wire       region_reset;
    wire       region_clock_enable;
    wire       region_reload;
    wire       freeze_request;
    wire       may_cut_rail;
    wire [2:0] power_state;
    wire [1:0] control;
    wire       frozen;

    rbl_power_ctrl u_power_ctrl (
        .clk                 (clk),
        .reset               (core_reset),
        .test_mode           (test_mode),
        .pwr_good            (pwr_good),
        .freeze              (control[1]),
        .frozen              (frozen),
        .rb_ready            (rb_ready),
        .ready_next          (ready_next),
        .region_reset        (region_reset),
        .region_clock_enable (region_clock_enable),
        .region_reload       (region_reload),
        .freeze_request      (freeze_request),
        .may_cut_rail        (may_cut_rail),
        .power_state         (power_state)
    );

    wire region_clk;

    rbl_clock_gate u_region_clock_gate (
        .clk       (clk),
        .enable    (region_clock_enable),
        .scan_en   (scan_en),
        .gated_clk (region_clk)
    );

    // ------------------------------------------------------------------
    // Switched region
    // ------------------------------------------------------------------

    wire [31:0]  detect_interval;
    wire [31:0]  detect_threshold;
    wire [4:0]   extent_log2;
    wire [25:0]  held_desc;
    wire [24:0]  held_ptr;
    wire         held_active;
    wire         held_complete;
    wire         request_pending;
    wire [25:0]  request_desc;
    wire         ack_pending;

    wire         region_move_desc_valid;
    wire [25:0]  region_move_desc_data;
    wire         region_move_ptr_valid;
    wire [24:0]  region_move_ptr;
    wire         region_move_cmd_valid;
    wire [2:0]   region_move_cmd_code;
    wire [23:0]  region_move_cmd_stripe;
    wire         region_cbus_in_valid;
    wire [127:0] region_cbus_in_data;
    wire         region_request_taken;
    wire         region_frozen;

    rbl_region u_region (
        .clk                  (region_clk),
        .reset                (region_reset),
        .ready                (rb_ready),
        .reload               (region_reload),
        .freeze_request       (freeze_request),
        .shadow_interval      (detect_interval),
        .shadow_threshold     (detect_threshold),
        .shadow_detect_enable (control[0]),
        .shadow_extent_log2   (extent_log2),
        .held_desc            (held_desc),
        .held_ptr             (held_ptr),
        .held_active          (held_active),
        .held_complete        (held_complete),
        .request_pending      (request_pending),
        .request_desc         (request_desc),
        .ack_pending          (ack_pending),
        .slice_ready          (slice_ready),
        .stat_total           (stat_total),
        .stat_hot_extent      (stat_hot_extent),
        .stat_hot_count       (stat_hot_count),
        .stat_spare_extent    (stat_spare_extent),
        .stat_spare_valid     (stat_spare_valid),
        .evt_valid            (evt_valid),
        .evt_code             (evt_code),
        .evt_stripe           (evt_stripe),
        .cbus_out_valid       (cbus_out_valid),
        .cbus_out_data        (cbus_out_data),
        .move_desc_valid      (region_move_desc_valid),
        .move_desc_data       (region_move_desc_data),
        .move_ptr_valid       (region_move_ptr_valid),
        .move_ptr             (region_move_ptr),
        .move_cmd_valid       (region_move_cmd_valid),
        .move_cmd_code        (region_move_cmd_code),
        .move_cmd_stripe      (region_move_cmd_stripe),
        .cbus_in_valid        (region_cbus_in_valid),
        .cbus_in_data         (region_cbus_in_data),
        .request_taken        (region_request_taken),
        .frozen               (region_frozen)
    );

    // ------------------------------------------------------------------
    // Region output clamps
    // ------------------------------------------------------------------

    // Each clamp group holds its own copy of the rb_ready register, to be
    // placed beside its gates in place of one enable tree from the west
    // end. The copy bus has a set of clamps for each slice row, which
    // halves the load on every clamp output.
    wire         move_desc_valid;
    wire [25:0]  move_desc_data;
    wire         move_ptr_valid;
    wire [24:0]  move_ptr;
    wire         move_cmd_valid;
    wire [2:0]   move_cmd_code;
    wire [23:0]  move_cmd_stripe;
    wire         north_cbus_valid;
    wire [127:0] north_cbus_data;
    wire         south_cbus_valid;
    wire [127:0] south_cbus_data;
    wire         request_taken;

    rbl_clamp #(.WIDTH(27)) u_clamp_desc (
        .clk        (clk),
        .reset      (core_reset),
        .ready_next (ready_next),
        .test_mode  (test_mode),
        .d          ({region_move_desc_valid, region_move_desc_data}),
        .q          ({move_desc_valid, move_desc_data})
    );

    rbl_clamp #(.WIDTH(26)) u_clamp_ptr (
        .clk        (clk),
        .reset      (core_reset),
        .ready_next (ready_next),
        .test_mode  (test_mode),
        .d          ({region_move_ptr_valid, region_move_ptr}),
        .q          ({move_ptr_valid, move_ptr})
    );

    rbl_clamp #(.WIDTH(28)) u_clamp_cmd (
        .clk        (clk),
        .reset      (core_reset),
        .ready_next (ready_next),
        .test_mode  (test_mode),
        .d          ({region_move_cmd_valid, region_move_cmd_code, region_move_cmd_stripe}),
        .q          ({move_cmd_valid, move_cmd_code, move_cmd_stripe})
    );

    rbl_clamp #(.WIDTH(2)) u_clamp_status (
        .clk        (clk),
        .reset      (core_reset),
        .ready_next (ready_next),
        .test_mode  (test_mode),
        .d          ({region_request_taken, region_frozen}),
        .q          ({request_taken, frozen})
    );

    // Copy bus to the north row (u_slice0 to u_slice3)
    rbl_clamp #(.WIDTH(33)) u_clamp_cbus_north0 (
        .clk        (clk),
        .reset      (core_reset),
        .ready_next (ready_next),
        .test_mode  (test_mode),
        .d          ({region_cbus_in_valid, region_cbus_in_data[31:0]}),
        .q          ({north_cbus_valid, north_cbus_data[31:0]})
    );

    rbl_clamp #(.WIDTH(32)) u_clamp_cbus_north1 (
        .clk        (clk),
        .reset      (core_reset),
        .ready_next (ready_next),
        .test_mode  (test_mode),
        .d          (region_cbus_in_data[63:32]),
        .q          (north_cbus_data[63:32])
    );

    rbl_clamp #(.WIDTH(32)) u_clamp_cbus_north2 (
        .clk        (clk),
        .reset      (core_reset),
        .ready_next (ready_next),
        .test_mode  (test_mode),
        .d          (region_cbus_in_data[95:64]),
        .q          (north_cbus_data[95:64])
    );

    rbl_clamp #(.WIDTH(32)) u_clamp_cbus_north3 (
        .clk        (clk),
        .reset      (core_reset),
        .ready_next (ready_next),
        .test_mode  (test_mode),
        .d          (region_cbus_in_data[127:96]),
        .q          (north_cbus_data[127:96])
    );

    // Copy bus to the south row (u_slice4 to u_slice7)
    rbl_clamp #(.WIDTH(33)) u_clamp_cbus_south0 (
        .clk        (clk),
        .reset      (core_reset),
        .ready_next (ready_next),
        .test_mode  (test_mode),
        .d          ({region_cbus_in_valid, region_cbus_in_data[31:0]}),
        .q          ({south_cbus_valid, south_cbus_data[31:0]})
    );

    rbl_clamp #(.WIDTH(32)) u_clamp_cbus_south1 (
        .clk        (clk),
        .reset      (core_reset),
        .ready_next (ready_next),
        .test_mode  (test_mode),
        .d          (region_cbus_in_data[63:32]),
        .q          (south_cbus_data[63:32])
    );

    rbl_clamp #(.WIDTH(32)) u_clamp_cbus_south2 (
        .clk        (clk),
        .reset      (core_reset),
        .ready_next (ready_next),
        .test_mode  (test_mode),
        .d          (region_cbus_in_data[95:64]),
        .q          (south_cbus_data[95:64])
    );

    rbl_clamp #(.WIDTH(32)) u_clamp_cbus_south3 (
        .clk        (clk),
        .reset      (core_reset),
        .ready_next (ready_next),
        .test_mode  (test_mode),
        .d          (region_cbus_in_data[127:96]),
        .q          (south_cbus_data[127:96])
    );

    // ------------------------------------------------------------------
    // Top registers and shadow
    // ------------------------------------------------------------------

    wire        register_request;
    wire        register_write;
    wire [7:0]  register_address;
    wire [31:0] register_write_data;
    wire        register_ack;
    wire [1:0]  register_status;
    wire [31:0] register_data;

    rbl_top_regs u_top_regs (
        .clk                 (clk),
        .reset               (core_reset),
        .register_request    (register_request),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_ack        (register_ack),
        .register_status     (register_status),
        .register_data       (register_data),
        .rb_ready            (rb_ready),
        .may_cut_rail        (may_cut_rail),
        .power_state         (power_state),
        .move_desc_valid     (move_desc_valid),
        .move_desc_data      (move_desc_data),
        .move_ptr_valid      (move_ptr_valid),
        .move_ptr            (move_ptr),
        .move_cmd_valid      (move_cmd_valid),
        .move_cmd_code       (move_cmd_code),
        .request_taken       (request_taken),
        .detect_interval     (detect_interval),
        .detect_threshold    (detect_threshold),
        .control             (control),
        .extent_log2         (extent_log2),
        .held_desc           (held_desc),
        .held_ptr            (held_ptr),
        .held_active         (held_active),
        .held_complete       (held_complete),
        .request_pending     (request_pending),
        .request_desc        (request_desc),
        .ack_pending         (ack_pending)
    );

    // ------------------------------------------------------------------
    // Ring controller
    // ------------------------------------------------------------------

    // Hop c enters u_slice<c>, and hop 8 returns from u_slice7
    wire [8:0]   ring_hop_valid;
    wire [431:0] ring_hop_data;

    rbl_ring_ctrl u_ring_ctrl (
        .ring_clk            (ring_clk),
        .reset               (ring_reset),
        .rst_n               (rst_n),
        .ring_in_valid       (ring_in_valid),
        .ring_in_data        (ring_in_data),
        .ring_out_valid      (ring_out_valid),
        .ring_out_data       (ring_out_data),
        .chain_out_valid     (ring_hop_valid[0]),
        .chain_out_data      (ring_hop_data[47:0]),
        .chain_in_valid      (ring_hop_valid[8]),
        .chain_in_data       (ring_hop_data[431:384]),
        .register_request    (register_request),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_ack        (register_ack),
        .register_status     (register_status),
        .register_data       (register_data)
    );

    // ------------------------------------------------------------------
    // Channel slices
    // ------------------------------------------------------------------

    rbl_slice u_slice0 (
        .clk               (clk),
        .ring_clk          (ring_clk),
        .rst_n             (rst_n),
        .ring_rst_n        (ring_rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[1:0]),
        .scan_out          (scan_out[1:0]),
        .slice_id          (3'd0),
        .host_req_valid    (host_req_valid[0]),
        .host_req_ready    (host_req_ready[0]),
        .host_req_data     (host_req_data[63:0]),
        .chan_req_valid    (chan_req_valid[0]),
        .chan_req_ready    (chan_req_ready[0]),
        .chan_req_data     (chan_req_data[63:0]),
        .chan_req_side     (chan_req_side[15:0]),
        .chan_cpl_valid    (chan_cpl_valid[0]),
        .chan_cpl_data     (chan_cpl_data[7:0]),
        .copy_rd_valid     (copy_rd_valid[0]),
        .copy_rd_data      (copy_rd_data[127:0]),
        .copy_wr_valid     (copy_wr_valid[0]),
        .copy_wr_ready     (copy_wr_ready[0]),
        .copy_wr_data      (copy_wr_data[127:0]),
        .cbus_out_valid    (cbus_out_valid[0]),
        .cbus_out_data     (cbus_out_data[127:0]),
        .cbus_in_valid     (north_cbus_valid),
        .cbus_in_data      (north_cbus_data),
        .move_desc_valid   (move_desc_valid),
        .move_desc_data    (move_desc_data),
        .move_ptr_valid    (move_ptr_valid),
        .move_ptr          (move_ptr),
        .move_cmd_valid    (move_cmd_valid),
        .move_cmd_code     (move_cmd_code),
        .move_cmd_stripe   (move_cmd_stripe),
        .evt_valid         (evt_valid[0]),
        .evt_code          (evt_code[2:0]),
        .evt_stripe        (evt_stripe[23:0]),
        .stat_total        (stat_total[31:0]),
        .stat_hot_extent   (stat_hot_extent[9:0]),
        .stat_hot_count    (stat_hot_count[18:0]),
        .stat_spare_extent (stat_spare_extent[9:0]),
        .stat_spare_valid  (stat_spare_valid[0]),
        .rb_ready          (rb_ready),
        .slice_ready       (slice_ready[0]),
        .ring_in_valid     (ring_hop_valid[0]),
        .ring_in_data      (ring_hop_data[47:0]),
        .ring_out_valid    (ring_hop_valid[1]),
        .ring_out_data     (ring_hop_data[95:48])
    );

    rbl_slice u_slice1 (
        .clk               (clk),
        .ring_clk          (ring_clk),
        .rst_n             (rst_n),
        .ring_rst_n        (ring_rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[3:2]),
        .scan_out          (scan_out[3:2]),
        .slice_id          (3'd1),
        .host_req_valid    (host_req_valid[1]),
        .host_req_ready    (host_req_ready[1]),
        .host_req_data     (host_req_data[127:64]),
        .chan_req_valid    (chan_req_valid[1]),
        .chan_req_ready    (chan_req_ready[1]),
        .chan_req_data     (chan_req_data[127:64]),
        .chan_req_side     (chan_req_side[31:16]),
        .chan_cpl_valid    (chan_cpl_valid[1]),
        .chan_cpl_data     (chan_cpl_data[15:8]),
        .copy_rd_valid     (copy_rd_valid[1]),
        .copy_rd_data      (copy_rd_data[255:128]),
        .copy_wr_valid     (copy_wr_valid[1]),
        .copy_wr_ready     (copy_wr_ready[1]),
        .copy_wr_data      (copy_wr_data[255:128]),
        .cbus_out_valid    (cbus_out_valid[1]),
        .cbus_out_data     (cbus_out_data[255:128]),
        .cbus_in_valid     (north_cbus_valid),
        .cbus_in_data      (north_cbus_data),
        .move_desc_valid   (move_desc_valid),
        .move_desc_data    (move_desc_data),
        .move_ptr_valid    (move_ptr_valid),
        .move_ptr          (move_ptr),
        .move_cmd_valid    (move_cmd_valid),
        .move_cmd_code     (move_cmd_code),
        .move_cmd_stripe   (move_cmd_stripe),
        .evt_valid         (evt_valid[1]),
        .evt_code          (evt_code[5:3]),
        .evt_stripe        (evt_stripe[47:24]),
        .stat_total        (stat_total[63:32]),
        .stat_hot_extent   (stat_hot_extent[19:10]),
        .stat_hot_count    (stat_hot_count[37:19]),
        .stat_spare_extent (stat_spare_extent[19:10]),
        .stat_spare_valid  (stat_spare_valid[1]),
        .rb_ready          (rb_ready),
        .slice_ready       (slice_ready[1]),
        .ring_in_valid     (ring_hop_valid[1]),
        .ring_in_data      (ring_hop_data[95:48]),
        .ring_out_valid    (ring_hop_valid[2]),
        .ring_out_data     (ring_hop_data[143:96])
    );

    rbl_slice u_slice2 (
        .clk               (clk),
        .ring_clk          (ring_clk),
        .rst_n             (rst_n),
        .ring_rst_n        (ring_rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[5:4]),
        .scan_out          (scan_out[5:4]),
        .slice_id          (3'd2),
        .host_req_valid    (host_req_valid[2]),
        .host_req_ready    (host_req_ready[2]),
        .host_req_data     (host_req_data[191:128]),
        .chan_req_valid    (chan_req_valid[2]),
        .chan_req_ready    (chan_req_ready[2]),
        .chan_req_data     (chan_req_data[191:128]),
        .chan_req_side     (chan_req_side[47:32]),
        .chan_cpl_valid    (chan_cpl_valid[2]),
        .chan_cpl_data     (chan_cpl_data[23:16]),
        .copy_rd_valid     (copy_rd_valid[2]),
        .copy_rd_data      (copy_rd_data[383:256]),
        .copy_wr_valid     (copy_wr_valid[2]),
        .copy_wr_ready     (copy_wr_ready[2]),
        .copy_wr_data      (copy_wr_data[383:256]),
        .cbus_out_valid    (cbus_out_valid[2]),
        .cbus_out_data     (cbus_out_data[383:256]),
        .cbus_in_valid     (north_cbus_valid),
        .cbus_in_data      (north_cbus_data),
        .move_desc_valid   (move_desc_valid),
        .move_desc_data    (move_desc_data),
        .move_ptr_valid    (move_ptr_valid),
        .move_ptr          (move_ptr),
        .move_cmd_valid    (move_cmd_valid),
        .move_cmd_code     (move_cmd_code),
        .move_cmd_stripe   (move_cmd_stripe),
        .evt_valid         (evt_valid[2]),
        .evt_code          (evt_code[8:6]),
        .evt_stripe        (evt_stripe[71:48]),
        .stat_total        (stat_total[95:64]),
        .stat_hot_extent   (stat_hot_extent[29:20]),
        .stat_hot_count    (stat_hot_count[56:38]),
        .stat_spare_extent (stat_spare_extent[29:20]),
        .stat_spare_valid  (stat_spare_valid[2]),
        .rb_ready          (rb_ready),
        .slice_ready       (slice_ready[2]),
        .ring_in_valid     (ring_hop_valid[2]),
        .ring_in_data      (ring_hop_data[143:96]),
        .ring_out_valid    (ring_hop_valid[3]),
        .ring_out_data     (ring_hop_data[191:144])
    );

    rbl_slice u_slice3 (
        .clk               (clk),
        .ring_clk          (ring_clk),
        .rst_n             (rst_n),
        .ring_rst_n        (ring_rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[7:6]),
        .scan_out          (scan_out[7:6]),
        .slice_id          (3'd3),
        .host_req_valid    (host_req_valid[3]),
        .host_req_ready    (host_req_ready[3]),
        .host_req_data     (host_req_data[255:192]),
        .chan_req_valid    (chan_req_valid[3]),
        .chan_req_ready    (chan_req_ready[3]),
        .chan_req_data     (chan_req_data[255:192]),
        .chan_req_side     (chan_req_side[63:48]),
        .chan_cpl_valid    (chan_cpl_valid[3]),
        .chan_cpl_data     (chan_cpl_data[31:24]),
        .copy_rd_valid     (copy_rd_valid[3]),
        .copy_rd_data      (copy_rd_data[511:384]),
        .copy_wr_valid     (copy_wr_valid[3]),
        .copy_wr_ready     (copy_wr_ready[3]),
        .copy_wr_data      (copy_wr_data[511:384]),
        .cbus_out_valid    (cbus_out_valid[3]),
        .cbus_out_data     (cbus_out_data[511:384]),
        .cbus_in_valid     (north_cbus_valid),
        .cbus_in_data      (north_cbus_data),
        .move_desc_valid   (move_desc_valid),
        .move_desc_data    (move_desc_data),
        .move_ptr_valid    (move_ptr_valid),
        .move_ptr          (move_ptr),
        .move_cmd_valid    (move_cmd_valid),
        .move_cmd_code     (move_cmd_code),
        .move_cmd_stripe   (move_cmd_stripe),
        .evt_valid         (evt_valid[3]),
        .evt_code          (evt_code[11:9]),
        .evt_stripe        (evt_stripe[95:72]),
        .stat_total        (stat_total[127:96]),
        .stat_hot_extent   (stat_hot_extent[39:30]),
        .stat_hot_count    (stat_hot_count[75:57]),
        .stat_spare_extent (stat_spare_extent[39:30]),
        .stat_spare_valid  (stat_spare_valid[3]),
        .rb_ready          (rb_ready),
        .slice_ready       (slice_ready[3]),
        .ring_in_valid     (ring_hop_valid[3]),
        .ring_in_data      (ring_hop_data[191:144]),
        .ring_out_valid    (ring_hop_valid[4]),
        .ring_out_data     (ring_hop_data[239:192])
    );

    rbl_slice u_slice4 (
        .clk               (clk),
        .ring_clk          (ring_clk),
        .rst_n             (rst_n),
        .ring_rst_n        (ring_rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[9:8]),
        .scan_out          (scan_out[9:8]),
        .slice_id          (3'd4),
        .host_req_valid    (host_req_valid[4]),
        .host_req_ready    (host_req_ready[4]),
        .host_req_data     (host_req_data[319:256]),
        .chan_req_valid    (chan_req_valid[4]),
        .chan_req_ready    (chan_req_ready[4]),
        .chan_req_data     (chan_req_data[319:256]),
        .chan_req_side     (chan_req_side[79:64]),
        .chan_cpl_valid    (chan_cpl_valid[4]),
        .chan_cpl_data     (chan_cpl_data[39:32]),
        .copy_rd_valid     (copy_rd_valid[4]),
        .copy_rd_data      (copy_rd_data[639:512]),
        .copy_wr_valid     (copy_wr_valid[4]),
        .copy_wr_ready     (copy_wr_ready[4]),
        .copy_wr_data      (copy_wr_data[639:512]),
        .cbus_out_valid    (cbus_out_valid[4]),
        .cbus_out_data     (cbus_out_data[639:512]),
        .cbus_in_valid     (south_cbus_valid),
        .cbus_in_data      (south_cbus_data),
        .move_desc_valid   (move_desc_valid),
        .move_desc_data    (move_desc_data),
        .move_ptr_valid    (move_ptr_valid),
        .move_ptr          (move_ptr),
        .move_cmd_valid    (move_cmd_valid),
        .move_cmd_code     (move_cmd_code),
        .move_cmd_stripe   (move_cmd_stripe),
        .evt_valid         (evt_valid[4]),
        .evt_code          (evt_code[14:12]),
        .evt_stripe        (evt_stripe[119:96]),
        .stat_total        (stat_total[159:128]),
        .stat_hot_extent   (stat_hot_extent[49:40]),
        .stat_hot_count    (stat_hot_count[94:76]),
        .stat_spare_extent (stat_spare_extent[49:40]),
        .stat_spare_valid  (stat_spare_valid[4]),
        .rb_ready          (rb_ready),
        .slice_ready       (slice_ready[4]),
        .ring_in_valid     (ring_hop_valid[4]),
        .ring_in_data      (ring_hop_data[239:192]),
        .ring_out_valid    (ring_hop_valid[5]),
        .ring_out_data     (ring_hop_data[287:240])
    );

    rbl_slice u_slice5 (
        .clk               (clk),
        .ring_clk          (ring_clk),
        .rst_n             (rst_n),
        .ring_rst_n        (ring_rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[11:10]),
        .scan_out          (scan_out[11:10]),
        .slice_id          (3'd5),
        .host_req_valid    (host_req_valid[5]),
        .host_req_ready    (host_req_ready[5]),
        .host_req_data     (host_req_data[383:320]),
        .chan_req_valid    (chan_req_valid[5]),
        .chan_req_ready    (chan_req_ready[5]),
        .chan_req_data     (chan_req_data[383:320]),
        .chan_req_side     (chan_req_side[95:80]),
        .chan_cpl_valid    (chan_cpl_valid[5]),
        .chan_cpl_data     (chan_cpl_data[47:40]),
        .copy_rd_valid     (copy_rd_valid[5]),
        .copy_rd_data      (copy_rd_data[767:640]),
        .copy_wr_valid     (copy_wr_valid[5]),
        .copy_wr_ready     (copy_wr_ready[5]),
        .copy_wr_data      (copy_wr_data[767:640]),
        .cbus_out_valid    (cbus_out_valid[5]),
        .cbus_out_data     (cbus_out_data[767:640]),
        .cbus_in_valid     (south_cbus_valid),
        .cbus_in_data      (south_cbus_data),
        .move_desc_valid   (move_desc_valid),
        .move_desc_data    (move_desc_data),
        .move_ptr_valid    (move_ptr_valid),
        .move_ptr          (move_ptr),
        .move_cmd_valid    (move_cmd_valid),
        .move_cmd_code     (move_cmd_code),
        .move_cmd_stripe   (move_cmd_stripe),
        .evt_valid         (evt_valid[5]),
        .evt_code          (evt_code[17:15]),
        .evt_stripe        (evt_stripe[143:120]),
        .stat_total        (stat_total[191:160]),
        .stat_hot_extent   (stat_hot_extent[59:50]),
        .stat_hot_count    (stat_hot_count[113:95]),
        .stat_spare_extent (stat_spare_extent[59:50]),
        .stat_spare_valid  (stat_spare_valid[5]),
        .rb_ready          (rb_ready),
        .slice_ready       (slice_ready[5]),
        .ring_in_valid     (ring_hop_valid[5]),
        .ring_in_data      (ring_hop_data[287:240]),
        .ring_out_valid    (ring_hop_valid[6]),
        .ring_out_data     (ring_hop_data[335:288])
    );

    rbl_slice u_slice6 (
        .clk               (clk),
        .ring_clk          (ring_clk),
        .rst_n             (rst_n),
        .ring_rst_n        (ring_rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[13:12]),
        .scan_out          (scan_out[13:12]),
        .slice_id          (3'd6),
        .host_req_valid    (host_req_valid[6]),
        .host_req_ready    (host_req_ready[6]),
        .host_req_data     (host_req_data[447:384]),
        .chan_req_valid    (chan_req_valid[6]),
        .chan_req_ready    (chan_req_ready[6]),
        .chan_req_data     (chan_req_data[447:384]),
        .chan_req_side     (chan_req_side[111:96]),
        .chan_cpl_valid    (chan_cpl_valid[6]),
        .chan_cpl_data     (chan_cpl_data[55:48]),
        .copy_rd_valid     (copy_rd_valid[6]),
        .copy_rd_data      (copy_rd_data[895:768]),
        .copy_wr_valid     (copy_wr_valid[6]),
        .copy_wr_ready     (copy_wr_ready[6]),
        .copy_wr_data      (copy_wr_data[895:768]),
        .cbus_out_valid    (cbus_out_valid[6]),
        .cbus_out_data     (cbus_out_data[895:768]),
        .cbus_in_valid     (south_cbus_valid),
        .cbus_in_data      (south_cbus_data),
        .move_desc_valid   (move_desc_valid),
        .move_desc_data    (move_desc_data),
        .move_ptr_valid    (move_ptr_valid),
        .move_ptr          (move_ptr),
        .move_cmd_valid    (move_cmd_valid),
        .move_cmd_code     (move_cmd_code),
        .move_cmd_stripe   (move_cmd_stripe),
        .evt_valid         (evt_valid[6]),
        .evt_code          (evt_code[20:18]),
        .evt_stripe        (evt_stripe[167:144]),
        .stat_total        (stat_total[223:192]),
        .stat_hot_extent   (stat_hot_extent[69:60]),
        .stat_hot_count    (stat_hot_count[132:114]),
        .stat_spare_extent (stat_spare_extent[69:60]),
        .stat_spare_valid  (stat_spare_valid[6]),
        .rb_ready          (rb_ready),
        .slice_ready       (slice_ready[6]),
        .ring_in_valid     (ring_hop_valid[6]),
        .ring_in_data      (ring_hop_data[335:288]),
        .ring_out_valid    (ring_hop_valid[7]),
        .ring_out_data     (ring_hop_data[383:336])
    );

    rbl_slice u_slice7 (
        .clk               (clk),
        .ring_clk          (ring_clk),
        .rst_n             (rst_n),
        .ring_rst_n        (ring_rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[15:14]),
        .scan_out          (scan_out[15:14]),
        .slice_id          (3'd7),
        .host_req_valid    (host_req_valid[7]),
        .host_req_ready    (host_req_ready[7]),
        .host_req_data     (host_req_data[511:448]),
        .chan_req_valid    (chan_req_valid[7]),
        .chan_req_ready    (chan_req_ready[7]),
        .chan_req_data     (chan_req_data[511:448]),
        .chan_req_side     (chan_req_side[127:112]),
        .chan_cpl_valid    (chan_cpl_valid[7]),
        .chan_cpl_data     (chan_cpl_data[63:56]),
        .copy_rd_valid     (copy_rd_valid[7]),
        .copy_rd_data      (copy_rd_data[1023:896]),
        .copy_wr_valid     (copy_wr_valid[7]),
        .copy_wr_ready     (copy_wr_ready[7]),
        .copy_wr_data      (copy_wr_data[1023:896]),
        .cbus_out_valid    (cbus_out_valid[7]),
        .cbus_out_data     (cbus_out_data[1023:896]),
        .cbus_in_valid     (south_cbus_valid),
        .cbus_in_data      (south_cbus_data),
        .move_desc_valid   (move_desc_valid),
        .move_desc_data    (move_desc_data),
        .move_ptr_valid    (move_ptr_valid),
        .move_ptr          (move_ptr),
        .move_cmd_valid    (move_cmd_valid),
        .move_cmd_code     (move_cmd_code),
        .move_cmd_stripe   (move_cmd_stripe),
        .evt_valid         (evt_valid[7]),
        .evt_code          (evt_code[23:21]),
        .evt_stripe        (evt_stripe[191:168]),
        .stat_total        (stat_total[255:224]),
        .stat_hot_extent   (stat_hot_extent[79:70]),
        .stat_hot_count    (stat_hot_count[151:133]),
        .stat_spare_extent (stat_spare_extent[79:70]),
        .stat_spare_valid  (stat_spare_valid[7]),
        .rb_ready          (rb_ready),
        .slice_ready       (slice_ready[7]),
        .ring_in_valid     (ring_hop_valid[7]),
        .ring_in_data      (ring_hop_data[383:336]),
        .ring_out_valid    (ring_hop_valid[8]),
        .ring_out_data     (ring_hop_data[431:384])
    );

    // ------------------------------------------------------------------
    // Top scan chains
    // ------------------------------------------------------------------

    // Chains 16 (clk) and 17 (ring_clk) are stitched in the layout flow
    assign scan_out[17:16] = 2'b00;

endmodule
