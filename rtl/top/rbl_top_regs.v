// ------------------------------------------------------------------
// rbl_top_regs.v: top registers and always-on shadow
// ------------------------------------------------------------------

module rbl_top_regs (
    input  wire        clk,
    input  wire        reset,
    input  wire        register_request,
    input  wire        register_write,
    input  wire [7:0]  register_address,
    input  wire [31:0] register_write_data,
    output reg         register_ack,
    output reg  [1:0]  register_status,
    output reg  [31:0] register_data,
    input  wire        rb_ready,
    input  wire        may_cut_rail,
    input  wire [2:0]  power_state,
    input  wire        move_desc_valid,
    input  wire [25:0] move_desc_data,
    input  wire        move_ptr_valid,
    input  wire [24:0] move_ptr,
    input  wire        move_cmd_valid,
    input  wire [2:0]  move_cmd_code,
    input  wire        request_taken,
    output reg  [31:0] detect_interval,
    output reg  [31:0] detect_threshold,
    output reg  [1:0]  control,
    output reg  [4:0]  extent_log2,
    output reg  [25:0] held_desc,
    output reg  [24:0] held_ptr,
    output reg         held_active,
    output reg         held_complete,
    output reg         request_pending,
    output reg  [25:0] request_desc,
    output reg         ack_pending
);

    // Register addresses, used as bit numbers of the one-hot select
    localparam ADDR_ID               = 0;
    localparam ADDR_CONFIG_LOCK      = 1;
    localparam ADDR_DETECT_INTERVAL  = 2;
    localparam ADDR_DETECT_THRESHOLD = 3;
    localparam ADDR_CONTROL          = 4;
    localparam ADDR_STATUS           = 5;
    localparam ADDR_MOVE_DESC        = 6;
    localparam ADDR_MOVE_PTR         = 7;
    localparam ADDR_MOVE_COUNT       = 8;
    localparam ADDR_MOVE_REQUEST     = 9;
    localparam ADDR_EXTENT_LOG2      = 10;
    localparam ADDR_MOVE_ACK         = 11;
    localparam REGISTER_COUNT        = 12;

    localparam [31:0] TOP_ID = 32'h52420008;

    localparam [1:0] STATUS_DONE        = 2'd0;
    localparam [1:0] STATUS_REFUSED     = 2'd1;
    localparam [1:0] STATUS_NO_REGISTER = 2'd2;

    localparam [2:0] CMD_COMPLETE = 3'd3;
    localparam [2:0] CMD_END      = 3'd4;

    localparam [2:0] POWER_READY = 3'd3;

    // ------------------------------------------------------------------
    // Handshake with the ring controller
    // ------------------------------------------------------------------

    wire request_seen;

    rbl_sync2 u_request_sync (
        .clk (clk),
        .d   (register_request),
        .q   (request_seen)
    );

    // The request fields are steady from before the request rises until
    // after the acknowledge falls. They are captured here with the
    // address already decoded, so the crossing carries no logic beyond
    // an 8-bit compare. A MOVE_ACK that waits for END holds the request,
    // so it is not captured again.
    reg         access;
    reg         write;
    reg  [31:0] write_data;
    reg  [REGISTER_COUNT-1:0] hit;

    wire capture = request_seen & ~register_ack & ~access & ~ack_pending;

    always @(posedge clk) begin
        if (reset) begin
            access <= 1'b0;
        end else begin
            access <= capture;
        end
    end

    integer index;

    always @(posedge clk) begin
        if (reset) begin
            write      <= 1'b0;
            write_data <= 32'd0;
            hit        <= {REGISTER_COUNT{1'b0}};
        end else if (capture) begin
            write      <= register_write;
            write_data <= register_write_data;
            for (index = 0; index < REGISTER_COUNT; index = index + 1) begin
                hit[index] <= (register_address == index[7:0]);
            end
        end
    end

    // ------------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------------

    reg  [31:0] move_count;
    reg         config_lock;

    wire move_busy   = held_active | request_pending;
    wire power_ready = (power_state == POWER_READY);
    wire read_only   = hit[ADDR_ID] | hit[ADDR_STATUS] | hit[ADDR_MOVE_DESC]
                     | hit[ADDR_MOVE_PTR] | hit[ADDR_MOVE_COUNT];
    wire parametric  = hit[ADDR_DETECT_INTERVAL] | hit[ADDR_DETECT_THRESHOLD]
                     | hit[ADDR_EXTENT_LOG2];
    wire missing     = ~|hit;

    wire refused = write & (read_only
                          | (parametric & config_lock)
                          | (hit[ADDR_MOVE_REQUEST] & move_busy)
                          | (hit[ADDR_MOVE_ACK] & ~(held_complete & power_ready)));

    wire [1:0] access_status = missing ? STATUS_NO_REGISTER
                             : refused ? STATUS_REFUSED
                             : STATUS_DONE;

    wire [31:0] status_value = {18'd0,
                                request_pending,
                                held_desc[22:20],
                                held_desc[25:23],
                                power_state,
                                held_complete,
                                held_active,
                                may_cut_rail,
                                rb_ready};

    // One-hot select, so a missing register and the write-only ones read 0
    wire [31:0] read_value = ({32{hit[ADDR_ID]}}               & TOP_ID)
                           | ({32{hit[ADDR_CONFIG_LOCK]}}      & {31'd0, config_lock})
                           | ({32{hit[ADDR_DETECT_INTERVAL]}}  & detect_interval)
                           | ({32{hit[ADDR_DETECT_THRESHOLD]}} & detect_threshold)
                           | ({32{hit[ADDR_CONTROL]}}          & {30'd0, control})
                           | ({32{hit[ADDR_STATUS]}}           & status_value)
                           | ({32{hit[ADDR_MOVE_DESC]}}        & {6'd0, held_desc})
                           | ({32{hit[ADDR_MOVE_PTR]}}         & {7'd0, held_ptr})
                           | ({32{hit[ADDR_MOVE_COUNT]}}       & move_count)
                           | ({32{hit[ADDR_EXTENT_LOG2]}}      & {27'd0, extent_log2});

    wire write_done = access & write & (access_status == STATUS_DONE);

    // ------------------------------------------------------------------
    // Configuration shadow
    // ------------------------------------------------------------------

    // The lock follows the reference document "Missing Write Protection
    // for Parametric Data Values", Solution: once set, only a core reset
    // clears it.
    always @(posedge clk) begin
        if (reset) begin
            config_lock <= 1'b0;
        end else if (write_done & hit[ADDR_CONFIG_LOCK] & write_data[0]) begin
            config_lock <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            detect_interval  <= 32'd4096;
            detect_threshold <= 32'd1024;
            control          <= 2'd0;
            extent_log2      <= 5'd24;
        end else if (write_done) begin
            if (hit[ADDR_DETECT_INTERVAL]) begin
                detect_interval <= write_data;
            end
            if (hit[ADDR_DETECT_THRESHOLD]) begin
                detect_threshold <= write_data;
            end
            if (hit[ADDR_CONTROL]) begin
                control <= write_data[1:0];
            end
            if (hit[ADDR_EXTENT_LOG2]) begin
                extent_log2 <= write_data[4:0];
            end
        end
    end

    // ------------------------------------------------------------------
    // Move requests and acknowledge
    // ------------------------------------------------------------------

    wire end_seen      = move_cmd_valid & (move_cmd_code == CMD_END);
    wire complete_seen = move_cmd_valid & (move_cmd_code == CMD_COMPLETE);

    always @(posedge clk) begin
        if (reset) begin
            request_pending <= 1'b0;
            request_desc    <= 26'd0;
        end else if (write_done & hit[ADDR_MOVE_REQUEST]) begin
            request_pending <= 1'b1;
            request_desc    <= write_data[25:0];
        end else if (request_taken) begin
            request_pending <= 1'b0;
        end
    end

    // An accepted MOVE_ACK is answered once END has passed the clamps, so
    // the slices hold END before the response leaves. If the region leaves
    // the ready state first, END may have been cut off by the clamps, and
    // the move stays complete for a later MOVE_ACK.
    wire ack_accepted = write_done & hit[ADDR_MOVE_ACK];
    wire ack_answer   = ack_pending & (end_seen | ~power_ready);

    always @(posedge clk) begin
        if (reset | ack_answer) begin
            ack_pending <= 1'b0;
        end else if (ack_accepted) begin
            ack_pending <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            register_ack <= 1'b0;
        end else if ((access & ~ack_accepted) | ack_answer) begin
            register_ack <= 1'b1;
        end else if (~request_seen) begin
            register_ack <= 1'b0;
        end
    end

    // The results have no reset. The ring controller takes them two
    // ring_clk edges after it first samples the acknowledge, which a core
    // reset may already have dropped, so they must hold the last answer.
    always @(posedge clk) begin
        if (access) begin
            register_status <= access_status;
            register_data   <= write ? write_data : read_value;
        end else if (ack_answer) begin
            register_status <= end_seen ? STATUS_DONE : STATUS_REFUSED;
        end
    end

    // ------------------------------------------------------------------
    // Move state shadow
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            held_desc <= 26'd0;
        end else if (move_desc_valid) begin
            held_desc <= move_desc_data;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            held_ptr <= 25'd0;
        end else if (move_ptr_valid) begin
            held_ptr <= move_ptr;
        end
    end

    always @(posedge clk) begin
        if (reset | end_seen) begin
            held_active   <= 1'b0;
            held_complete <= 1'b0;
        end else if (move_desc_valid) begin
            held_active   <= 1'b1;
            held_complete <= 1'b0;
        end else if (complete_seen) begin
            held_complete <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            move_count <= 32'd0;
        end else if (end_seen) begin
            move_count <= move_count + 32'd1;
        end
    end

endmodule
