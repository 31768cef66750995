--- a/tb/tisza_rbl_tb.sv
+++ b/tb/tisza_rbl_tb.sv
@@ -2278,6 +2278,252 @@
     endtask
 
     // ------------------------------------------------------------------
+    // Run: counting where the banks reopen, and the detector threshold
+    // ------------------------------------------------------------------
+
+    string       counting_only;
+
+    function automatic bit counting_selected(input string name);
+        return counting_only == "" || counting_only == name;
+    endfunction
+
+    // Each case starts from a core reset, and a failed one also ends with
+    // one, so that a lost count stays with the case that lost it
+    task automatic counting_verdict(input string name, input int errors_before);
+        if (model.errors == errors_before) begin
+            $display("counting %s: PASS", name);
+            return;
+        end
+        $display("counting %s: FAIL, %0d errors", name, model.errors - errors_before);
+        auto_move = 0;
+        for (int c = 0; c < CHANNELS; c++) gen_mode[c] = GEN_OFF;
+        wait_cycles(20);
+        core_reset_pulse(50.0);
+        wait_ready(4000, "counting reset after a failed case");
+    endtask
+
+    // Reads at one host and extent per slice, one offered every cycle
+    task automatic counting_traffic(input int extent_base);
+        for (int c = 0; c < CHANNELS; c++) begin
+            gen_mode[c]   = GEN_FIXED;
+            gen_rate[c]   = 100;
+            gen_count[c]  = -1;
+            gen_host[c]   = c;
+            gen_extent[c] = extent_base + c;
+        end
+    endtask
+
+    // Exactly the given number of reads at one slice
+    task automatic counting_requests(input int c, input int host, input int extent, input int count);
+        int waited;
+        gen_host[c]   = host;
+        gen_extent[c] = extent;
+        gen_rate[c]   = 100;
+        gen_count[c]  = count;
+        gen_mode[c]   = GEN_FIXED;
+        waited = 0;
+        while ((gen_count[c] != 0 || host_valid_q[c]) && waited < 1000) begin
+            @(posedge clk);
+            waited++;
+        end
+        gen_mode[c]  = GEN_OFF;
+        gen_count[c] = -1;
+    endtask
+
+    // TOTAL of every slice, and COUNTER_VALUE of every counter that the
+    // model holds above 0, once the merge tables have drained
+    task automatic counting_check(input string what);
+        drain(4000, what);
+        wait_cycles(100);
+        for (int c = 0; c < CHANNELS; c++) begin
+            ring_check(c, S_TOTAL, 32'hFFFF_FFFF, model.total(c), {what, ": TOTAL"});
+            for (int index = 0; index < HOSTS * EXTENTS; index++) begin
+                if (model.counts[c][index] != 0) check_counter(c, index % HOSTS, index / HOSTS, what);
+            end
+        end
+    endtask
+
+    // Ingress released during the BIST, at a rising offset from each
+    // slice's BIST packet. The march takes about 3,860 cycles and the bank
+    // clear 256 more, so slices 0 to 4 are released in the march, 5 and 6
+    // in the bank clear and 7 after it. A slice released in the march holds
+    // a read in decode through the release cycle, and the reads behind it
+    // wait through the bank clear.
+    int          counting_release[CHANNELS] = '{1700, 2300, 2900, 3400, 3700, 3950, 4050, 4300};
+
+    task automatic counting_bist();
+        logic [31:0] value;
+        longint      bist_sent[CHANNELS];
+        int          tries;
+        fresh_counters("counting across a BIST");
+        counting_traffic(300);
+        for (int c = 0; c < CHANNELS; c++) ring_write(c, S_CONTROL, 1);
+        wait_cycles(20);
+        for (int c = 0; c < CHANNELS; c++) begin
+            ring_write(c, S_BIST, 1);
+            bist_sent[c] = ring_sent_cycle;
+            model.clear_slice_counts(c);
+        end
+
+        // Hold released at rising offsets
+        for (int c = 0; c < CHANNELS; c++) begin
+            while (cycle < bist_sent[c] + counting_release[c]) @(posedge clk);
+            ring_write(c, S_CONTROL, 0);
+            $display("counting across a BIST: slice %0d released %0d cycles after its BIST packet",
+                     c, ring_sent_cycle - bist_sent[c]);
+        end
+
+        // Traffic goes on until every BIST is done
+        for (int c = 0; c < CHANNELS; c++) begin
+            tries = 0;
+            do begin
+                ring_read(c, S_BIST, value);
+                tries++;
+            end while (!value[1] && tries < 60);
+            if (value[3:0] != 4'b1010 || value[15:8] != 0) begin
+                model.fail($sformatf("counting across a BIST: slice %0d BIST reads %h, expected done and pass", c, value));
+            end
+        end
+        wait_cycles(300);
+        counting_check("counting across a BIST");
+    endtask
+
+    // Reads offered before, during and after a core reset. Counting
+    // reopens at the end of the bank clear, 256 cycles after the reset,
+    // while ingress stays closed for CPL_LAT_MAX.
+    task automatic counting_reset();
+        fresh_counters("counting across a core reset");
+        counting_traffic(500);
+        wait_cycles(300);
+        core_reset_pulse(50.0);
+        wait_ready(4000, "counting across a core reset");
+        wait_cycles(300);
+        counting_check("counting across a core reset");
+    endtask
+
+    // A halving sweep started under traffic. The sweep visits the counter
+    // words in extent order, one a cycle at most, so reads to extents 1016
+    // to 1023 reach their banks long before it passes them and are all
+    // halved, and reads to extents 0 to 7 that start 400 cycles after the
+    // sweep find it gone. The bench cannot see the sweep pass a word, so
+    // traffic stays off an extent while the sweep may be at it. Each
+    // slice's interval is set from the time of its write, so that the
+    // eight sweeps start close together.
+    task automatic counting_halve();
+        longint start;
+        int     waited;
+        bit     busy;
+        fresh_counters("counting across halving");
+        counting_traffic(0);
+        wait_cycles(400);
+        for (int c = 0; c < CHANNELS; c++) begin
+            gen_host[c]   = (c + 1) % HOSTS;
+            gen_extent[c] = 1016 + c;
+        end
+        start = cycle + 3300;
+        for (int c = 0; c < CHANNELS; c++) ring_write(c, S_HALVE_INTERVAL, 32'(start - cycle));
+        $display("counting across halving: sweeps due from cycle %0d", start);
+        while (cycle < start + 250) @(posedge clk);
+
+        // Every read of the high extents counted before the halving
+        for (int c = 0; c < CHANNELS; c++) gen_mode[c] = GEN_OFF;
+        waited = 0;
+        do begin
+            @(posedge clk);
+            waited++;
+            busy = 0;
+            for (int c = 0; c < CHANNELS; c++) begin
+                if (host_valid_q[c] || model.pending[c].size() != 0) busy = 1;
+            end
+        end while (busy && waited < 1000);
+        if (busy) model.fail("counting across halving: reads still in the slices at the halving");
+        for (int c = 0; c < CHANNELS; c++) model.halve(c);
+        while (cycle < start + 400) @(posedge clk);
+        counting_traffic(0);
+
+        // One sweep only
+        for (int c = CHANNELS - 1; c >= 0; c--) ring_write(c, S_HALVE_INTERVAL, 0);
+        while (cycle < start + 2500) @(posedge clk);
+        counting_check("counting across halving");
+    endtask
+
+    // The detector proposes a move only when the spread is above
+    // DETECT_THRESHOLD. Slice 0 alone takes requests, so the spread is its
+    // TOTAL, and the hottest extent holds a quarter of it.
+    task automatic counting_threshold();
+        int          spare;
+        int          waited;
+        longint      spread;
+        spare = 900;
+        fresh_counters("detector threshold");
+        set_extent_log2(0);
+        ring_write(1, S_SPARE, {15'd0, 1'b1, 6'd0, spare[9:0]});
+        ring_write(NODE_TOP, T_DETECT_INTERVAL, 256);
+        for (int extent = 20; extent < 24; extent++) counting_requests(0, 0, extent, 10);
+        drain(2000, "detector threshold");
+        wait_cycles(100);
+        for (int c = 0; c < CHANNELS; c++) begin
+            ring_check(c, S_TOTAL, 32'hFFFF_FFFF, model.total(c), "detector threshold: TOTAL before the compares");
+        end
+        spread = model.total(0);
+
+        // Spread equal to the threshold
+        ring_write(NODE_TOP, T_DETECT_THRESHOLD, 32'(spread));
+        auto_move = 1;
+        ring_write(NODE_TOP, T_CONTROL, 32'h1);
+        wait_cycles(4 * 256);
+        if (model.move_active) model.fail($sformatf("detector threshold: a move with the spread %0d equal to DETECT_THRESHOLD", spread));
+        ring_check(NODE_TOP, T_STATUS, 32'h0000_2004, 32'h0, "detector threshold: no move with the spread equal to the threshold");
+
+        // One request more, to a fifth extent
+        counting_requests(0, 0, 24, 1);
+        waited = 0;
+        while (!model.move_active && waited < 3 * 256 + 400) begin
+            @(posedge clk);
+            waited++;
+        end
+        auto_move = 0;
+        ring_write(NODE_TOP, T_CONTROL, 32'h0);
+        if (!model.move_active) begin
+            model.fail($sformatf("detector threshold: no move with the spread %0d one above DETECT_THRESHOLD", spread + 1));
+            return;
+        end
+        if (model.source != 0) model.fail($sformatf("detector threshold: move from channel %0d, expected 0", model.source));
+        wait_copied(4000, "detector threshold");
+        if (model.destination != 1 || model.destination_extent != spare) begin
+            model.fail($sformatf("detector threshold: move to channel %0d extent %0d, expected channel 1 extent %0d",
+                                 model.destination, model.destination_extent, spare));
+        end
+        quick_finish();
+        drain(2000, "detector threshold");
+    endtask
+
+    task automatic run_counting();
+        int errors_before;
+        if (!$value$plusargs("case=%s", counting_only)) counting_only = "";
+        if (counting_selected("bist")) begin
+            errors_before = model.errors;
+            counting_bist();
+            counting_verdict("across a BIST", errors_before);
+        end
+        if (counting_selected("reset")) begin
+            errors_before = model.errors;
+            counting_reset();
+            counting_verdict("across a core reset", errors_before);
+        end
+        if (counting_selected("halve")) begin
+            errors_before = model.errors;
+            counting_halve();
+            counting_verdict("across halving", errors_before);
+        end
+        if (counting_selected("threshold")) begin
+            errors_before = model.errors;
+            counting_threshold();
+            counting_verdict("detector threshold", errors_before);
+        end
+    endtask
+
+    // ------------------------------------------------------------------
     // Run: copy path under gaps and backpressure
     // ------------------------------------------------------------------
 
@@ -3033,11 +3279,16 @@
             "registers":   run_registers();
             "tracker":     run_tracker();
             "counters":    run_counters();
+            "counting":    run_counting();
             "copystress":  run_copystress();
             "review":      run_review();
             default:       model.fail($sformatf("no run named %s", test_name));
         endcase
 
+        // The counting cases may follow another run, since the bench is
+        // held to twelve runs
+        if (test_name != "counting" && $test$plusargs("counting")) run_counting();
+
         wait_cycles(20);
         $display("run %s: %0d cycles, %0d ring accesses, mean ring access %0.1f ring cycles", test_name, cycle,
                  ring_accesses, ring_accesses == 0 ? 0.0 : real'(ring_cycles_total) / real'(ring_accesses));
