// ------------------------------------------------------------------
// rbl_detector.v: imbalance detector over the channel totals
// ------------------------------------------------------------------

module rbl_detector (
    input  wire         clk,
    input  wire         reset,
    input  wire         enable,
    input  wire [31:0]  interval,
    input  wire [31:0]  threshold,
    input  wire         move_idle,
    input  wire [255:0] stat_total,
    input  wire [79:0]  stat_hot_extent,
    input  wire [151:0] stat_hot_count,
    input  wire [79:0]  stat_spare_extent,
    input  wire [7:0]   stat_spare_valid,
    output reg          proposal_valid,
    output reg  [25:0]  proposal_desc
);

    // ------------------------------------------------------------------
    // Interval timer
    // ------------------------------------------------------------------

    reg  [31:0] interval_count;
    reg         interval_due;
    reg         scanning;
    reg  [3:0]  step;

    wire scan_start = enable & interval_due & ~scanning;

    // interval_due is registered to keep the 32-bit compare off the
    // counter's own path. The count restarts at 2 to make up for it, so
    // scans still start every DETECT_INTERVAL cycles.
    always @(posedge clk) begin
        if (reset | ~enable) begin
            interval_count <= 32'd0;
        end else if (scan_start) begin
            interval_count <= 32'd2;
        end else if (~interval_due) begin
            interval_count <= interval_count + 32'd1;
        end
    end

    always @(posedge clk) begin
        if (reset | ~enable | scan_start) begin
            interval_due <= 1'b0;
        end else begin
            interval_due <= (interval_count >= interval);
        end
    end

    // ------------------------------------------------------------------
    // Scan sequence
    // ------------------------------------------------------------------

    // Steps 0 to 7 sample one channel each, step 8 takes the last
    // compare, step 9 fetches the winners' extents and step 10 decides.
    always @(posedge clk) begin
        if (reset) begin
            scanning <= 1'b0;
            step     <= 4'd0;
        end else if (scan_start) begin
            scanning <= 1'b1;
            step     <= 4'd0;
        end else if (scanning) begin
            scanning <= (step != 4'd10);
            step     <= step + 4'd1;
        end
    end

    // ------------------------------------------------------------------
    // Channel sample
    // ------------------------------------------------------------------

    reg  [31:0] sample_total;
    reg  [2:0]  sample_channel;
    reg         sample_valid;

    wire [2:0]  scan_channel = step[2:0];

    always @(posedge clk) begin
        if (reset) begin
            sample_total   <= 32'd0;
            sample_channel <= 3'd0;
            sample_valid   <= 1'b0;
        end else begin
            if (scanning) begin
                sample_total   <= stat_total[32*scan_channel +: 32];
                sample_channel <= scan_channel;
            end
            sample_valid <= scanning & ~step[3];
        end
    end

    // ------------------------------------------------------------------
    // Running maximum and minimum
    // ------------------------------------------------------------------

    reg  [31:0] hot_total;
    reg  [31:0] cold_total;
    reg  [2:0]  hot_channel;
    reg  [2:0]  cold_channel;

    // Channel 0 opens the scan, and ties keep the lower channel
    wire first_sample = (sample_channel == 3'd0);
    wire new_hot      = first_sample | (sample_total > hot_total);
    wire new_cold     = first_sample | (sample_total < cold_total);

    always @(posedge clk) begin
        if (reset) begin
            hot_total    <= 32'd0;
            cold_total   <= 32'd0;
            hot_channel  <= 3'd0;
            cold_channel <= 3'd0;
        end else if (sample_valid) begin
            if (new_hot) begin
                hot_total   <= sample_total;
                hot_channel <= sample_channel;
            end
            if (new_cold) begin
                cold_total   <= sample_total;
                cold_channel <= sample_channel;
            end
        end
    end

    // ------------------------------------------------------------------
    // Candidate extents and spread
    // ------------------------------------------------------------------

    reg  [31:0] spread;
    reg  [9:0]  hot_extent;
    reg  [18:0] hot_count;
    reg  [9:0]  spare_extent;
    reg         spare_valid;

    always @(posedge clk) begin
        if (reset) begin
            spread       <= 32'd0;
            hot_extent   <= 10'd0;
            hot_count    <= 19'd0;
            spare_extent <= 10'd0;
            spare_valid  <= 1'b0;
        end else if (scanning & (step == 4'd9)) begin
            spread       <= hot_total - cold_total;
            hot_extent   <= stat_hot_extent[10*hot_channel +: 10];
            hot_count    <= stat_hot_count[19*hot_channel +: 19];
            spare_extent <= stat_spare_extent[10*cold_channel +: 10];
            spare_valid  <= stat_spare_valid[cold_channel];
        end
    end

    // ------------------------------------------------------------------
    // Proposal
    // ------------------------------------------------------------------

    // An extent whose count is not below the spread would only move the
    // imbalance to the cold channel, so it is never proposed. A count of 0
    // names an extent that a move has cleared (or a sweep has emptied),
    // which carries none of the channel's traffic.
    wire worth_moving = (spread > threshold)
                      & (hot_count != 19'd0)
                      & ({13'd0, hot_count} < spread)
                      & spare_valid;

    always @(posedge clk) begin
        if (reset | ~enable | ~move_idle) begin
            proposal_valid <= 1'b0;
        end else if (scanning & (step == 4'd10)) begin
            proposal_valid <= worth_moving;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            proposal_desc <= 26'd0;
        end else if (scanning & (step == 4'd10)) begin
            proposal_desc <= {hot_channel, cold_channel, hot_extent, spare_extent};
        end
    end

endmodule
