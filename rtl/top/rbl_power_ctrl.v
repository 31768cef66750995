// ------------------------------------------------------------------
// rbl_power_ctrl.v: region power sequence and clamp release
// ------------------------------------------------------------------

module rbl_power_ctrl (
    input  wire       clk,
    input  wire       reset,
    input  wire       test_mode,
    input  wire       pwr_good,
    input  wire       freeze,
    input  wire       frozen,
    output reg        rb_ready,
    output wire       ready_next,
    output wire       region_reset,
    output wire       region_clock_enable,
    output reg        region_reload,
    output wire       freeze_request,
    output wire       may_cut_rail,
    output wire [2:0] power_state
);

    // Encoding of the STATUS power state field
    localparam [2:0] OFF      = 3'd0;
    localparam [2:0] RESET    = 3'd1;
    localparam [2:0] RELOAD   = 3'd2;
    localparam [2:0] READY    = 3'd3;
    localparam [2:0] FREEZE   = 3'd4;
    localparam [2:0] SHUTDOWN = 3'd5;

    localparam [3:0] RESET_CYCLES    = 4'd15;
    localparam [3:0] RELOAD_CYCLES   = 4'd1;
    localparam [3:0] SHUTDOWN_CYCLES = 4'd3;

    // ------------------------------------------------------------------
    // Power-good synchronizer
    // ------------------------------------------------------------------

    wire power_good;

    rbl_sync2 u_pwr_good_sync (
        .clk (clk),
        .d   (pwr_good),
        .q   (power_good)
    );

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    reg  [2:0] state;
    reg  [2:0] next_state;
    reg  [3:0] cycle_count;

    // READY follows 16 reset cycles and the reload, so the clamps never
    // open on unready state (reference document "Cryptographic Operations
    // are run Before Supporting Units are Ready", Solution).
    always @(*) begin
        next_state = state;
        case (state)
            OFF: begin
                if (power_good & ~freeze) begin
                    next_state = RESET;
                end
            end
            RESET: begin
                if (~power_good | freeze) begin
                    next_state = OFF;
                end else if (cycle_count == RESET_CYCLES) begin
                    next_state = RELOAD;
                end
            end
            RELOAD: begin
                if (~power_good) begin
                    next_state = SHUTDOWN;
                end else if (cycle_count == RELOAD_CYCLES) begin
                    next_state = READY;
                end
            end
            READY: begin
                if (~power_good) begin
                    next_state = SHUTDOWN;
                end else if (freeze) begin
                    next_state = FREEZE;
                end
            end
            FREEZE: begin
                if (~power_good | frozen) begin
                    next_state = SHUTDOWN;
                end else if (~freeze) begin
                    next_state = READY;
                end
            end
            SHUTDOWN: begin
                if (cycle_count == SHUTDOWN_CYCLES) begin
                    next_state = OFF;
                end
            end
            default: begin
                next_state = OFF;
            end
        endcase
    end

    always @(posedge clk) begin
        if (reset) begin
            state <= OFF;
        end else begin
            state <= next_state;
        end
    end

    always @(posedge clk) begin
        if (reset | (next_state != state)) begin
            cycle_count <= 4'd0;
        end else if (cycle_count != 4'd15) begin
            cycle_count <= cycle_count + 4'd1;
        end
    end

    // ------------------------------------------------------------------
    // Region controls
    // ------------------------------------------------------------------

    reg region_reset_hold;
    reg region_clock_on;

    // rb_ready is a register so that the slices see one clean edge, one
    // cycle after the synchronized power-good falls. Each clamp group loads
    // its own copy from ready_next in the same cycle. The reload strobe
    // comes in the second RELOAD cycle, which gives the release of the
    // region reset two cycles to reach every flop.
    assign ready_next = (next_state == READY) | (next_state == FREEZE);

    always @(posedge clk) begin
        if (reset) begin
            rb_ready          <= 1'b0;
            region_reset_hold <= 1'b1;
            region_clock_on   <= 1'b0;
            region_reload     <= 1'b0;
        end else begin
            rb_ready          <= ready_next;
            region_reset_hold <= (next_state == OFF) | (next_state == RESET) | (next_state == SHUTDOWN);
            region_clock_on   <= (next_state != OFF);
            region_reload     <= (state == RELOAD) & (cycle_count == 4'd0) & power_good;
        end
    end

    // The region is powered in test, and the tester drives its reset
    // and clock through the core reset and the scan clock.
    assign region_reset        = test_mode ? reset : region_reset_hold;
    assign region_clock_enable = region_clock_on | test_mode;

    assign freeze_request = (state == FREEZE);
    assign may_cut_rail   = (state == OFF);
    assign power_state    = state;

endmodule
