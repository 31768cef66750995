--- a/model/macros/fakeram7_128x64.v
+++ b/model/macros/fakeram7_128x64.v
@@ -13,13 +13,185 @@
 
     reg [63:0] mem [0:127];
 
+    // ------------------------------------------------------------------
+    // Planted fault
+    // ------------------------------------------------------------------
+
+    // Simulation only, and off unless +sram_fault or a line of the file
+    // named by +sram_fault_list gives a kind and a path that this
+    // instance's path contains, name by name
+    localparam FAULT_NONE   = 0;
+    localparam FAULT_STUCK0 = 1;
+    localparam FAULT_STUCK1 = 2;
+    localparam FAULT_RISE   = 3;
+    localparam FAULT_FALL   = 4;
+    localparam FAULT_ALIAS  = 5;
+    localparam FAULT_MULTI  = 6;
+    localparam FAULT_FLIP   = 7;
+    localparam FAULT_FORCE  = 8;
+
+    localparam WORDS = 128;
+    localparam BITS  = 64;
+
+    integer fault_kind;
+    integer fault_word;
+    integer fault_bit;
+    integer fault_other;
+
+    // With +bist_faults a planted fault waits until the bench sets
+    // sram_faults_armed in its reference package, so that the run can march
+    // the fault-free SRAMs first. The flag is read from the package because
+    // these models also run under netlists and other benches.
+    bit     fault_held;
+
+    // Escapes, spaces and the u_ prefixes of instance names are dropped
+    // before the compare, so that one name matches in the RTL and in a
+    // netlist, where flattening can add a prefix of its own
+    function automatic string plain_path(input string path);
+        string plain;
+        bit    name_start;
+        plain      = ".";
+        name_start = 1;
+        for (int i = 0; i < path.len(); i++) begin
+            if (path[i] == "\\" || path[i] == " ") continue;
+            if (name_start && i + 1 < path.len() && path.substr(i, i + 1) == "u_") begin
+                i++;
+                continue;
+            end
+            name_start = (path[i] == ".");
+            plain      = {plain, path.substr(i, i)};
+        end
+        return {plain, "."};
+    endfunction
+
+    function automatic bit path_holds(input string path, input string part);
+        for (int i = 0; i + part.len() <= path.len(); i++) begin
+            if (path.substr(i, i + part.len() - 1) == part) return 1;
+        end
+        return 0;
+    endfunction
+
+    task automatic plant(input string own, input string kind, input string at,
+                         input integer word, input integer bit_index, input integer other);
+        integer code;
+        case (kind)
+            "stuck0":        code = FAULT_STUCK0;
+            "stuck1":        code = FAULT_STUCK1;
+            "no_rise":       code = FAULT_RISE;
+            "no_fall":       code = FAULT_FALL;
+            "decoder_alias": code = FAULT_ALIAS;
+            "decoder_multi": code = FAULT_MULTI;
+            "couple_flip":   code = FAULT_FLIP;
+            "couple_force":  code = FAULT_FORCE;
+            default:         $fatal(1, "sram fault: unknown kind '%s'", kind);
+        endcase
+        if (at.len() == 0) begin
+            $fatal(1, "sram fault: %s names no instance", kind);
+        end
+        if (path_holds(plain_path(own), plain_path(at))) begin
+            if (word < 0 || word >= WORDS || other < 0 || other >= WORDS || bit_index < 0 || bit_index >= BITS) begin
+                $fatal(1, "sram fault: %s at word %0d bit %0d other %0d lies outside the %0d words of %0d bits of %s",
+                       kind, word, bit_index, other, WORDS, BITS, own);
+            end
+            if (code >= FAULT_ALIAS && other == word) begin
+                $fatal(1, "sram fault: %s needs two different words, both are %0d", kind, word);
+            end
+            fault_kind  = code;
+            fault_word  = word;
+            fault_bit   = bit_index;
+            fault_other = other;
+            $display("sram fault: %s in %s, word %0d bit %0d other %0d%s", kind, own, word, bit_index, other,
+                     fault_held ? ", held until armed" : "");
+        end
+    endtask
+
+    task automatic read_plusargs(input string own);
+        string  kind;
+        string  at;
+        string  list;
+        string  line;
+        integer word;
+        integer bit_index;
+        integer other;
+        integer file;
+
+        // One fault from its own plusargs
+        if ($value$plusargs("sram_fault=%s", kind)) begin
+            at        = "";
+            word      = 0;
+            bit_index = 0;
+            other     = 0;
+            void'($value$plusargs("sram_fault_at=%s", at));
+            void'($value$plusargs("sram_fault_word=%d", word));
+            void'($value$plusargs("sram_fault_bit=%d", bit_index));
+            void'($value$plusargs("sram_fault_other=%d", other));
+            plant(own, kind, at, word, bit_index, other);
+        end
+
+        // Several, one a line: kind, path, word, bit, other word
+        if ($value$plusargs("sram_fault_list=%s", list)) begin
+            file = $fopen(list, "r");
+            if (file == 0) $fatal(1, "sram fault: cannot read %s", list);
+            while ($fgets(line, file) > 0) begin
+                word      = 0;
+                bit_index = 0;
+                other     = 0;
+                if ($sscanf(line, "%s %s %d %d %d", kind, at, word, bit_index, other) >= 2 && kind.substr(0, 0) != "#") begin
+                    plant(own, kind, at, word, bit_index, other);
+                end
+            end
+            $fclose(file);
+        end
+    endtask
+
+    initial begin
+        fault_kind  = FAULT_NONE;
+        fault_word  = 0;
+        fault_bit   = 0;
+        fault_other = 0;
+        fault_held  = $test$plusargs("bist_faults");
+        read_plusargs($sformatf("%m"));
+    end
+
+    // ------------------------------------------------------------------
+    // Access
+    // ------------------------------------------------------------------
+
+    integer access_kind;
+    integer access_row;
+
+    // A decoder alias sends its address to the other word
+    function automatic integer row_of(input [6:0] address);
+        row_of = (access_kind == FAULT_ALIAS && address == fault_word) ? fault_other : address;
+    endfunction
+
+    function automatic [BITS-1:0] read_row(input integer row);
+        read_row = mem[row];
+        if (row == fault_word && access_kind == FAULT_STUCK0) read_row[fault_bit] = 1'b0;
+        if (row == fault_word && access_kind == FAULT_STUCK1) read_row[fault_bit] = 1'b1;
+    endfunction
+
+    function automatic [BITS-1:0] written_row(input integer row, input [BITS-1:0] data);
+        written_row = data;
+        if (row == fault_word && access_kind == FAULT_RISE && mem[row][fault_bit] == 1'b0) written_row[fault_bit] = 1'b0;
+        if (row == fault_word && access_kind == FAULT_FALL && mem[row][fault_bit] == 1'b1) written_row[fault_bit] = 1'b1;
+    endfunction
+
     // Read returns the old word on a write
     always @(posedge clk) begin
         if (ce_in) begin
+            access_kind = (fault_held && !rbl_ref_pkg::sram_faults_armed) ? FAULT_NONE : fault_kind;
+            access_row  = row_of(addr_in);
             if (we_in) begin
-                mem[addr_in] <= wd_in;
+                mem[access_row] <= written_row(access_row, wd_in);
+                if (access_kind == FAULT_MULTI && access_row == fault_word) begin
+                    mem[fault_other] <= wd_in;
+                end
+                if (access_kind >= FAULT_FLIP && access_row == fault_word && mem[access_row][fault_bit] != wd_in[fault_bit]) begin
+                    mem[fault_other][fault_bit] <= (access_kind == FAULT_FLIP) ? !mem[fault_other][fault_bit] : wd_in[fault_bit];
+                end
             end
-            rd_out <= mem[addr_in];
+            rd_out <= read_row(access_row);
         end
     end
 
--- a/model/macros/fakeram_256x128.v
+++ b/model/macros/fakeram_256x128.v
@@ -13,13 +13,185 @@
 
     reg [127:0] mem [0:255];
 
+    // ------------------------------------------------------------------
+    // Planted fault
+    // ------------------------------------------------------------------
+
+    // Simulation only, and off unless +sram_fault or a line of the file
+    // named by +sram_fault_list gives a kind and a path that this
+    // instance's path contains, name by name
+    localparam FAULT_NONE   = 0;
+    localparam FAULT_STUCK0 = 1;
+    localparam FAULT_STUCK1 = 2;
+    localparam FAULT_RISE   = 3;
+    localparam FAULT_FALL   = 4;
+    localparam FAULT_ALIAS  = 5;
+    localparam FAULT_MULTI  = 6;
+    localparam FAULT_FLIP   = 7;
+    localparam FAULT_FORCE  = 8;
+
+    localparam WORDS = 256;
+    localparam BITS  = 128;
+
+    integer fault_kind;
+    integer fault_word;
+    integer fault_bit;
+    integer fault_other;
+
+    // With +bist_faults a planted fault waits until the bench sets
+    // sram_faults_armed in its reference package, so that the run can march
+    // the fault-free SRAMs first. The flag is read from the package because
+    // these models also run under netlists and other benches.
+    bit     fault_held;
+
+    // Escapes, spaces and the u_ prefixes of instance names are dropped
+    // before the compare, so that one name matches in the RTL and in a
+    // netlist, where flattening can add a prefix of its own
+    function automatic string plain_path(input string path);
+        string plain;
+        bit    name_start;
+        plain      = ".";
+        name_start = 1;
+        for (int i = 0; i < path.len(); i++) begin
+            if (path[i] == "\\" || path[i] == " ") continue;
+            if (name_start && i + 1 < path.len() && path.substr(i, i + 1) == "u_") begin
+                i++;
+                continue;
+            end
+            name_start = (path[i] == ".");
+            plain      = {plain, path.substr(i, i)};
+        end
+        return {plain, "."};
+    endfunction
+
+    function automatic bit path_holds(input string path, input string part);
+        for (int i = 0; i + part.len() <= path.len(); i++) begin
+            if (path.substr(i, i + part.len() - 1) == part) return 1;
+        end
+        return 0;
+    endfunction
+
+    task automatic plant(input string own, input string kind, input string at,
+                         input integer word, input integer bit_index, input integer other);
+        integer code;
+        case (kind)
+            "stuck0":        code = FAULT_STUCK0;
+            "stuck1":        code = FAULT_STUCK1;
+            "no_rise":       code = FAULT_RISE;
+            "no_fall":       code = FAULT_FALL;
+            "decoder_alias": code = FAULT_ALIAS;
+            "decoder_multi": code = FAULT_MULTI;
+            "couple_flip":   code = FAULT_FLIP;
+            "couple_force":  code = FAULT_FORCE;
+            default:         $fatal(1, "sram fault: unknown kind '%s'", kind);
+        endcase
+        if (at.len() == 0) begin
+            $fatal(1, "sram fault: %s names no instance", kind);
+        end
+        if (path_holds(plain_path(own), plain_path(at))) begin
+            if (word < 0 || word >= WORDS || other < 0 || other >= WORDS || bit_index < 0 || bit_index >= BITS) begin
+                $fatal(1, "sram fault: %s at word %0d bit %0d other %0d lies outside the %0d words of %0d bits of %s",
+                       kind, word, bit_index, other, WORDS, BITS, own);
+            end
+            if (code >= FAULT_ALIAS && other == word) begin
+                $fatal(1, "sram fault: %s needs two different words, both are %0d", kind, word);
+            end
+            fault_kind  = code;
+            fault_word  = word;
+            fault_bit   = bit_index;
+            fault_other = other;
+            $display("sram fault: %s in %s, word %0d bit %0d other %0d%s", kind, own, word, bit_index, other,
+                     fault_held ? ", held until armed" : "");
+        end
+    endtask
+
+    task automatic read_plusargs(input string own);
+        string  kind;
+        string  at;
+        string  list;
+        string  line;
+        integer word;
+        integer bit_index;
+        integer other;
+        integer file;
+
+        // One fault from its own plusargs
+        if ($value$plusargs("sram_fault=%s", kind)) begin
+            at        = "";
+            word      = 0;
+            bit_index = 0;
+            other     = 0;
+            void'($value$plusargs("sram_fault_at=%s", at));
+            void'($value$plusargs("sram_fault_word=%d", word));
+            void'($value$plusargs("sram_fault_bit=%d", bit_index));
+            void'($value$plusargs("sram_fault_other=%d", other));
+            plant(own, kind, at, word, bit_index, other);
+        end
+
+        // Several, one a line: kind, path, word, bit, other word
+        if ($value$plusargs("sram_fault_list=%s", list)) begin
+            file = $fopen(list, "r");
+            if (file == 0) $fatal(1, "sram fault: cannot read %s", list);
+            while ($fgets(line, file) > 0) begin
+                word      = 0;
+                bit_index = 0;
+                other     = 0;
+                if ($sscanf(line, "%s %s %d %d %d", kind, at, word, bit_index, other) >= 2 && kind.substr(0, 0) != "#") begin
+                    plant(own, kind, at, word, bit_index, other);
+                end
+            end
+            $fclose(file);
+        end
+    endtask
+
+    initial begin
+        fault_kind  = FAULT_NONE;
+        fault_word  = 0;
+        fault_bit   = 0;
+        fault_other = 0;
+        fault_held  = $test$plusargs("bist_faults");
+        read_plusargs($sformatf("%m"));
+    end
+
+    // ------------------------------------------------------------------
+    // Access
+    // ------------------------------------------------------------------
+
+    integer access_kind;
+    integer access_row;
+
+    // A decoder alias sends its address to the other word
+    function automatic integer row_of(input [7:0] address);
+        row_of = (access_kind == FAULT_ALIAS && address == fault_word) ? fault_other : address;
+    endfunction
+
+    function automatic [BITS-1:0] read_row(input integer row);
+        read_row = mem[row];
+        if (row == fault_word && access_kind == FAULT_STUCK0) read_row[fault_bit] = 1'b0;
+        if (row == fault_word && access_kind == FAULT_STUCK1) read_row[fault_bit] = 1'b1;
+    endfunction
+
+    function automatic [BITS-1:0] written_row(input integer row, input [BITS-1:0] data);
+        written_row = data;
+        if (row == fault_word && access_kind == FAULT_RISE && mem[row][fault_bit] == 1'b0) written_row[fault_bit] = 1'b0;
+        if (row == fault_word && access_kind == FAULT_FALL && mem[row][fault_bit] == 1'b1) written_row[fault_bit] = 1'b1;
+    endfunction
+
     // Read returns the old word on a write
     always @(posedge clk) begin
         if (ce_in) begin
+            access_kind = (fault_held && !rbl_ref_pkg::sram_faults_armed) ? FAULT_NONE : fault_kind;
+            access_row  = row_of(addr_in);
             if (we_in) begin
-                mem[addr_in] <= wd_in;
+                mem[access_row] <= written_row(access_row, wd_in);
+                if (access_kind == FAULT_MULTI && access_row == fault_word) begin
+                    mem[fault_other] <= wd_in;
+                end
+                if (access_kind >= FAULT_FLIP && access_row == fault_word && mem[access_row][fault_bit] != wd_in[fault_bit]) begin
+                    mem[fault_other][fault_bit] <= (access_kind == FAULT_FLIP) ? !mem[fault_other][fault_bit] : wd_in[fault_bit];
+                end
             end
-            rd_out <= mem[addr_in];
+            rd_out <= read_row(access_row);
         end
     end
 
--- a/model/rbl_ref_pkg.sv
+++ b/model/rbl_ref_pkg.sv
@@ -27,6 +27,14 @@
     localparam longint POINTER_SLACK = 64;
 
     // ------------------------------------------------------------------
+    // Planted SRAM faults
+    // ------------------------------------------------------------------
+
+    // Faults planted with +bist_faults act in the SRAM models only once the
+    // bench sets this
+    bit sram_faults_armed = 1'b0;
+
+    // ------------------------------------------------------------------
     // Hashing of location contents
     // ------------------------------------------------------------------
 
--- a/tb/tisza_rbl_tb.sv
+++ b/tb/tisza_rbl_tb.sv
@@ -1681,6 +1681,120 @@
         drain(3000, "after bist");
         wait_cycles(100);
         for (int c = 0; c < CHANNELS; c++) ring_check(c, S_TOTAL, 32'hFFFF_FFFF, model.total(c), "total after bist traffic");
+
+        // Planted faults after the clean march, from a core reset
+        if ($test$plusargs("bist_faults")) begin
+            fresh_counters("bist faults");
+            run_bist_faults();
+        end
+    endtask
+
+    // ------------------------------------------------------------------
+    // Run: memory BIST with planted SRAM faults
+    // ------------------------------------------------------------------
+
+    // The SRAM models plant the faults that +sram_fault and its companions,
+    // or the lines of the file named by +sram_fault_list, give by instance
+    // path. Each path is mapped here to its slice and to its bit of the
+    // failing-macro field (banks 0 to 3, then the low and high SRAMs of
+    // buffer 0 and of buffer 1). With +bist_faults the models hold the
+    // faults back until this run arms them, and the bist run calls it after
+    // its own fault-free march.
+    logic [7:0] fault_expected[CHANNELS];
+    string      fault_planted[CHANNELS];
+
+    function automatic int path_find(input string path, input string part);
+        for (int i = 0; i + part.len() <= path.len(); i++) begin
+            if (path.substr(i, i + part.len() - 1) == part) return i;
+        end
+        return -1;
+    endfunction
+
+    function automatic int digit_after(input string path, input string part);
+        int at;
+        at = path_find(path, part) + part.len();
+        if (at < part.len() || at >= path.len() || path[at] < "0" || path[at] > "9") return -1;
+        return path[at] - "0";
+    endfunction
+
+    task automatic expect_fault(input string kind, input string path);
+        int slice;
+        int buffer;
+        int macro;
+        slice  = digit_after(path, "u_slice");
+        buffer = digit_after(path, "u_buffer");
+        macro  = -1;
+        if (path_find(path, "g_bank[") >= 0) macro = digit_after(path, "g_bank[");
+        else if (buffer >= 0 && path_find(path, "u_low") >= 0) macro = 4 + 2 * buffer;
+        else if (buffer >= 0 && path_find(path, "u_high") >= 0) macro = 5 + 2 * buffer;
+        if (slice < 0 || slice >= CHANNELS || macro < 0 || macro > 7) begin
+            model.fail($sformatf("bist faults: %s at '%s' names no SRAM of a slice", kind, path));
+        end else begin
+            fault_expected[slice][macro] = 1'b1;
+            fault_planted[slice]         = {fault_planted[slice], " ", kind, " in SRAM ", $sformatf("%0d", macro)};
+        end
+    endtask
+
+    task automatic read_faults();
+        string kind;
+        string path;
+        string list;
+        string line;
+        int    file;
+        for (int c = 0; c < CHANNELS; c++) begin
+            fault_expected[c] = 8'd0;
+            fault_planted[c]  = "";
+        end
+        if ($value$plusargs("sram_fault=%s", kind)) begin
+            path = "";
+            void'($value$plusargs("sram_fault_at=%s", path));
+            expect_fault(kind, path);
+        end
+        if ($value$plusargs("sram_fault_list=%s", list)) begin
+            file = $fopen(list, "r");
+            if (file == 0) begin
+                model.fail($sformatf("bist faults: cannot read %s", list));
+                return;
+            end
+            while ($fgets(line, file) > 0) begin
+                if ($sscanf(line, "%s %s", kind, path) == 2 && kind.substr(0, 0) != "#") expect_fault(kind, path);
+            end
+            $fclose(file);
+        end
+    endtask
+
+    // Every slice marches at once, and each must end done, with pass only
+    // where nothing is planted and with exactly its planted SRAMs failing
+    task automatic run_bist_faults();
+        logic [31:0] value;
+        logic [3:0]  flags;
+        string       result;
+        int          tries;
+        read_faults();
+        if ($test$plusargs("bist_faults")) $display("bist faults: held faults armed at cycle %0d", cycle);
+        sram_faults_armed = 1'b1;
+        for (int c = 0; c < CHANNELS; c++) ring_write(c, S_CONTROL, 1);
+        for (int c = 0; c < CHANNELS; c++) begin
+            ring_check(c, S_STATUS, 32'h13, 32'h11, "bist faults: ready, tracker empty before bist");
+            ring_write(c, S_BIST, 1);
+        end
+        for (int c = 0; c < CHANNELS; c++) begin
+            tries = 0;
+            do begin
+                ring_read(c, S_BIST, value);
+                tries++;
+            end while (!value[1] && tries < 400);
+            flags  = {fault_expected[c] == 8'd0, 3'b010};
+            result = flags[3] ? "done and pass" : "done without pass";
+            $display("bist faults: slice %0d reads %h, failing SRAMs %b, planted%s", c, value, value[15:8],
+                     fault_planted[c] == "" ? " none" : fault_planted[c]);
+            if (value[3:0] !== flags || value[15:8] !== fault_expected[c]) begin
+                model.fail($sformatf("bist faults: slice %0d reads %h, expected %s and failing SRAMs %b",
+                                     c, value, result, fault_expected[c]));
+            end
+        end
+        for (int c = 0; c < CHANNELS; c++) ring_write(c, S_CONTROL, 0);
+        wait_ready(2000, "after bist faults");
     endtask
 
     // ------------------------------------------------------------------
@@ -3022,11 +3136,17 @@
         $display("run %s seed %0d clk %0.3f ns ring_clk %0.3f ns phase %0.2f ns", test_name, seed,
                  clk_period, ring_period, ring_phase);
 
+        // Held faults are armed by the bist runs alone
+        if ($test$plusargs("bist_faults") && test_name != "bist" && test_name != "bist_faults") begin
+            model.fail($sformatf("+bist_faults has no effect on run %s", test_name));
+        end
+
         case (test_name)
             "workload":    run_workload();
             "hazards":     run_hazards();
             "power":       run_power();
             "bist":        run_bist();
+            "bist_faults": run_bist_faults();
             "aligned":     run_aligned();
             "detector":    run_detector();
             "resets":      run_resets();
--- /dev/null
+++ b/tb/sram_faults.txt
@@ -0,0 +1,13 @@
+# ------------------------------------------------------------------
+# sram_faults.txt: SRAM faults of the bist_faults run
+# ------------------------------------------------------------------
+
+# kind          instance                                 word  bit  other
+couple_force    u_slice0.u_counter_banks.g_bank[2]        255  100      0
+decoder_multi   u_slice1.u_copy_engine.u_buffer1.u_high   127    0      0
+stuck0          u_slice2.u_counter_banks.g_bank[1]        200   77      0
+stuck1          u_slice3.u_copy_engine.u_buffer0.u_high     5   63      0
+no_rise         u_slice4.u_counter_banks.g_bank[3]        255    0      0
+no_fall         u_slice5.u_copy_engine.u_buffer1.u_low      0   31      0
+decoder_alias   u_slice6.u_counter_banks.g_bank[0]          0    0     64
+couple_flip     u_slice7.u_copy_engine.u_buffer0.u_low     17    9    100
