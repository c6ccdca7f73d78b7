--- a/rtl/mru_resync.sv
+++ b/rtl/mru_resync.sv
@@ -68,6 +68,7 @@
   logic [ENTRIES-1:0]        mark_hit;
   logic [ENTRIES-1:0]        retire_hit;
   logic [ENTRIES-1:0]        done_hit;
+  logic [ENTRIES-1:0]        port_hit;         // a done for the entry is on the port
   logic [ENTRIES-1:0]        word_hit;         // entry lies in the word being requested
   logic [ENTRIES-1:0]        watched;          // entry handed to the copy engine
   logic                      table_full;
@@ -171,8 +172,10 @@
   end
 
   // TABLE MATCHES
-  // Reports count only once the copy engine holds the region, since the copy starts later and
-  // covers every line written before it.
+  // Reports and dones count only once the copy engine holds the region, since the copy starts
+  // later and covers every line written before it. A done still on the port already holds back
+  // the entry's pass flop, because the release acts a cycle after the pass and the done would
+  // reach the table only in that cycle. The port comparison feeds nothing but those flops.
   always_comb begin
     for (int entry = 0; entry < ENTRIES; entry++) begin
       watched[entry]    = entry_valid_q[entry] && !(rgn_valid_q && rgn_entry_q[entry]);
@@ -180,12 +183,14 @@
                        && (entry_region_q[entry] == mark_report_region);
       retire_hit[entry] = retire_report_valid && watched[entry]
                        && (entry_region_q[entry] == retire_report_region);
-      done_hit[entry]   = done_valid_q && entry_valid_q[entry]
+      done_hit[entry]   = done_valid_q && watched[entry]
                        && (entry_region_q[entry] == done_number_q);
+      port_hit[entry]   = mesh_rgn_done_valid && entry_valid_q[entry]
+                       && (entry_region_q[entry] == mesh_rgn_done_number);
       word_hit[entry]   = entry_valid_q[entry] && (entry_region_q[entry][16:6] == flight_index_q[0]);
       reached[entry]    = renewed_q[entry] ? head_reached_q : kept_reached_q[entry];
       due[entry]        = entry_valid_q[entry] && entry_done_q[entry] && reached[entry];
-      passing[entry]    = due[entry] && !done_hit[entry];
+      passing[entry]    = due[entry] && !done_hit[entry] && !port_hit[entry];
       releasable[entry] = entry_valid_q[entry] && entry_done_q[entry] && entry_passed_q[entry];
     end
   end
