// ------------------------------------------------------------------
// rbl_sequencer.v: move sequencer with stripe credits
// ------------------------------------------------------------------

module rbl_sequencer (
    input  wire         clk,
    input  wire         reset,
    input  wire         ready,
    input  wire         reload,
    input  wire         freeze_request,
    input  wire [4:0]   extent_log2,
    input  wire [25:0]  held_desc,
    input  wire [24:0]  held_ptr,
    input  wire         held_active,
    input  wire         held_complete,
    input  wire         request_pending,
    input  wire [25:0]  request_desc,
    input  wire         ack_pending,
    input  wire         proposal_valid,
    input  wire [25:0]  proposal_desc,
    input  wire [7:0]   slice_ready,
    input  wire [7:0]   evt_valid,
    input  wire [23:0]  evt_code,
    input  wire [191:0] evt_stripe,
    output wire         move_idle,
    output reg          request_taken,
    output reg  [7:0]   source_select,
    output reg          frozen,
    output reg          move_desc_valid,
    output reg  [25:0]  move_desc_data,
    output reg          move_ptr_valid,
    output reg  [24:0]  move_ptr,
    output reg          move_cmd_valid,
    output reg  [2:0]   move_cmd_code,
    output reg  [23:0]  move_cmd_stripe
);

    localparam [1:0] IDLE     = 2'd0;
    localparam [1:0] RESUME   = 2'd1;
    localparam [1:0] RUN      = 2'd2;
    localparam [1:0] ACK_WAIT = 2'd3;

    localparam [2:0] CMD_READ     = 3'd1;
    localparam [2:0] CMD_STREAM   = 3'd2;
    localparam [2:0] CMD_COMPLETE = 3'd3;
    localparam [2:0] CMD_END      = 3'd4;

    localparam [2:0] EVT_FILLED  = 3'd1;
    localparam [2:0] EVT_DRAINED = 3'd3;
    localparam [2:0] EVT_DONE    = 3'd4;

    reg  [1:0]  state;
    reg  [24:0] stripe_count;
    reg  [24:0] read_next;
    reg  [24:0] filled_next;
    reg  [24:0] stream_next;
    reg  [1:0]  reads_ahead;
    reg  [1:0]  credits;

    // ------------------------------------------------------------------
    // Extent size
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            stripe_count <= 25'd1;
        end else if (extent_log2 > 5'd24) begin
            stripe_count <= 25'h1000000;
        end else begin
            stripe_count <= 25'd1 << extent_log2;
        end
    end

    // ------------------------------------------------------------------
    // Start and resume
    // ------------------------------------------------------------------

    wire start_allowed = ready & (&slice_ready) & ~freeze_request;
    wire start_new     = (state == IDLE) & start_allowed & (request_pending | proposal_valid);
    wire start_resume  = (state == RESUME) & start_allowed;
    wire start_any     = start_new | start_resume;

    // ------------------------------------------------------------------
    // Event select
    // ------------------------------------------------------------------

    wire [2:0] source_channel      = move_desc_data[25:23];
    wire [2:0] destination_channel = move_desc_data[22:20];

    // FILLED and DONE name a stripe and pass a register first. DRAINED is
    // taken straight from the slice, because a register there would add
    // a cycle to the credit loop, which sets the stripe rate once both
    // destination buffers are in use.
    reg         source_evt_valid;
    reg  [2:0]  source_evt_code;
    reg  [23:0] source_evt_stripe;
    reg         destination_evt_valid;
    reg  [2:0]  destination_evt_code;
    reg  [23:0] destination_evt_stripe;

    always @(posedge clk) begin
        if (reset) begin
            source_evt_valid       <= 1'b0;
            source_evt_code        <= 3'd0;
            source_evt_stripe      <= 24'd0;
            destination_evt_valid  <= 1'b0;
            destination_evt_code   <= 3'd0;
            destination_evt_stripe <= 24'd0;
        end else begin
            source_evt_valid       <= evt_valid[source_channel];
            source_evt_code        <= evt_code[3*source_channel +: 3];
            source_evt_stripe      <= evt_stripe[24*source_channel +: 24];
            destination_evt_valid  <= evt_valid[destination_channel];
            destination_evt_code   <= evt_code[3*destination_channel +: 3];
            destination_evt_stripe <= evt_stripe[24*destination_channel +: 24];
        end
    end

    wire drained_now = evt_valid[destination_channel]
                     & (evt_code[3*destination_channel +: 3] == EVT_DRAINED);

    // Events are taken in stripe order, so one that names another
    // stripe is ignored rather than allowed to move a counter.
    wire running      = (state == RUN);
    wire filled_seen  = running
                      & source_evt_valid
                      & (source_evt_code == EVT_FILLED)
                      & (source_evt_stripe == filled_next[23:0])
                      & (filled_next != read_next);
    wire drained_seen = running & drained_now;

    // DONE in completion order
    // The channel may complete the two stripe writes of the destination
    // out of order. A DONE for the stripe after the pointer is held, and
    // the pointer moves over it, one strobe a stripe, once its own
    // stripe is done.
    wire [24:0] ptr_next   = move_ptr + 25'd1;
    wire        done_event = running
                           & destination_evt_valid
                           & (destination_evt_code == EVT_DONE);
    wire        done_here  = done_event
                           & (destination_evt_stripe == move_ptr[23:0])
                           & (move_ptr != stream_next);
    wire        done_after = done_event
                           & (destination_evt_stripe == ptr_next[23:0])
                           & (ptr_next != stream_next)
                           & (move_ptr != stream_next);

    reg  done_current;
    reg  done_following;
    wire done_seen = running & (done_here | done_current);

    always @(posedge clk) begin
        if (reset | reload | start_any) begin
            done_current   <= 1'b0;
            done_following <= 1'b0;
        end else if (done_seen) begin
            done_current   <= done_following | done_after;
            done_following <= 1'b0;
        end else if (done_after) begin
            done_following <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Command choice
    // ------------------------------------------------------------------

    // A credit returned by DRAINED is used in the cycle it arrives
    wire complete_due = (move_ptr == stripe_count);
    wire stream_due   = (filled_next != stream_next)
                      & ((credits != 2'd0) | drained_seen);
    wire read_due     = ~freeze_request & (read_next != stripe_count) & (reads_ahead != 2'd2);

    wire issue_complete = running & complete_due;
    wire issue_stream   = running & ~complete_due & stream_due;
    wire issue_read     = running & ~complete_due & ~stream_due & read_due;
    wire issue_end      = (state == ACK_WAIT) & ack_pending & ~freeze_request;
    wire issue_any      = issue_complete | issue_stream | issue_read | issue_end;

    // ------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
        end else if (reload) begin
            if (~held_active) begin
                state <= IDLE;
            end else if (held_complete) begin
                state <= ACK_WAIT;
            end else begin
                state <= RESUME;
            end
        end else if (start_any) begin
            state <= RUN;
        end else if (issue_complete) begin
            state <= ACK_WAIT;
        end else if (issue_end) begin
            state <= IDLE;
        end
    end

    assign move_idle = (state == IDLE);

    // ------------------------------------------------------------------
    // Descriptor and pointer
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            move_desc_data <= 26'd0;
            move_ptr       <= 25'd0;
        end else if (reload) begin
            move_desc_data <= held_desc;
            move_ptr       <= held_ptr;
        end else if (start_new) begin
            move_desc_data <= request_pending ? request_desc : proposal_desc;
            move_ptr       <= 25'd0;
        end else if (done_seen) begin
            move_ptr <= move_ptr + 25'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            move_desc_valid <= 1'b0;
            move_ptr_valid  <= 1'b0;
            request_taken   <= 1'b0;
        end else begin
            move_desc_valid <= start_any;
            move_ptr_valid  <= start_any | done_seen;
            request_taken   <= start_new & request_pending;
        end
    end

    // ------------------------------------------------------------------
    // Stripe counters
    // ------------------------------------------------------------------

    // A new move starts at stripe 0 and a resumed one at the held
    // pointer, which move_ptr already holds in the RESUME state.
    wire [24:0] first_stripe = start_new ? 25'd0 : move_ptr;

    always @(posedge clk) begin
        if (reset) begin
            read_next   <= 25'd0;
            filled_next <= 25'd0;
            stream_next <= 25'd0;
            reads_ahead <= 2'd0;
        end else if (start_any) begin
            read_next   <= first_stripe;
            filled_next <= first_stripe;
            stream_next <= first_stripe;
            reads_ahead <= 2'd0;
        end else begin
            if (issue_read) begin
                read_next   <= read_next + 25'd1;
                reads_ahead <= reads_ahead + 2'd1;
            end
            if (issue_stream) begin
                stream_next <= stream_next + 25'd1;
                reads_ahead <= reads_ahead - 2'd1;
            end
            if (filled_seen) begin
                filled_next <= filled_next + 25'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Destination credits
    // ------------------------------------------------------------------

    // The destination holds two buffers, and every slice is ready at a
    // start or resume only once its buffers are free.
    always @(posedge clk) begin
        if (reset | start_any) begin
            credits <= 2'd2;
        end else if (issue_stream & ~drained_seen) begin
            credits <= credits - 2'd1;
        end else if (drained_seen & ~issue_stream & (credits != 2'd2)) begin
            credits <= credits + 2'd1;
        end
    end

    // ------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            move_cmd_valid  <= 1'b0;
            move_cmd_code   <= 3'd0;
            move_cmd_stripe <= 24'd0;
        end else begin
            move_cmd_valid <= issue_any;
            if (issue_read) begin
                move_cmd_code   <= CMD_READ;
                move_cmd_stripe <= read_next[23:0];
            end else if (issue_stream) begin
                move_cmd_code   <= CMD_STREAM;
                move_cmd_stripe <= stream_next[23:0];
            end else if (issue_complete) begin
                move_cmd_code   <= CMD_COMPLETE;
                move_cmd_stripe <= 24'd0;
            end else if (issue_end) begin
                move_cmd_code   <= CMD_END;
                move_cmd_stripe <= 24'd0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Copy bus source and freeze
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset | ~running) begin
            source_select <= 8'd0;
        end else begin
            source_select <= 8'd1 << source_channel;
        end
    end

    // Frozen means every stripe that was read has completed and no
    // command is due, so the clamps can close without cutting one off.
    wire quiet = (state == IDLE)
               | (state == RESUME)
               | (state == ACK_WAIT)
               | (running & (move_ptr == read_next) & ~complete_due);

    always @(posedge clk) begin
        if (reset) begin
            frozen <= 1'b0;
        end else begin
            frozen <= freeze_request & quiet;
        end
    end

endmodule
