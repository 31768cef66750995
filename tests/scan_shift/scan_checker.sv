// ------------------------------------------------------------------
// scan_checker.sv: scan chain flush and length measurement
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_checker #(
    parameter int CHAINS     = 2,
    parameter int MAX_CYCLES = 16384,
    parameter int EXTRA      = 256,
    parameter int WINDOW     = 64
) (
    output logic              shift_clk,
    output logic [CHAINS-1:0] scan_in,
    input  wire  [CHAINS-1:0] scan_out
);

    // 100 MHz shift clock
    localparam real PERIOD = 10.0;

    logic [CHAINS-1:0] pattern  [0:MAX_CYCLES-1];
    logic [CHAINS-1:0] observed [0:MAX_CYCLES-1];
    int                length   [CHAINS];
    int                inverting[CHAINS];
    int                cycles;
    int                failures;

    // xorshift32, one stream a chain
    function automatic logic [31:0] next_state(input logic [31:0] state);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    // Delay and polarity at which the last WINDOW samples repeat the
    // pattern, or -1 where they repeat it at no delay
    function automatic int measure(input int chain, output bit inverted);
        for (int delay = 1; delay + WINDOW <= cycles; delay++) begin
            for (int polarity = 0; polarity < 2; polarity++) begin
                bit same;
                same = 1'b1;
                for (int index = cycles - WINDOW; index < cycles && same; index++) begin
                    if (observed[index][chain] !== (pattern[index - delay][chain] ^ polarity[0])) begin
                        same = 1'b0;
                    end
                end
                if (same) begin
                    inverted = polarity[0];
                    return delay;
                end
            end
        end
        inverted = 1'b0;
        return -1;
    endfunction

    initial begin
        int  longest;
        int  delay;
        bit  inverted;
        bit  expected_inversion;
        int  mismatches;
        int  unknown;

        shift_clk = 1'b0;
        scan_in   = '0;
        failures  = 0;

        // Lengths from the chain order files
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain])) begin
                $error("SCAN-SHIFT FAIL: no length given for chain %0d", chain);
                $finish;
            end
            if (!$value$plusargs($sformatf("invert%0d=%%d", chain), inverting[chain])) begin
                $error("SCAN-SHIFT FAIL: no link polarity given for chain %0d", chain);
                $finish;
            end
            if (length[chain] > longest) longest = length[chain];
        end
        cycles = longest + EXTRA;
        if (cycles > MAX_CYCLES) begin
            $error("SCAN-SHIFT FAIL: %0d shift cycles exceed the checker's %0d", cycles, MAX_CYCLES);
            $finish;
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            logic [31:0] state;
            state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
            for (int index = 0; index < cycles; index++) begin
                state                 = next_state(state);
                pattern[index][chain] = state[16];
            end
        end

        // Shift: sample and drive a quarter period ahead of each rising edge
        #(PERIOD);
        for (int index = 0; index < cycles; index++) begin
            observed[index] = scan_out;
            scan_in         = pattern[index];
            #(PERIOD / 4.0);
            shift_clk = 1'b1;
            #(PERIOD / 2.0);
            shift_clk = 1'b0;
            #(PERIOD / 4.0);
        end

        // Where every link inverts, as through QN, an odd chain inverts
        $display("chain  shifts  expected  measured  inverted  result");
        for (int chain = 0; chain < CHAINS; chain++) begin
            string verdict;
            expected_inversion = inverting[chain] && (length[chain] % 2);
            delay              = measure(chain, inverted);
            mismatches         = 0;
            unknown            = 0;
            if (delay > 0) begin
                for (int index = delay; index < cycles; index++) begin
                    if ($isunknown(observed[index][chain])) begin
                        unknown++;
                    end else if (observed[index][chain] !== (pattern[index - delay][chain] ^ inverted)) begin
                        mismatches++;
                    end
                end
            end
            if (delay < 0) begin
                verdict = "FAIL (pattern not seen)";
            end else if (delay != length[chain]) begin
                verdict = "FAIL (length)";
            end else if (inverted != expected_inversion) begin
                verdict = "FAIL (polarity)";
            end else if (mismatches > 0 || unknown > 0) begin
                verdict = $sformatf("FAIL (%0d wrong, %0d unknown bits)", mismatches, unknown);
            end else begin
                verdict = "PASS";
            end
            if (verdict != "PASS") failures++;
            $display("%5d  %6d  %8d  %8s  %8s  %s", chain, cycles, length[chain],
                     delay < 0 ? "none" : $sformatf("%0d", delay), delay < 0 ? "-" : (inverted ? "yes" : "no"), verdict);
        end

        if (failures == 0) begin
            $display("SCAN-SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
        end else begin
            $error("SCAN-SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
        end
        $finish;
    end

endmodule
