// ------------------------------------------------------------------
// rbl_move_state.v: move descriptor, pointer and lock range
// ------------------------------------------------------------------

module rbl_move_state (
    input  wire        clk,
    input  wire        reset,
    input  wire [2:0]  slice_id,
    input  wire [4:0]  extent_log2,
    input  wire        move_desc_valid,
    input  wire [25:0] move_desc_data,
    input  wire        move_ptr_valid,
    input  wire [24:0] move_ptr,
    input  wire        move_cmd_valid,
    input  wire [2:0]  move_cmd_code,
    input  wire [23:0] move_cmd_stripe,
    input  wire        read_go,
    input  wire        drop,
    output reg         active,
    output wire        is_source,
    output wire        is_destination,
    output wire        desc_taken,
    output wire [2:0]  dst_channel,
    output wire [9:0]  src_extent,
    output wire [9:0]  dst_extent,
    output reg  [4:0]  shift,
    output reg  [23:0] stripe_mask,
    output reg  [33:0] base_src,
    output reg  [33:0] base_dst,
    output reg  [24:0] pointer,
    output reg  [24:0] head,
    output wire [23:0] issue_stripe,
    output reg  [33:0] check_stripe,
    output wire        check_ready,
    output wire        read_pending,
    output wire        stream_valid,
    output wire [23:0] stream_stripe,
    output wire        complete_pulse,
    output wire        end_pulse
);

    localparam CMD_READ     = 3'd1;
    localparam CMD_STREAM   = 3'd2;
    localparam CMD_COMPLETE = 3'd3;
    localparam CMD_END      = 3'd4;

    // ------------------------------------------------------------------
    // Port registers, loaded only on their strobes
    // ------------------------------------------------------------------

    reg        desc_strobe;
    reg [25:0] desc;
    reg        ptr_strobe;
    reg [24:0] ptr;
    reg        cmd_strobe;
    reg [2:0]  cmd_code;
    reg [23:0] cmd_stripe;
    reg [24:0] cmd_head;

    always @(posedge clk) begin
        if (reset) begin
            desc_strobe <= 1'b0;
            desc        <= 26'd0;
            ptr_strobe  <= 1'b0;
            ptr         <= 25'd0;
            cmd_strobe  <= 1'b0;
            cmd_code    <= 3'd0;
            cmd_stripe  <= 24'd0;
            cmd_head    <= 25'd0;
        end else begin
            desc_strobe <= move_desc_valid;
            ptr_strobe  <= move_ptr_valid;
            cmd_strobe  <= move_cmd_valid;
            if (move_desc_valid) begin
                desc <= move_desc_data;
            end
            if (move_ptr_valid) begin
                ptr <= move_ptr;
            end
            // The head that a READ sets is added up here, off the lock path
            if (move_cmd_valid) begin
                cmd_code   <= move_cmd_code;
                cmd_stripe <= move_cmd_stripe;
                cmd_head   <= {1'b0, move_cmd_stripe} + 25'd1;
            end
        end
    end

    assign desc_taken     = desc_strobe;
    assign src_extent     = desc[19:10];
    assign dst_extent     = desc[9:0];
    assign dst_channel    = desc[22:20];
    assign is_source      = active & (desc[25:23] == slice_id);
    assign is_destination = active & (desc[22:20] == slice_id);

    // ------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------

    wire read_cmd  = cmd_strobe & (cmd_code == CMD_READ) & is_source;

    assign stream_valid   = cmd_strobe & (cmd_code == CMD_STREAM) & active;
    assign stream_stripe  = cmd_stripe;
    assign complete_pulse = cmd_strobe & (cmd_code == CMD_COMPLETE) & active;
    assign end_pulse      = cmd_strobe & (cmd_code == CMD_END) & active;

    // ------------------------------------------------------------------
    // Extent geometry
    // ------------------------------------------------------------------

    // EXTENT_LOG2 above 24 is taken as 24
    wire [4:0] shift_next = (extent_log2 > 5'd24) ? 5'd24 : extent_log2;

    always @(posedge clk) begin
        if (reset) begin
            shift       <= 5'd24;
            stripe_mask <= 24'hffffff;
            base_src    <= 34'd0;
            base_dst    <= 34'd0;
        end else begin
            shift       <= shift_next;
            stripe_mask <= ~(24'hffffff << shift);
            base_src    <= {24'd0, desc[19:10]} << shift;
            base_dst    <= {24'd0, desc[9:0]} << shift;
        end
    end

    // ------------------------------------------------------------------
    // Pointer, lock head and read issue
    // ------------------------------------------------------------------

    reg  [24:0] issue;

    wire [24:0] start_point = ptr_strobe ? ptr : (active ? pointer : 25'd0);

    reg         active_next;
    reg  [24:0] pointer_next;
    reg  [24:0] head_next;
    reg  [24:0] issue_next;

    always @(*) begin
        active_next  = active;
        pointer_next = pointer;
        head_next    = head;
        issue_next   = issue;
        if (end_pulse) begin
            active_next  = 1'b0;
            pointer_next = 25'd0;
            head_next    = 25'd0;
            issue_next   = 25'd0;
        end else if (drop) begin
            // Power loss drops every lock, so head and issue fall back to the pointer
            head_next  = pointer;
            issue_next = pointer;
        end else if (desc_strobe) begin
            active_next  = 1'b1;
            pointer_next = start_point;
            head_next    = start_point;
            issue_next   = start_point;
        end else begin
            // The pointer advances only past stripes already locked and
            // read, so it never passes the head or the issue point here
            if (ptr_strobe) begin
                pointer_next = ptr;
            end
            if (read_cmd) begin
                head_next = cmd_head;
            end
            if (read_go) begin
                issue_next = issue + 25'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            active       <= 1'b0;
            pointer      <= 25'd0;
            head         <= 25'd0;
            issue        <= 25'd0;
            check_stripe <= 34'd0;
        end else begin
            active       <= active_next;
            pointer      <= pointer_next;
            head         <= head_next;
            issue        <= issue_next;
            check_stripe <= base_src | {10'd0, issue[23:0]};
        end
    end

    // ------------------------------------------------------------------
    // Check settling
    // ------------------------------------------------------------------

    // The check stripe follows the issue point and the base one cycle late,
    // so checks wait three cycles after a new descriptor or extent size, and
    // the copy engine skips the cycle after each read issue.
    reg [1:0] settle;

    always @(posedge clk) begin
        if (reset) begin
            settle <= 2'd3;
        end else if (desc_strobe | (shift_next != shift)) begin
            settle <= 2'd3;
        end else if (settle != 2'd0) begin
            settle <= settle - 2'd1;
        end
    end

    assign check_ready  = (settle == 2'd0);
    assign read_pending = (issue != head);
    assign issue_stripe = issue[23:0];

endmodule
