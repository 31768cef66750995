// ------------------------------------------------------------------
// rbl_copy_bus.v: 8:1 copy bus select and broadcast
// ------------------------------------------------------------------

module rbl_copy_bus (
    input  wire          clk,
    input  wire          reset,
    input  wire [7:0]    source_select,
    input  wire [7:0]    cbus_out_valid,
    input  wire [1023:0] cbus_out_data,
    output reg           cbus_in_valid,
    output reg  [127:0]  cbus_in_data
);

    // ------------------------------------------------------------------
    // AND-OR select
    // ------------------------------------------------------------------

    // A beat is taken only with its valid, so the bus carries zeros
    // between beats and never passes an idle slice's stale data.
    wire [7:0] beat_select = source_select & cbus_out_valid;

    reg  [127:0] merged_data;
    reg          select_valid;
    reg  [127:0] select_data;

    integer channel;

    always @(*) begin
        merged_data = 128'd0;
        for (channel = 0; channel < 8; channel = channel + 1) begin
            merged_data = merged_data
                        | (cbus_out_data[128*channel +: 128] & {128{beat_select[channel]}});
        end
    end

    // The data registers have no reset. With source_select at 0 through
    // the region reset, both stages load zeros within two cycles.
    always @(posedge clk) begin
        if (reset) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= |beat_select;
        end
        select_data <= merged_data;
    end

    // ------------------------------------------------------------------
    // Broadcast
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            cbus_in_valid <= 1'b0;
        end else begin
            cbus_in_valid <= select_valid;
        end
        cbus_in_data <= select_data;
    end

endmodule
