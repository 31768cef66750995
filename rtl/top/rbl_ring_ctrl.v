// ------------------------------------------------------------------
// rbl_ring_ctrl.v: register ring master on ring_clk
// ------------------------------------------------------------------

module rbl_ring_ctrl (
    input  wire        ring_clk,
    input  wire        reset,
    input  wire        rst_n,
    input  wire        ring_in_valid,
    input  wire [47:0] ring_in_data,
    output reg         ring_out_valid,
    output reg  [47:0] ring_out_data,
    output reg         chain_out_valid,
    output reg  [47:0] chain_out_data,
    input  wire        chain_in_valid,
    input  wire [47:0] chain_in_data,
    output reg         register_request,
    output reg         register_write,
    output reg  [7:0]  register_address,
    output reg  [31:0] register_write_data,
    input  wire        register_ack,
    input  wire [1:0]  register_status,
    input  wire [31:0] register_data
);

    localparam [3:0] TOP_NODE = 4'd8;

    localparam [1:0] STATUS_NO_REGISTER = 2'd2;
    localparam [1:0] STATUS_IN_RESET    = 2'd3;

    localparam [1:0] IDLE     = 2'd0;
    localparam [1:0] ACK_WAIT = 2'd1;
    localparam [1:0] RELEASE  = 2'd2;

    // ------------------------------------------------------------------
    // Crossings from clk
    // ------------------------------------------------------------------

    wire ack_seen;
    wire core_running;

    rbl_sync2 u_ack_sync (
        .clk (ring_clk),
        .d   (register_ack),
        .q   (ack_seen)
    );

    rbl_sync2 u_core_reset_sync (
        .clk (ring_clk),
        .d   (rst_n),
        .q   (core_running)
    );

    // ------------------------------------------------------------------
    // Request holding register
    // ------------------------------------------------------------------

    reg         held_valid;
    reg  [47:0] held_packet;
    reg  [1:0]  state;

    wire [3:0] held_node     = held_packet[47:44];
    wire       held_for_top  = (held_node == TOP_NODE);
    wire       held_for_ring = ~held_node[3];

    // A request for the top waits here while the last handshake is
    // still being released, because management may send the next one
    // as soon as it sees the response.
    wire take_held = held_valid & ~reset & (~held_for_top | ((state == IDLE) & ~ack_seen));

    // The reset synchronizer keeps the controller in reset for two or
    // three cycles after ring_rst_n rises, while management may already
    // send. A request taken in the last two cycles therefore survives the
    // reset and is served once it ends. An older request, one in flight
    // when the reset starts, is dropped.
    wire request_in = ring_in_valid & ~ring_in_data[42];

    reg  [1:0] request_history;

    always @(posedge ring_clk) begin
        request_history <= {request_history[0], request_in};
    end

    always @(posedge ring_clk) begin
        if (request_in) begin
            held_valid <= 1'b1;
        end else if (take_held | (reset & ~|request_history)) begin
            held_valid <= 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        if (request_in) begin
            held_packet <= ring_in_data;
        end
    end

    // ------------------------------------------------------------------
    // Into the slice chain
    // ------------------------------------------------------------------

    always @(posedge ring_clk) begin
        if (reset) begin
            chain_out_valid <= 1'b0;
            chain_out_data  <= 48'd0;
        end else begin
            chain_out_valid <= take_held & held_for_ring;
            if (take_held & held_for_ring) begin
                chain_out_data <= held_packet;
            end
        end
    end

    // ------------------------------------------------------------------
    // Top register handshake
    // ------------------------------------------------------------------

    reg         local_valid;
    reg  [47:0] local_packet;

    wire top_take     = take_held & held_for_top;
    wire top_refuse   = top_take & ~core_running;
    wire top_start    = top_take & core_running;
    wire missing_node = take_held & ~held_for_ring & ~held_for_top;
    wire ack_done     = (state == ACK_WAIT) & ack_seen;
    wire ack_lost     = (state == ACK_WAIT) & ~ack_seen & ~core_running;

    always @(posedge ring_clk) begin
        if (reset) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (top_start) begin
                        state <= ACK_WAIT;
                    end
                end
                ACK_WAIT: begin
                    if (ack_done | ack_lost) begin
                        state <= RELEASE;
                    end
                end
                default: begin
                    if (~ack_seen) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge ring_clk) begin
        if (reset) begin
            register_request <= 1'b0;
        end else if (top_start) begin
            register_request <= 1'b1;
        end else if (ack_done | ack_lost) begin
            register_request <= 1'b0;
        end
    end

    reg  [3:0] register_node;

    // Held steady for the whole handshake, so clk may sample them
    always @(posedge ring_clk) begin
        if (reset) begin
            register_node       <= 4'd0;
            register_write      <= 1'b0;
            register_address    <= 8'd0;
            register_write_data <= 32'd0;
        end else if (top_start) begin
            register_node       <= held_packet[47:44];
            register_write      <= held_packet[43];
            register_address    <= held_packet[39:32];
            register_write_data <= held_packet[31:0];
        end
    end

    // ------------------------------------------------------------------
    // Local responses
    // ------------------------------------------------------------------

    // A write answers with the data as written, a failed read with 0
    wire [31:0] held_write_data = held_packet[43] ? held_packet[31:0] : 32'd0;

    always @(posedge ring_clk) begin
        if (reset) begin
            local_valid  <= 1'b0;
            local_packet <= 48'd0;
        end else if (ack_done) begin
            local_valid  <= 1'b1;
            local_packet <= {register_node, register_write, 1'b1, register_status,
                             register_address, register_data};
        end else if (ack_lost) begin
            local_valid  <= 1'b1;
            local_packet <= {register_node, register_write, 1'b1, STATUS_IN_RESET,
                             register_address,
                             register_write ? register_write_data : 32'd0};
        end else if (top_refuse) begin
            local_valid  <= 1'b1;
            local_packet <= {held_packet[47:43], 1'b1, STATUS_IN_RESET,
                             held_packet[39:32], held_write_data};
        end else if (missing_node) begin
            local_valid  <= 1'b1;
            local_packet <= {held_packet[47:43], 1'b1, STATUS_NO_REGISTER,
                             held_packet[39:32], held_write_data};
        end else if (~chain_in_valid) begin
            local_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Out to management
    // ------------------------------------------------------------------

    // A packet returning from the chain goes first. A local response
    // waits in local_packet for the next free cycle.
    always @(posedge ring_clk) begin
        if (reset) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 48'd0;
        end else if (chain_in_valid) begin
            ring_out_valid <= 1'b1;
            ring_out_data  <= chain_in_data;
        end else begin
            ring_out_valid <= local_valid;
            if (local_valid) begin
                ring_out_data <= local_packet;
            end
        end
    end

endmodule
