// ------------------------------------------------------------------
// slice_inputs.sv: forced sequencer view of slice_ready
// ------------------------------------------------------------------

// Forces the sequencer's slice_ready input to all ones while the bench
// asks for it, so that a move starts as on a stale slice_ready and the
// slices' move inputs see a descriptor while requests of an ended move
// wait. Only the own check review-slice-inputs compiles this module.
module rbl_slice_inputs;

    initial begin
        tisza_rbl_tb.slice_inputs_driver = 1'b1;
    end

    always @(tisza_rbl_tb.sequencer_ready_forced) begin
        if (tisza_rbl_tb.sequencer_ready_forced) begin
            force tisza_rbl_tb.dut.u_region.u_sequencer.slice_ready = 8'hFF;
        end else begin
            release tisza_rbl_tb.dut.u_region.u_sequencer.slice_ready;
        end
    end

endmodule
