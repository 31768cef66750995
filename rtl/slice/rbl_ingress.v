// ------------------------------------------------------------------
// rbl_ingress.v: host request steering and channel request port
// ------------------------------------------------------------------

module rbl_ingress (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire [2:0]  slice_id,
    input  wire        host_req_valid,
    output reg         host_req_ready,
    input  wire [63:0] host_req_data,
    output reg         chan_req_valid,
    input  wire        chan_req_ready,
    output reg  [63:0] chan_req_data,
    output reg  [15:0] chan_req_side,
    input  wire        ingress_hold,
    input  wire        clearing,
    input  wire [4:0]  shift,
    input  wire [23:0] stripe_mask,
    input  wire        move_source,
    input  wire        move_end,
    input  wire [33:0] base_src,
    input  wire [33:0] base_dst,
    input  wire [2:0]  dst_channel,
    input  wire [9:0]  dst_extent,
    input  wire [24:0] pointer,
    input  wire [24:0] head,
    output wire        count_valid,
    output wire [2:0]  count_host,
    output wire [9:0]  count_extent,
    input  wire        count_ready,
    input  wire        tracker_full,
    input  wire [5:0]  tracker_free_index,
    output wire        alloc_valid,
    output wire [33:0] alloc_stripe,
    output wire        alloc_new,
    input  wire        cmd_valid,
    input  wire [63:0] cmd_data,
    input  wire [10:0] cmd_side,
    output wire        cmd_taken,
    output wire        stripe_write_sent,
    output wire        sent_buffer,
    output wire        empty,
    output wire        retiring
);

    // ------------------------------------------------------------------
    // Capture: two-entry queue behind a registered ready
    // ------------------------------------------------------------------

    reg  [1:0]  queue_count;
    reg         write_slot;
    reg         read_slot;
    wire        decode_free;

    wire        push       = host_req_valid & host_req_ready;
    wire        head_valid = (queue_count != 2'd0);
    wire        pop        = head_valid & decode_free;
    wire [1:0]  count_next = queue_count + {1'b0, push} - {1'b0, pop};

    wire        slot0_clk;
    wire        slot1_clk;
    reg  [63:0] slot0;
    reg  [63:0] slot1;

    rbl_clock_gate u_slot0_gate (
        .clk       (clk),
        .enable    (push & ~write_slot),
        .scan_en   (scan_en),
        .gated_clk (slot0_clk)
    );

    rbl_clock_gate u_slot1_gate (
        .clk       (clk),
        .enable    (push & write_slot),
        .scan_en   (scan_en),
        .gated_clk (slot1_clk)
    );

    always @(posedge slot0_clk) begin
        slot0 <= host_req_data;
    end

    always @(posedge slot1_clk) begin
        slot1 <= host_req_data;
    end

    always @(posedge clk) begin
        if (reset) begin
            queue_count    <= 2'd0;
            write_slot     <= 1'b0;
            read_slot      <= 1'b0;
            host_req_ready <= 1'b0;
        end else begin
            queue_count    <= count_next;
            write_slot     <= write_slot ^ push;
            read_slot      <= read_slot ^ pop;
            host_req_ready <= ~clearing & ~ingress_hold & (count_next != 2'd2);
        end
    end

    wire [63:0] head_record = read_slot ? slot1 : slot0;

    // ------------------------------------------------------------------
    // Decode: stripe index and extent index
    // ------------------------------------------------------------------

    wire [33:0] head_stripe = head_record[44:11];
    wire [63:0] head_padded = {30'd0, head_stripe};
    wire [9:0]  head_extent;

    genvar b;
    generate
        for (b = 0; b < 10; b = b + 1) begin : g_extent_bit
            localparam [5:0] OFFSET = b;
            assign head_extent[b] = head_padded[{1'b0, shift} + OFFSET];
        end
    endgenerate

    wire        decode_clk;
    reg         decode_valid;
    reg         decode_counted;
    reg  [63:0] decode_record;
    reg  [23:0] decode_index;
    reg  [9:0]  decode_extent;

    rbl_clock_gate u_decode_gate (
        .clk       (clk),
        .enable    (pop),
        .scan_en   (scan_en),
        .gated_clk (decode_clk)
    );

    always @(posedge decode_clk) begin
        decode_record <= head_record;
        decode_index  <= head_stripe[23:0] & stripe_mask;
        decode_extent <= head_extent;
    end

    // The extent match of a held request is taken again in every cycle, so
    // a new descriptor reaches it within two cycles, well before the first
    // lock of the move can be checked.
    wire [33:0] decode_stripe  = decode_record[44:11];
    wire        head_in_extent = ~|((head_stripe ^ base_src) & ~{10'd0, stripe_mask});
    wire        held_in_extent = ~|((decode_stripe ^ base_src) & ~{10'd0, stripe_mask});
    reg         decode_in_extent;

    always @(posedge clk) begin
        if (reset) begin
            decode_in_extent <= 1'b0;
        end else begin
            decode_in_extent <= pop ? head_in_extent : held_in_extent;
        end
    end

    // ------------------------------------------------------------------
    // Ended moves: requests accepted before END
    // ------------------------------------------------------------------

    // END clears the move state while requests taken before it can still
    // wait in capture and decode, and further moves can start and end
    // before they leave. In the cycle after each END the source marks
    // every request then waiting as ended, and gives each one of the
    // ended move's extent that move's new location, which it keeps until
    // it is steered. A later END no longer changes a request so marked.
    wire        end_start = move_end & move_source;
    reg         end_next;

    always @(posedge clk) begin
        if (reset) begin
            end_next <= 1'b0;
        end else begin
            end_next <= end_start;
        end
    end

    // The move state's base registers follow the descriptor one cycle
    // late, and no descriptor is taken before END, so in the cycle after
    // END they still hold the ended move's bases. The destination channel
    // and extent are read from the descriptor itself and are kept here.
    reg  [2:0]  ended_channel;
    reg  [9:0]  ended_extent;

    always @(posedge clk) begin
        if (end_start) begin
            ended_channel <= dst_channel;
            ended_extent  <= dst_extent;
        end
    end

    // Tags of the two capture slots: taken at an END, to the new location,
    // and that location. A request taken into a slot starts untagged.
    reg         slot0_ended;
    reg         slot1_ended;
    reg         slot0_moved;
    reg         slot1_moved;
    reg  [9:0]  slot0_new_extent;
    reg  [9:0]  slot1_new_extent;
    reg  [2:0]  slot0_new_channel;
    reg  [2:0]  slot1_new_channel;

    wire        slot0_in_ended = ~|((slot0[44:11] ^ base_src) & ~{10'd0, stripe_mask});
    wire        slot1_in_ended = ~|((slot1[44:11] ^ base_src) & ~{10'd0, stripe_mask});
    wire        slot0_take     = push & ~write_slot;
    wire        slot1_take     = push & write_slot;
    wire        slot0_moves    = end_next & ~slot0_moved & slot0_in_ended;
    wire        slot1_moves    = end_next & ~slot1_moved & slot1_in_ended;

    always @(posedge clk) begin
        if (reset) begin
            slot0_ended <= 1'b0;
            slot1_ended <= 1'b0;
            slot0_moved <= 1'b0;
            slot1_moved <= 1'b0;
        end else begin
            slot0_ended <= ~slot0_take & (slot0_ended | end_next);
            slot1_ended <= ~slot1_take & (slot1_ended | end_next);
            slot0_moved <= ~slot0_take & (slot0_moved | slot0_moves);
            slot1_moved <= ~slot1_take & (slot1_moved | slot1_moves);
        end
    end

    wire        slot0_base_clk;
    wire        slot1_base_clk;

    rbl_clock_gate u_slot0_base_gate (
        .clk       (clk),
        .enable    (slot0_moves),
        .scan_en   (scan_en),
        .gated_clk (slot0_base_clk)
    );

    rbl_clock_gate u_slot1_base_gate (
        .clk       (clk),
        .enable    (slot1_moves),
        .scan_en   (scan_en),
        .gated_clk (slot1_base_clk)
    );

    always @(posedge slot0_base_clk) begin
        slot0_new_extent  <= ended_extent;
        slot0_new_channel <= ended_channel;
    end

    always @(posedge slot1_base_clk) begin
        slot1_new_extent  <= ended_extent;
        slot1_new_channel <= ended_channel;
    end

    // The head slot's tags as they stand after this cycle's END marking
    wire        head_ended       = end_next | (read_slot ? slot1_ended : slot0_ended);
    wire        head_moved       = read_slot ? (slot1_moved | slot1_moves) : (slot0_moved | slot0_moves);
    wire        head_had_base    = read_slot ? slot1_moved : slot0_moved;
    wire [9:0]  head_new_extent  = read_slot ? slot1_new_extent : slot0_new_extent;
    wire [2:0]  head_new_channel = read_slot ? slot1_new_channel : slot0_new_channel;

    // Tags of the request in decode. In the cycle after END the request's
    // extent match was taken against the ended move.
    reg         decode_ended;
    reg         decode_moved;
    reg  [9:0]  decode_new_extent;
    reg  [2:0]  decode_new_channel;

    wire        decode_moves = end_next & ~decode_moved & decode_in_extent;

    always @(posedge clk) begin
        if (reset) begin
            decode_ended <= 1'b0;
            decode_moved <= 1'b0;
        end else if (pop) begin
            decode_ended <= head_ended;
            decode_moved <= head_moved;
        end else begin
            decode_ended <= decode_ended | end_next;
            decode_moved <= decode_moved | decode_moves;
        end
    end

    wire        decode_base_clk;

    rbl_clock_gate u_decode_base_gate (
        .clk       (clk),
        .enable    (pop | decode_moves),
        .scan_en   (scan_en),
        .gated_clk (decode_base_clk)
    );

    always @(posedge decode_base_clk) begin
        decode_new_extent  <= (pop & head_had_base) ? head_new_extent : ended_extent;
        decode_new_channel <= (pop & head_had_base) ? head_new_channel : ended_channel;
    end

    // Requests taken at an END and not yet steered
    wire        slot0_full = (queue_count == 2'd2) | ((queue_count == 2'd1) & ~read_slot);
    wire        slot1_full = (queue_count == 2'd2) | ((queue_count == 2'd1) & read_slot);

    assign retiring = (end_next & ((queue_count != 2'd0) | decode_valid))
                    | (slot0_full & slot0_ended) | (slot1_full & slot1_ended)
                    | (decode_valid & decode_ended);

    // ------------------------------------------------------------------
    // Steer: decided again in every cycle from the current pointer and head
    // ------------------------------------------------------------------

    wire        decode_write  = decode_record[63];

    // A request of an ended move's extent, taken before its END, goes to
    // that move's new location. Every other request follows the move then
    // active, its pointer and its lock.
    wire retired   = decode_moved | (end_next & decode_in_extent);
    wire moving    = move_source & decode_in_extent & ~retired;
    wire below_ptr = ({1'b0, decode_index} < pointer);
    wire below_top = ({1'b0, decode_index} < head);
    wire to_new    = retired | (moving & below_ptr);
    wire locked    = moving & ~below_ptr & below_top;
    wire blocked   = decode_write & (locked | tracker_full);

    // Tags keep the extent alone, and the base is shifted out here
    wire [9:0]  retired_extent  = decode_moved ? decode_new_extent : ended_extent;
    wire [33:0] retired_base    = {24'd0, retired_extent} << shift;
    wire [2:0]  retired_channel = decode_moved ? decode_new_channel : ended_channel;

    wire steer_free;
    wire counted_now = decode_counted | count_ready;
    wire decode_go   = decode_valid & counted_now & ~blocked & steer_free;

    assign decode_free  = ~decode_valid | decode_go;
    assign count_valid  = decode_valid & ~decode_counted;
    assign count_host   = decode_record[62:60];
    assign count_extent = decode_extent;
    assign alloc_valid  = decode_go & decode_write;
    assign alloc_stripe = decode_stripe;
    assign alloc_new    = to_new;

    always @(posedge clk) begin
        if (reset) begin
            decode_valid   <= 1'b0;
            decode_counted <= 1'b0;
        end else begin
            decode_valid   <= pop | (decode_valid & ~decode_go);
            decode_counted <= ~pop & decode_valid & ~decode_go & counted_now;
        end
    end

    wire        steer_clk;
    reg         steer_valid;
    reg  [63:0] steer_record;
    reg  [2:0]  steer_channel;
    reg  [5:0]  steer_entry;

    rbl_clock_gate u_steer_gate (
        .clk       (clk),
        .enable    (decode_go),
        .scan_en   (scan_en),
        .gated_clk (steer_clk)
    );

    wire [33:0] new_stripe  = (retired ? retired_base : base_dst) | {10'd0, decode_index};
    wire [2:0]  new_channel = retired ? retired_channel : dst_channel;

    always @(posedge steer_clk) begin
        steer_record  <= to_new ? {decode_record[63:45], new_stripe, decode_record[10:0]} : decode_record;
        steer_channel <= to_new ? new_channel : slice_id;
        steer_entry   <= decode_write ? tracker_free_index : 6'd0;
    end

    wire [63:0] steer_out_record = steer_record;
    wire [10:0] steer_out_side   = {steer_entry, 1'b0, steer_record[63], steer_channel};

    // ------------------------------------------------------------------
    // Output register and skid entry: stripe commands ahead of host requests
    // ------------------------------------------------------------------

    // The queue takes a request on its registered count alone, which keeps
    // chan_req_ready off the steering pipeline
    reg  [1:0]  out_count;
    wire        out_pop    = chan_req_valid & chan_req_ready;
    wire        out_space  = (out_count != 2'd2);
    wire        steer_go   = steer_valid & out_space & ~cmd_valid;
    wire        out_push   = cmd_taken | steer_go;
    wire [63:0] push_data  = cmd_valid ? cmd_data : steer_out_record;
    wire [10:0] push_side  = cmd_valid ? cmd_side : steer_out_side;
    wire        head_empty = (out_count == 2'd0) | ((out_count == 2'd1) & out_pop);

    assign steer_free = ~steer_valid | steer_go;
    assign cmd_taken  = cmd_valid & out_space;

    always @(posedge clk) begin
        if (reset) begin
            steer_valid <= 1'b0;
        end else begin
            steer_valid <= decode_go | (steer_valid & ~steer_go);
        end
    end

    wire        skid_clk;
    reg  [63:0] skid_data;
    reg  [10:0] skid_side;

    rbl_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (out_push),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    // Loaded on every push, and read only while the head is also full
    always @(posedge skid_clk) begin
        skid_data <= push_data;
        skid_side <= push_side;
    end

    always @(posedge clk) begin
        if (reset) begin
            out_count      <= 2'd0;
            chan_req_valid <= 1'b0;
            chan_req_data  <= 64'd0;
            chan_req_side  <= 16'd0;
        end else begin
            out_count      <= out_count - {1'b0, out_pop} + {1'b0, out_push};
            chan_req_valid <= (out_count - {1'b0, out_pop} + {1'b0, out_push}) != 2'd0;
            if (out_pop & (out_count == 2'd2)) begin
                chan_req_data <= skid_data;
                chan_req_side <= {5'd0, skid_side};
            end else if (head_empty & out_push) begin
                chan_req_data <= push_data;
                chan_req_side <= {5'd0, push_side};
            end
        end
    end

    assign stripe_write_sent = chan_req_valid & chan_req_ready & (chan_req_side[4:3] == 2'b11);
    assign sent_buffer       = chan_req_side[5];
    assign empty             = ~head_valid & ~decode_valid & ~steer_valid & (out_count == 2'd0);

endmodule
