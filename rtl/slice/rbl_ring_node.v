// ------------------------------------------------------------------
// rbl_ring_node.v: register ring node with clock crossing
// ------------------------------------------------------------------

module rbl_ring_node (
    input  wire        ring_clk,
    input  wire        ring_reset,
    input  wire        clk,
    input  wire        core_reset,
    input  wire [2:0]  node_id,
    input  wire        ring_in_valid,
    input  wire [47:0] ring_in_data,
    output reg         ring_out_valid,
    output reg  [47:0] ring_out_data,
    output reg         reg_valid,
    output reg         reg_write,
    output reg  [7:0]  reg_addr,
    output reg  [31:0] reg_wdata,
    input  wire        reg_done,
    input  wire [31:0] reg_rdata,
    input  wire [1:0]  reg_status
);

    localparam [1:0] STATUS_CORE_RESET = 2'd3;

    // ------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------

    reg  request;
    reg  acknowledge;
    wire request_sync;
    wire acknowledge_sync;
    wire core_reset_sync;

    rbl_sync2 u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    rbl_sync2 u_acknowledge_sync (
        .clk (ring_clk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    rbl_sync2 u_core_reset_sync (
        .clk (ring_clk),
        .d   (core_reset),
        .q   (core_reset_sync)
    );

    // ------------------------------------------------------------------
    // Ring side
    // ------------------------------------------------------------------

    localparam [2:0] RING_IDLE    = 3'd0;
    localparam [2:0] RING_ARM     = 3'd1;
    localparam [2:0] RING_REQUEST = 3'd2;
    localparam [2:0] RING_RELEASE = 3'd3;
    localparam [2:0] RING_SEND    = 3'd4;

    reg  [2:0]  ring_state;
    reg         held_write;
    reg  [7:0]  held_addr;
    reg  [31:0] held_data;
    reg  [1:0]  answer_status;
    reg  [31:0] answer_data;

    // Held results of the clk side, stable while acknowledge is high
    reg  [1:0]  result_status;
    reg  [31:0] result_data;

    wire for_me  = ring_in_valid && !ring_in_data[42] && (ring_in_data[47:44] == {1'b0, node_id});
    wire forward = ring_in_valid && !for_me;
    wire take    = for_me && (ring_state == RING_IDLE);

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_state <= RING_IDLE;
            request    <= 1'b0;
        end else begin
            case (ring_state)
                RING_IDLE: begin
                    if (take) begin
                        ring_state <= RING_ARM;
                    end
                end

                // A request is raised only after the last acknowledge fell
                RING_ARM: begin
                    if (core_reset_sync) begin
                        ring_state <= RING_SEND;
                    end else if (!acknowledge_sync) begin
                        ring_state <= RING_REQUEST;
                        request    <= 1'b1;
                    end
                end

                // A core reset abandons the request, and the response
                // waits until the acknowledge is low again
                RING_REQUEST: begin
                    if (acknowledge_sync || core_reset_sync) begin
                        ring_state <= RING_RELEASE;
                        request    <= 1'b0;
                    end
                end

                RING_RELEASE: begin
                    if (!acknowledge_sync) begin
                        ring_state <= RING_SEND;
                    end
                end

                default: begin
                    if (!forward) begin
                        ring_state <= RING_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge ring_clk) begin
        if (take) begin
            held_write <= ring_in_data[43];
            held_addr  <= ring_in_data[39:32];
            held_data  <= ring_in_data[31:0];
        end
        if (ring_state == RING_ARM || ring_state == RING_REQUEST) begin
            if (acknowledge_sync && ring_state == RING_REQUEST) begin
                answer_status <= result_status;
                answer_data   <= held_write ? held_data : result_data;
            end else begin
                answer_status <= STATUS_CORE_RESET;
                answer_data   <= held_data;
            end
        end
    end

    // Forwarded packets go first, so a response waits for a free cycle
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 48'd0;
        end else if (forward) begin
            ring_out_valid <= 1'b1;
            ring_out_data  <= ring_in_data;
        end else if (ring_state == RING_SEND) begin
            ring_out_valid <= 1'b1;
            ring_out_data  <= {1'b0, node_id, held_write, 1'b1, answer_status, held_addr, answer_data};
        end else begin
            ring_out_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Register side
    // ------------------------------------------------------------------

    localparam [1:0] CORE_IDLE   = 2'd0;
    localparam [1:0] CORE_ACCESS = 2'd1;
    localparam [1:0] CORE_ANSWER = 2'd2;

    reg [1:0] core_state;

    always @(posedge clk) begin
        if (core_reset) begin
            core_state  <= CORE_IDLE;
            acknowledge <= 1'b0;
            reg_valid   <= 1'b0;
        end else begin
            reg_valid <= 1'b0;
            case (core_state)
                CORE_IDLE: begin
                    if (request_sync) begin
                        core_state <= CORE_ACCESS;
                        reg_valid  <= 1'b1;
                    end
                end
                CORE_ACCESS: begin
                    if (reg_done) begin
                        core_state  <= CORE_ANSWER;
                        acknowledge <= 1'b1;
                    end
                end
                default: begin
                    if (!request_sync) begin
                        core_state  <= CORE_IDLE;
                        acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    // The held request is stable while request is high
    always @(posedge clk) begin
        if (core_state == CORE_IDLE && request_sync) begin
            reg_write <= held_write;
            reg_addr  <= held_addr;
            reg_wdata <= held_data;
        end
        if (core_state == CORE_ACCESS && reg_done) begin
            result_status <= reg_status;
            result_data   <= reg_rdata;
        end
    end

endmodule
