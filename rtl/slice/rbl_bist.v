// ------------------------------------------------------------------
// rbl_bist.v: March C- controller for the slice SRAMs
// ------------------------------------------------------------------

module rbl_bist (
    input  wire         clk,
    input  wire         reset,
    input  wire         start,
    input  wire         allowed,
    output reg          busy,
    output reg          done,
    output reg          refused,
    output wire         pass,
    output reg  [7:0]   fail_map,
    output reg          restart_clear,
    output wire         bank_sel,
    output wire [3:0]   bank_ce,
    output wire         bank_we,
    output wire [7:0]   bank_addr,
    output wire [127:0] bank_wdata,
    input  wire [511:0] bank_rdata,
    output wire         buf_sel,
    output wire [3:0]   buf_ce,
    output wire         buf_we,
    output wire [6:0]   buf_addr,
    output wire [63:0]  buf_wdata,
    input  wire [255:0] buf_rdata
);

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_GUARD   = 3'd1;
    localparam [2:0] STATE_MARCH   = 3'd2;
    localparam [2:0] STATE_FLUSH   = 3'd3;
    localparam [2:0] STATE_RELEASE = 3'd4;

    localparam [4:0] BIST_GUARD    = 5'd16;

    reg  [2:0] state;
    reg  [4:0] guard_count;
    reg        allowed_held;
    reg        group;
    reg  [2:0] element;
    reg  [7:0] address;
    reg        write_phase;

    // ------------------------------------------------------------------
    // Element decode
    // ------------------------------------------------------------------

    // March C- elements: 0 up (w0), 1 up (r0,w1), 2 up (r1,w0),
    // 3 down (r0,w1), 4 down (r1,w0), 5 up (r0). The counter macros
    // (group 0) go first, then the stripe macros, four at a time.
    wire has_read   = (element != 3'd0);
    wire has_write  = (element != 3'd5);
    wire descending = (element == 3'd3) || (element == 3'd4);
    wire read_data  = (element == 3'd2) || (element == 3'd4);
    wire write_data = (element == 3'd1) || (element == 3'd3);

    wire [7:0] last_address  = group ? 8'd127 : 8'd255;
    wire       address_end   = descending ? (address == 8'd0) : (address == last_address);
    wire       access_read   = has_read && !write_phase;
    wire       element_step  = !has_read || !has_write || write_phase;
    wire       element_end   = element_step && address_end;
    wire       march_end     = element_end && (element == 3'd5);

    // ------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------

    wire accept = start && allowed && !busy;

    // A move that the sequencer started on the last ready cycle reaches the
    // slice within the guard, so the rule is taken again at its end, from
    // the sixteenth cycle with slice_ready low. The rule is held a cycle to
    // keep its gates off the state flops.
    wire guard_end = (guard_count == BIST_GUARD + 5'd1);

    always @(posedge clk) begin
        if (reset) begin
            allowed_held <= 1'b0;
            guard_count  <= 5'd0;
        end else begin
            allowed_held <= allowed;
            guard_count  <= (state == STATE_GUARD) ? guard_count + 5'd1 : 5'd0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            state         <= STATE_IDLE;
            busy          <= 1'b0;
            done          <= 1'b0;
            refused       <= 1'b0;
            restart_clear <= 1'b0;
            group         <= 1'b0;
            element       <= 3'd0;
            address       <= 8'd0;
            write_phase   <= 1'b0;
        end else begin
            restart_clear <= 1'b0;
            if (start) begin
                refused <= !accept;
            end
            case (state)
                STATE_IDLE: begin
                    if (accept) begin
                        state       <= STATE_GUARD;
                        busy        <= 1'b1;
                        done        <= 1'b0;
                        group       <= 1'b0;
                        element     <= 3'd0;
                        address     <= 8'd0;
                        write_phase <= 1'b0;
                    end
                end
                STATE_GUARD: begin
                    if (guard_end && allowed_held) begin
                        state <= STATE_MARCH;
                    end else if (guard_end) begin
                        state   <= STATE_IDLE;
                        busy    <= 1'b0;
                        refused <= 1'b1;
                    end
                end
                STATE_MARCH: begin
                    if (has_read && has_write) begin
                        write_phase <= !write_phase;
                    end
                    if (element_step) begin
                        if (march_end) begin
                            state <= STATE_FLUSH;
                        end else if (element_end) begin
                            element <= element + 3'd1;
                            address <= (element == 3'd2 || element == 3'd3) ? last_address : 8'd0;
                        end else if (descending) begin
                            address <= address - 8'd1;
                        end else begin
                            address <= address + 8'd1;
                        end
                    end
                end
                STATE_FLUSH: begin
                    if (group) begin
                        state         <= STATE_RELEASE;
                        restart_clear <= 1'b1;
                    end else begin
                        state   <= STATE_MARCH;
                        group   <= 1'b1;
                        element <= 3'd0;
                        address <= 8'd0;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                    busy  <= 1'b0;
                    done  <= 1'b1;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Macro access
    // ------------------------------------------------------------------

    // Both groups stay selected for the whole march. Busy stays high
    // through the release cycle, in which the banks take restart_clear, so
    // that the slice never looks ready between the two.
    wire marching = (state == STATE_MARCH);
    wire owned    = (state == STATE_MARCH) || (state == STATE_FLUSH);
    wire access   = marching && (access_read || has_write);
    wire write    = marching && !access_read;

    assign bank_sel   = owned;
    assign bank_ce    = {4{access && !group}};
    assign bank_we    = write;
    assign bank_addr  = address;
    assign bank_wdata = {128{write_data}};

    assign buf_sel    = owned;
    assign buf_ce     = {4{access && group}};
    assign buf_we     = write;
    assign buf_addr   = address[6:0];
    assign buf_wdata  = {64{write_data}};

    // ------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------

    // Read data arrives in the cycle after the read
    reg       check_valid;
    reg       check_group;
    reg       check_data;
    reg [7:0] mismatch;
    integer   m;

    always @(posedge clk) begin
        if (reset) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= marching && access_read;
        end
        check_group <= group;
        check_data  <= read_data;
    end

    always @* begin
        for (m = 0; m < 4; m = m + 1) begin
            mismatch[m]     = !check_group && (bank_rdata[128*m+:128] != {128{check_data}});
            mismatch[m + 4] = check_group && (buf_rdata[64*m+:64] != {64{check_data}});
        end
    end

    always @(posedge clk) begin
        if (reset || accept) begin
            fail_map <= 8'd0;
        end else if (check_valid) begin
            fail_map <= fail_map | mismatch;
        end
    end

    assign pass = done && (fail_map == 8'd0);

endmodule
