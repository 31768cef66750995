// ------------------------------------------------------------------
// rbl_slice_regs.v: slice register file
// ------------------------------------------------------------------

module rbl_slice_regs (
    input  wire        clk,
    input  wire        reset,
    input  wire [2:0]  slice_id,
    input  wire        reg_valid,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_done,
    output reg  [31:0] reg_rdata,
    output reg  [1:0]  reg_status,
    output reg         ingress_hold,
    output reg  [4:0]  extent_log2,
    output reg  [7:0]  rd_lat_min,
    output reg  [31:0] halve_interval,
    output reg  [9:0]  spare_extent,
    output reg         spare_valid,
    output reg         bist_start,
    output reg         counter_read_valid,
    output reg  [12:0] counter_read_select,
    input  wire        counter_read_done,
    input  wire [15:0] counter_read_value,
    input  wire        spare_consume,
    input  wire        slice_ready,
    input  wire        move_active,
    input  wire        is_source,
    input  wire        is_destination,
    input  wire        tracker_empty,
    input  wire [7:0]  tracker_count,
    input  wire        clearing,
    input  wire        bist_busy,
    input  wire        bist_done,
    input  wire        bist_refused,
    input  wire        bist_pass,
    input  wire [7:0]  bist_fail_map,
    input  wire        bist_refuse_pulse,
    input  wire [31:0] total,
    input  wire [9:0]  hot_extent,
    input  wire [18:0] hot_count,
    input  wire [24:0] pointer,
    input  wire        discard_pulse
);

    // ------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------

    localparam [7:0] ADDR_ID             = 8'h00;
    localparam [7:0] ADDR_CONTROL        = 8'h01;
    localparam [7:0] ADDR_STATUS         = 8'h02;
    localparam [7:0] ADDR_EXTENT_LOG2    = 8'h03;
    localparam [7:0] ADDR_RD_LAT_MIN     = 8'h04;
    localparam [7:0] ADDR_HALVE_INTERVAL = 8'h05;
    localparam [7:0] ADDR_SPARE          = 8'h06;
    localparam [7:0] ADDR_BIST           = 8'h07;
    localparam [7:0] ADDR_DISCARDS       = 8'h08;
    localparam [7:0] ADDR_TOTAL          = 8'h09;
    localparam [7:0] ADDR_HOT            = 8'h0A;
    localparam [7:0] ADDR_COUNTER_SELECT = 8'h0B;
    localparam [7:0] ADDR_COUNTER_VALUE  = 8'h0C;
    localparam [7:0] ADDR_MOVE_STATE     = 8'h0D;

    // Slice n reads 0x52420000 + n, in line with the top's 0x52420008 as
    // node 8
    localparam [31:0] ID_VALUE = 32'h52420000;

    localparam [1:0] STATUS_DONE     = 2'd0;
    localparam [1:0] STATUS_REFUSED  = 2'd1;
    localparam [1:0] STATUS_NO_REG   = 2'd2;

    localparam [4:0] EXTENT_LOG2_MAX = 5'd24;

    // ------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------

    wire known     = (reg_addr <= ADDR_MOVE_STATE);
    wire read_only = (reg_addr == ADDR_ID) || (reg_addr == ADDR_STATUS)
                  || (reg_addr == ADDR_TOTAL) || (reg_addr == ADDR_HOT)
                  || (reg_addr == ADDR_COUNTER_VALUE) || (reg_addr == ADDR_MOVE_STATE);

    // An extent size above 24 is refused like a write to a read-only register
    wire bad_extent_log2 = (reg_addr == ADDR_EXTENT_LOG2)
                        && (reg_wdata[4:0] > EXTENT_LOG2_MAX || reg_wdata[31:5] != 27'd0);
    wire refuse          = reg_write && (read_only || bad_extent_log2);
    wire write           = reg_valid && reg_write && known && !refuse;

    // ------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            ingress_hold   <= 1'b0;
            extent_log2    <= EXTENT_LOG2_MAX;
            rd_lat_min     <= 8'd32;
            halve_interval <= 32'd0;
            spare_extent   <= 10'd0;
            spare_valid    <= 1'b0;
        end else begin
            if (write && reg_addr == ADDR_CONTROL) begin
                ingress_hold <= reg_wdata[0];
            end
            if (write && reg_addr == ADDR_EXTENT_LOG2) begin
                extent_log2 <= reg_wdata[4:0];
            end
            if (write && reg_addr == ADDR_RD_LAT_MIN) begin
                rd_lat_min <= reg_wdata[7:0];
            end
            if (write && reg_addr == ADDR_HALVE_INTERVAL) begin
                halve_interval <= reg_wdata;
            end
            if (write && reg_addr == ADDR_SPARE) begin
                spare_extent <= reg_wdata[9:0];
                spare_valid  <= reg_wdata[16];
            end else if (spare_consume) begin
                spare_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Commands and counters
    // ------------------------------------------------------------------

    reg [15:0] discards;
    reg [15:0] counter_value;
    reg        counter_valid;

    always @(posedge clk) begin
        if (reset) begin
            bist_start          <= 1'b0;
            counter_read_valid  <= 1'b0;
            counter_read_select <= 13'd0;
            counter_value       <= 16'd0;
            counter_valid       <= 1'b0;
            discards            <= 16'd0;
        end else begin
            bist_start         <= write && (reg_addr == ADDR_BIST);
            counter_read_valid <= write && (reg_addr == ADDR_COUNTER_SELECT);
            if (write && reg_addr == ADDR_COUNTER_SELECT) begin
                counter_read_select <= reg_wdata[12:0];
                counter_valid       <= 1'b0;
            end else if (counter_read_done) begin
                counter_value <= counter_read_value;
                counter_valid <= 1'b1;
            end
            if (write && reg_addr == ADDR_DISCARDS) begin
                discards <= 16'd0;
            end else if (discard_pulse && discards != 16'hffff) begin
                discards <= discards + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------

    reg [31:0] read_data;

    always @* begin
        case (reg_addr)
            ADDR_ID:             read_data = {ID_VALUE[31:3], slice_id};
            ADDR_CONTROL:        read_data = {31'd0, ingress_hold};
            ADDR_STATUS:         read_data = {16'd0, tracker_count, 1'b0, bist_busy, clearing, tracker_empty,
                                              is_destination, is_source, move_active, slice_ready};
            ADDR_EXTENT_LOG2:    read_data = {27'd0, extent_log2};
            ADDR_RD_LAT_MIN:     read_data = {24'd0, rd_lat_min};
            ADDR_HALVE_INTERVAL: read_data = halve_interval;
            ADDR_SPARE:          read_data = {15'd0, spare_valid, 6'd0, spare_extent};
            ADDR_BIST:           read_data = {16'd0, bist_fail_map, 4'd0, bist_pass, bist_refused, bist_done, bist_busy};
            ADDR_DISCARDS:       read_data = {16'd0, discards};
            ADDR_TOTAL:          read_data = total;
            ADDR_HOT:            read_data = {3'd0, hot_count, hot_extent};
            ADDR_COUNTER_SELECT: read_data = {19'd0, counter_read_select};
            ADDR_COUNTER_VALUE:  read_data = {counter_valid, 15'd0, counter_value};
            ADDR_MOVE_STATE:     read_data = {7'd0, pointer};
            default:             read_data = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------

    // Every access answers three cycles after reg_valid. A BIST start is
    // answered from the refused bit that rbl_bist sets in the cycle after
    // bist_start, or from a refuse pulse in either of those two cycles.
    reg        first_valid;
    reg        first_bist;
    reg [1:0]  first_status;
    reg [31:0] first_data;
    reg        second_valid;
    reg        second_bist;
    reg [1:0]  second_status;
    reg [31:0] second_data;

    always @(posedge clk) begin
        if (reset) begin
            first_valid  <= 1'b0;
            first_bist   <= 1'b0;
            second_valid <= 1'b0;
            second_bist  <= 1'b0;
            reg_done     <= 1'b0;
        end else begin
            first_valid  <= reg_valid;
            first_bist   <= write && (reg_addr == ADDR_BIST);
            second_valid <= first_valid;
            second_bist  <= first_bist;
            reg_done     <= second_valid;
        end
        if (reg_valid) begin
            first_status <= !known ? STATUS_NO_REG : refuse ? STATUS_REFUSED : STATUS_DONE;
            first_data   <= reg_write ? reg_wdata : read_data;
        end
        if (first_valid) begin
            second_status <= (first_bist && bist_refuse_pulse) ? STATUS_REFUSED : first_status;
            second_data   <= first_data;
        end
        if (second_valid) begin
            reg_rdata  <= second_data;
            reg_status <= (second_bist && (bist_refused || bist_refuse_pulse)) ? STATUS_REFUSED : second_status;
        end
    end

endmodule
