// ------------------------------------------------------------------
// rbl_copy_engine.v: stripe copy through two buffers
// ------------------------------------------------------------------

module rbl_copy_engine (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire [2:0]   slice_id,
    input  wire [7:0]   rd_lat_min,
    input  wire         rb_ready,
    input  wire         is_source,
    input  wire         is_destination,
    input  wire [33:0]  base_dst,
    input  wire [23:0]  issue_stripe,
    input  wire [33:0]  check_stripe,
    input  wire         check_ready,
    input  wire         read_pending,
    input  wire         match,
    output wire         read_go,
    output wire         drop,
    input  wire         stream_valid,
    input  wire [23:0]  stream_stripe,
    output reg          cmd_valid,
    output wire [63:0]  cmd_data,
    output wire [10:0]  cmd_side,
    input  wire         cmd_taken,
    input  wire         stripe_write_sent,
    input  wire         sent_buffer,
    input  wire         cpl_valid,
    input  wire [7:0]   cpl_data,
    input  wire         copy_rd_valid,
    input  wire [127:0] copy_rd_data,
    output reg          copy_wr_valid,
    input  wire         copy_wr_ready,
    output reg  [127:0] copy_wr_data,
    output reg          cbus_out_valid,
    output reg  [127:0] cbus_out_data,
    input  wire         cbus_in_valid,
    input  wire [127:0] cbus_in_data,
    output reg          evt_valid,
    output reg  [2:0]   evt_code,
    output reg  [23:0]  evt_stripe,
    output reg          discard_pulse,
    output reg          lost,
    output wire         idle,
    input  wire         bist_sel,
    input  wire [3:0]   bist_ce,
    input  wire         bist_we,
    input  wire [6:0]   bist_addr,
    input  wire [63:0]  bist_wdata,
    output wire [255:0] bist_rdata
);

    localparam FREE       = 4'd0;
    localparam SRC_WAIT   = 4'd1;
    localparam SRC_READ   = 4'd2;
    localparam SRC_FULL   = 4'd3;
    localparam DST_FILL   = 4'd4;
    localparam DST_FULL   = 4'd5;
    localparam DST_CMD    = 4'd6;
    localparam DST_ISSUED = 4'd7;
    localparam DST_QUEUED = 4'd8;
    localparam DST_DRAIN  = 4'd9;

    localparam EVT_FILLED  = 3'd1;
    localparam EVT_SENT    = 3'd2;
    localparam EVT_DRAINED = 3'd3;
    localparam EVT_DONE    = 3'd4;

    // ------------------------------------------------------------------
    // Buffer state
    // ------------------------------------------------------------------

    reg [3:0]  state0;
    reg [3:0]  state1;
    reg [23:0] stripe0;
    reg [23:0] stripe1;
    reg [1:0]  discard;
    reg [1:0]  stream_request;
    reg [1:0]  cpl_pending;
    reg [23:0] cpl_stripe0;
    reg [23:0] cpl_stripe1;
    reg        older;
    reg        cmd_buffer;
    reg        source_role;

    wire [3:0]  state_of_older   = older ? state1 : state0;
    wire [3:0]  state_of_younger = older ? state0 : state1;

    // ------------------------------------------------------------------
    // Source stream and destination drain positions
    // ------------------------------------------------------------------

    reg        streaming;
    reg        stream_buffer;
    reg [7:0]  stream_count;
    reg        sent_wait;
    reg [23:0] sent_stripe;

    reg        draining;
    reg        drain_buffer;
    reg [7:0]  drain_reads;
    reg [6:0]  drain_beats;

    reg [6:0]  src_fill_count;
    reg [6:0]  dst_fill_count;

    // ------------------------------------------------------------------
    // Power loss
    // ------------------------------------------------------------------

    assign drop = (is_source | is_destination) & ~rb_ready;

    // ------------------------------------------------------------------
    // Source: read issue into a buffer empty by its first beat
    // ------------------------------------------------------------------

    wire [7:0] stream_left = 8'd128 - stream_count;
    wire       near_end    = streaming & (stream_left <= rd_lat_min);
    wire       clear0      = (state0 == FREE) & ~(streaming & ~stream_buffer);
    wire       clear1      = (state1 == FREE) & ~(streaming & stream_buffer);
    wire       avail0      = (state0 == FREE) & (clear0 | near_end);
    wire       avail1      = (state1 == FREE) & (clear1 | near_end);
    wire       read_buffer = ~(clear0 | (avail0 & ~clear1));

    // ------------------------------------------------------------------
    // Destination: write command in fill order
    // ------------------------------------------------------------------

    wire older_full    = (state_of_older == DST_FULL);
    wire younger_full  = (state_of_younger == DST_FULL);
    wire older_clear   = ~cpl_pending[older];
    wire younger_clear = ~cpl_pending[~older];
    wire write_want    = older_full ? older_clear : (younger_full & younger_clear);
    wire write_buffer  = older_full ? older : ~older;

    wire write_go = write_want & ~cmd_valid & is_destination & ~drop;

    // The tracker answers for check_stripe in the same cycle, and the clear
    // is registered. No write to the stripe can be allocated in between,
    // because the lock has been seen by the steer stage since the first check.
    reg  check_clear;
    reg  read_gone;
    wire check_now = is_source & ~drop & ~lost & read_pending & check_ready;

    assign read_go = check_clear & check_now & (avail0 | avail1) & ~cmd_valid & ~write_want;

    // The check stripe trails the issue point by a cycle, so the cycle
    // after an issue checks the old stripe and its answer is not kept
    always @(posedge clk) begin
        if (reset) begin
            check_clear <= 1'b0;
            read_gone   <= 1'b0;
        end else begin
            check_clear <= check_now & ~match & ~read_go & ~read_gone;
            read_gone   <= read_go;
        end
    end

    // ------------------------------------------------------------------
    // Fill targets and stream or drain starts, oldest first
    // ------------------------------------------------------------------

    wire src_fill_any    = (state_of_older == SRC_READ) | (state_of_younger == SRC_READ);
    wire src_fill_buffer = (state_of_older == SRC_READ) ? older : ~older;
    wire dst_fill_any    = (state_of_older == DST_FILL) | (state_of_younger == DST_FILL);
    wire dst_fill_buffer = (state_of_older == DST_FILL) ? older : ~older;

    wire src_beat      = copy_rd_valid & src_fill_any;
    wire dst_beat      = cbus_in_valid & dst_fill_any;
    wire src_fill_done = src_beat & (src_fill_count == 7'd127);
    wire dst_fill_done = dst_beat & (dst_fill_count == 7'd127);

    // ------------------------------------------------------------------
    // Copy write queue (output register and two skid entries)
    // ------------------------------------------------------------------

    reg  [1:0] skid_count;
    reg        skid_write;
    reg        skid_read;
    reg        read_returning;

    wire older_queued   = (state_of_older == DST_QUEUED);
    wire younger_queued = (state_of_younger == DST_QUEUED);
    wire drain_start    = ~draining & (older_queued | younger_queued);
    wire drain_pick     = older_queued ? older : ~older;

    wire       write_beat_taken  = copy_wr_valid & copy_wr_ready;
    wire [2:0] write_queue_count = {2'b0, copy_wr_valid} + {1'b0, skid_count};
    wire       drain_room        = (write_queue_count + {2'b0, read_returning} <= 3'd2);
    wire       drain_read        = ((draining & ~drain_reads[7]) | drain_start) & drain_room;
    wire       drain_from        = draining ? drain_buffer : drain_pick;
    wire       drain_done        = write_beat_taken & (drain_beats == 7'd127);

    // ------------------------------------------------------------------
    // Stripe completions
    // ------------------------------------------------------------------

    wire cpl_write = cpl_valid & (cpl_data[7:6] == 2'b11) & (cpl_data[5:1] == 5'd0);
    wire cpl_hit0  = cpl_write & ~cpl_data[0] & cpl_pending[0];
    wire cpl_hit1  = cpl_write & cpl_data[0] & cpl_pending[1];

    // ------------------------------------------------------------------
    // Buffer state machines
    // ------------------------------------------------------------------

    wire stream_hit0 = stream_valid & is_source & (stripe0 == stream_stripe)
                     & ((state0 == SRC_WAIT) | (state0 == SRC_READ) | (state0 == SRC_FULL));
    wire stream_hit1 = stream_valid & is_source & (stripe1 == stream_stripe)
                     & ((state1 == SRC_WAIT) | (state1 == SRC_READ) | (state1 == SRC_FULL));

    // A STREAM for a full buffer starts it in the same cycle
    wire [1:0] stream_want     = stream_request | {stream_hit1, stream_hit0};
    wire       older_streams   = (state_of_older == SRC_FULL) & stream_want[older];
    wire       younger_streams = (state_of_younger == SRC_FULL) & stream_want[~older];
    wire       stream_start    = ~streaming & ~sent_wait & ~drop & (older_streams | younger_streams);
    wire       stream_pick     = older_streams ? older : ~older;

    wire dst_reserve = stream_valid & is_destination & ~drop & ((state0 == FREE) | (state1 == FREE));
    wire dst_pick    = (state0 == FREE) ? 1'b0 : 1'b1;

    wire unissued0 = (state0 == SRC_WAIT) | (state0 == SRC_FULL) | (state0 == DST_FILL)
                   | (state0 == DST_FULL) | (state0 == DST_CMD);
    wire unissued1 = (state1 == SRC_WAIT) | (state1 == SRC_FULL) | (state1 == DST_FILL)
                   | (state1 == DST_FULL) | (state1 == DST_CMD);
    wire drop0     = drop & unissued0 & ~(cmd_taken & ~cmd_buffer);
    wire drop1     = drop & unissued1 & ~(cmd_taken & cmd_buffer);

    reg [3:0] next0;
    reg [3:0] next1;

    always @(*) begin
        next0 = state0;
        next1 = state1;

        // Reservations
        if (read_go & ~read_buffer) begin
            next0 = SRC_WAIT;
        end
        if (read_go & read_buffer) begin
            next1 = SRC_WAIT;
        end
        if (write_go & ~write_buffer) begin
            next0 = DST_CMD;
        end
        if (write_go & write_buffer) begin
            next1 = DST_CMD;
        end
        if (dst_reserve & ~dst_pick) begin
            next0 = DST_FILL;
        end
        if (dst_reserve & dst_pick) begin
            next1 = DST_FILL;
        end

        // Command taken by the channel port
        if (cmd_taken & ~cmd_buffer) begin
            next0 = (state0 == SRC_WAIT) ? SRC_READ : DST_ISSUED;
        end
        if (cmd_taken & cmd_buffer) begin
            next1 = (state1 == SRC_WAIT) ? SRC_READ : DST_ISSUED;
        end

        // Stripe write transferred
        if (stripe_write_sent & ~sent_buffer) begin
            next0 = DST_QUEUED;
        end
        if (stripe_write_sent & sent_buffer) begin
            next1 = DST_QUEUED;
        end

        // Fills complete
        if (src_fill_done & ~src_fill_buffer) begin
            next0 = (discard[0] | drop) ? FREE : SRC_FULL;
        end
        if (src_fill_done & src_fill_buffer) begin
            next1 = (discard[1] | drop) ? FREE : SRC_FULL;
        end
        if (dst_fill_done & ~dst_fill_buffer) begin
            next0 = DST_FULL;
        end
        if (dst_fill_done & dst_fill_buffer) begin
            next1 = DST_FULL;
        end

        // Stream and drain
        if (stream_start & ~stream_pick) begin
            next0 = FREE;
        end
        if (stream_start & stream_pick) begin
            next1 = FREE;
        end
        if (drain_start & ~drain_pick) begin
            next0 = DST_DRAIN;
        end
        if (drain_start & drain_pick) begin
            next1 = DST_DRAIN;
        end
        if (drain_done & ~drain_buffer) begin
            next0 = FREE;
        end
        if (drain_done & drain_buffer) begin
            next1 = FREE;
        end

        // Power loss drops every stripe whose channel command is not issued
        if (drop0) begin
            next0 = FREE;
        end
        if (drop1) begin
            next1 = FREE;
        end
    end

    wire reserve_any    = read_go | dst_reserve;
    wire reserve_buffer = read_go ? read_buffer : dst_pick;
    wire other_busy     = reserve_buffer ? (state0 != FREE) : (state1 != FREE);

    always @(posedge clk) begin
        if (reset) begin
            state0         <= FREE;
            state1         <= FREE;
            stripe0        <= 24'd0;
            stripe1        <= 24'd0;
            discard        <= 2'b00;
            stream_request <= 2'b00;
            older          <= 1'b0;
        end else begin
            state0 <= next0;
            state1 <= next1;

            if (reserve_any) begin
                older <= other_busy ? ~reserve_buffer : reserve_buffer;
            end

            // A free buffer follows the stripe it would take, which keeps
            // the reservation off these enables
            if (state0 == FREE) begin
                stripe0 <= is_destination ? stream_stripe : issue_stripe;
            end
            if (state1 == FREE) begin
                stripe1 <= is_destination ? stream_stripe : issue_stripe;
            end

            if (drop) begin
                discard[0] <= discard[0] | (state0 == SRC_READ) | (cmd_taken & ~cmd_buffer & (state0 == SRC_WAIT));
                discard[1] <= discard[1] | (state1 == SRC_READ) | (cmd_taken & cmd_buffer & (state1 == SRC_WAIT));
            end else begin
                discard[0] <= discard[0] & (state0 != FREE);
                discard[1] <= discard[1] & (state1 != FREE);
            end

            if (drop) begin
                stream_request <= 2'b00;
            end else begin
                stream_request[0] <= stream_want[0] & ~(stream_start & ~stream_pick);
                stream_request[1] <= stream_want[1] & ~(stream_start & stream_pick);
            end
        end
    end

    // ------------------------------------------------------------------
    // Stripe command
    // ------------------------------------------------------------------

    reg         cmd_write;
    reg  [33:0] cmd_stripe;
    wire [33:0] write_stripe = base_dst | {10'd0, (write_buffer ? stripe1 : stripe0)};

    always @(posedge clk) begin
        if (reset) begin
            cmd_valid  <= 1'b0;
            cmd_write  <= 1'b0;
            cmd_stripe <= 34'd0;
            cmd_buffer <= 1'b0;
        end else begin
            cmd_valid <= ~cmd_taken & ~drop & (cmd_valid | write_go | read_go);

            // An idle command register follows the next command
            if (~cmd_valid & write_want) begin
                cmd_write  <= 1'b1;
                cmd_stripe <= write_stripe;
                cmd_buffer <= write_buffer;
            end else if (~cmd_valid) begin
                cmd_write  <= 1'b0;
                cmd_stripe <= check_stripe;
                cmd_buffer <= read_buffer;
            end
        end
    end

    assign cmd_data = {cmd_write, 18'd0, cmd_stripe, 11'd0};
    assign cmd_side = {5'd0, cmd_write & cmd_buffer, 1'b1, cmd_write, slice_id};

    // ------------------------------------------------------------------
    // Fill positions
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            src_fill_count <= 7'd0;
            dst_fill_count <= 7'd0;
            discard_pulse  <= 1'b0;
        end else begin
            if (src_beat) begin
                src_fill_count <= src_fill_count + 7'd1;
            end
            if (dst_beat) begin
                dst_fill_count <= dst_fill_count + 7'd1;
            end else if (~dst_fill_any) begin
                dst_fill_count <= 7'd0;
            end
            discard_pulse <= copy_rd_valid & ~src_fill_any;
        end
    end

    // ------------------------------------------------------------------
    // Source stream to the copy bus
    // ------------------------------------------------------------------

    reg        read_was_stream;
    reg        last_read_buffer;

    always @(posedge clk) begin
        if (reset) begin
            streaming     <= 1'b0;
            stream_buffer <= 1'b0;
            stream_count  <= 8'd0;
            sent_wait     <= 1'b0;
            sent_stripe   <= 24'd0;
        end else if (stream_start) begin
            streaming     <= 1'b1;
            stream_buffer <= stream_pick;
            stream_count  <= 8'd1;
            sent_stripe   <= stream_pick ? stripe1 : stripe0;
        end else if (streaming & drop) begin
            streaming <= 1'b0;
        end else if (streaming) begin
            stream_count <= stream_count + 8'd1;
            if (stream_count == 8'd127) begin
                streaming <= 1'b0;
                sent_wait <= 1'b1;
            end
        end else begin
            sent_wait <= 1'b0;
        end
    end

    wire stream_read = (streaming | stream_start) & ~drop;
    wire stream_from = streaming ? stream_buffer : stream_pick;

    // ------------------------------------------------------------------
    // Destination drain to copy write data
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            draining     <= 1'b0;
            drain_buffer <= 1'b0;
            drain_reads  <= 8'd0;
            drain_beats  <= 7'd0;
        end else if (drain_start) begin
            draining     <= 1'b1;
            drain_buffer <= drain_pick;
            drain_reads  <= {7'd0, drain_read};
            drain_beats  <= 7'd0;
        end else begin
            if (drain_read) begin
                drain_reads <= drain_reads + 8'd1;
            end
            if (write_beat_taken) begin
                drain_beats <= drain_beats + 7'd1;
            end
            if (drain_done) begin
                draining <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Buffer ports
    // ------------------------------------------------------------------

    wire         fill0   = (src_beat & ~src_fill_buffer) | (dst_beat & ~dst_fill_buffer);
    wire         fill1   = (src_beat & src_fill_buffer) | (dst_beat & dst_fill_buffer);
    wire         read0   = (stream_read & ~stream_from) | (drain_read & ~drain_from);
    wire         read1   = (stream_read & stream_from) | (drain_read & drain_from);
    wire [6:0]   fill_at = src_beat ? src_fill_count : dst_fill_count;
    wire [6:0]   read_at = stream_read ? (streaming ? stream_count[6:0] : 7'd0)
                                       : (draining ? drain_reads[6:0] : 7'd0);
    wire [127:0] fill_data = source_role ? copy_rd_data : cbus_in_data;
    wire [127:0] rdata0;
    wire [127:0] rdata1;

    rbl_stripe_buffer u_buffer0 (
        .clk        (clk),
        .ce         (fill0 | read0),
        .we         (fill0),
        .addr       (fill0 ? fill_at : read_at),
        .wdata      (fill_data),
        .rdata      (rdata0),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce[1:0]),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
    );

    rbl_stripe_buffer u_buffer1 (
        .clk        (clk),
        .ce         (fill1 | read1),
        .we         (fill1),
        .addr       (fill1 ? fill_at : read_at),
        .wdata      (fill_data),
        .rdata      (rdata1),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce[3:2]),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
    );

    assign bist_rdata = {rdata1, rdata0};

    // Registered role, to keep the fill state off the wide data select
    always @(posedge clk) begin
        if (reset) begin
            source_role <= 1'b0;
        end else begin
            source_role <= is_source;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            read_returning   <= 1'b0;
            read_was_stream  <= 1'b0;
            last_read_buffer <= 1'b0;
        end else begin
            read_returning   <= drain_read;
            read_was_stream  <= stream_read;
            last_read_buffer <= read1;
        end
    end

    wire [127:0] read_data = last_read_buffer ? rdata1 : rdata0;

    always @(posedge clk) begin
        if (reset) begin
            cbus_out_valid <= 1'b0;
            cbus_out_data  <= 128'd0;
        end else begin
            cbus_out_valid <= read_was_stream;
            cbus_out_data  <= read_was_stream ? read_data : 128'd0;
        end
    end

    // ------------------------------------------------------------------
    // Copy write queue
    // ------------------------------------------------------------------

    // The skid entries form a ring written at its own pointer, so only the
    // output register and the pointers wait on copy_wr_ready
    wire out_load  = ~copy_wr_valid | write_beat_taken;
    wire from_skid = out_load & (skid_count != 2'd0);
    wire bypass    = out_load & (skid_count == 2'd0) & read_returning;
    wire into_skid = read_returning & ~bypass;

    wire         skid0_clk;
    wire         skid1_clk;
    reg  [127:0] skid0;
    reg  [127:0] skid1;

    rbl_clock_gate u_skid0_gate (
        .clk       (clk),
        .enable    (read_returning & ~skid_write),
        .scan_en   (scan_en),
        .gated_clk (skid0_clk)
    );

    rbl_clock_gate u_skid1_gate (
        .clk       (clk),
        .enable    (read_returning & skid_write),
        .scan_en   (scan_en),
        .gated_clk (skid1_clk)
    );

    always @(posedge skid0_clk) begin
        skid0 <= read_data;
    end

    always @(posedge skid1_clk) begin
        skid1 <= read_data;
    end

    wire [127:0] skid_head = skid_read ? skid1 : skid0;

    always @(posedge clk) begin
        if (reset) begin
            skid_count    <= 2'd0;
            skid_write    <= 1'b0;
            skid_read     <= 1'b0;
            copy_wr_valid <= 1'b0;
            copy_wr_data  <= 128'd0;
        end else begin
            skid_count <= skid_count + {1'b0, into_skid} - {1'b0, from_skid};
            skid_write <= skid_write ^ into_skid;
            skid_read  <= skid_read ^ from_skid;
            if (out_load) begin
                copy_wr_valid <= (skid_count != 2'd0) | read_returning;
                copy_wr_data  <= (skid_count != 2'd0) ? skid_head : (read_returning ? read_data : 128'd0);
            end
        end
    end

    // ------------------------------------------------------------------
    // Completions of stripe writes
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            cpl_pending <= 2'b00;
            cpl_stripe0 <= 24'd0;
            cpl_stripe1 <= 24'd0;
        end else begin
            if (stripe_write_sent & ~sent_buffer) begin
                cpl_pending[0] <= 1'b1;
                cpl_stripe0    <= stripe0;
            end else if (cpl_hit0) begin
                cpl_pending[0] <= 1'b0;
            end
            if (stripe_write_sent & sent_buffer) begin
                cpl_pending[1] <= 1'b1;
                cpl_stripe1    <= stripe1;
            end else if (cpl_hit1) begin
                cpl_pending[1] <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Events, one a cycle
    // ------------------------------------------------------------------

    reg        filled_pending;
    reg [23:0] filled_stripe;
    reg        sent_pending;
    reg [23:0] sent_event_stripe;
    reg        drained_pending;
    reg [23:0] drained_stripe;
    reg        done_pending;
    reg [23:0] done_stripe;

    wire filled_set  = src_fill_done & ~(src_fill_buffer ? discard[1] : discard[0]) & ~drop;
    wire sent_set    = sent_wait;
    wire drained_set = drain_done;
    wire done_set    = cpl_hit0 | cpl_hit1;

    // Completions come first, since two can arrive in successive cycles
    wire emit_done    = done_pending;
    wire emit_drained = drained_pending & ~done_pending;
    wire emit_sent    = sent_pending & ~done_pending & ~drained_pending;
    wire emit_filled  = filled_pending & ~done_pending & ~drained_pending & ~sent_pending;

    always @(posedge clk) begin
        if (reset) begin
            filled_pending    <= 1'b0;
            filled_stripe     <= 24'd0;
            sent_pending      <= 1'b0;
            sent_event_stripe <= 24'd0;
            drained_pending   <= 1'b0;
            drained_stripe    <= 24'd0;
            done_pending      <= 1'b0;
            done_stripe       <= 24'd0;
        end else begin
            filled_pending  <= filled_set | (filled_pending & ~emit_filled);
            sent_pending    <= sent_set | (sent_pending & ~emit_sent);
            drained_pending <= drained_set | (drained_pending & ~emit_drained);
            done_pending    <= done_set | (done_pending & ~emit_done);
            if (filled_set) begin
                filled_stripe <= src_fill_buffer ? stripe1 : stripe0;
            end
            if (sent_set) begin
                sent_event_stripe <= sent_stripe;
            end
            if (drained_set) begin
                drained_stripe <= drain_buffer ? stripe1 : stripe0;
            end
            if (done_set) begin
                done_stripe <= cpl_hit1 ? cpl_stripe1 : cpl_stripe0;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            evt_valid  <= 1'b0;
            evt_code   <= 3'd0;
            evt_stripe <= 24'd0;
        end else if (emit_done) begin
            evt_valid  <= 1'b1;
            evt_code   <= EVT_DONE;
            evt_stripe <= done_stripe;
        end else if (emit_drained) begin
            evt_valid  <= 1'b1;
            evt_code   <= EVT_DRAINED;
            evt_stripe <= drained_stripe;
        end else if (emit_sent) begin
            evt_valid  <= 1'b1;
            evt_code   <= EVT_SENT;
            evt_stripe <= sent_event_stripe;
        end else if (emit_filled) begin
            evt_valid  <= 1'b1;
            evt_code   <= EVT_FILLED;
            evt_stripe <= filled_stripe;
        end else begin
            evt_valid  <= 1'b0;
            evt_code   <= 3'd0;
            evt_stripe <= 24'd0;
        end
    end

    // ------------------------------------------------------------------
    // Readiness after a power loss
    // ------------------------------------------------------------------

    assign idle = (state0 == FREE) & (state1 == FREE) & ~streaming & ~sent_wait & ~draining
                & (cpl_pending == 2'b00) & ~cmd_valid & (write_queue_count == 3'd0);

    always @(posedge clk) begin
        if (reset) begin
            lost <= 1'b0;
        end else begin
            lost <= drop | (lost & ~idle);
        end
    end

endmodule
