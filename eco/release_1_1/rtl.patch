--- a/rtl/slice/rbl_counter_banks.v
+++ b/rtl/slice/rbl_counter_banks.v
@@ -71,8 +71,10 @@
     wire [ENTRIES*64-1:0] entry_increment;
 
     // A miss finds no free entry in a full table, so the table takes the
-    // access without count_ready, which keeps ready off the increment path
-    wire count_open = !clear_active && !bist_sel;
+    // access without count_ready, which keeps ready off the increment path.
+    // Counting stays closed in the BIST's release cycle, since the flush at
+    // its end would drop an increment taken then.
+    wire count_open = !clear_active && !bist_sel && !restart_clear;
 
     assign count_ready = count_open && (table_hit || !table_full);
 
