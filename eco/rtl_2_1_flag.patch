Release 2.1: a flagged region is kept dirty through a LOG_CLEAR. The walker released a
flagged table entry with no request to the log, trusting the region's bit to be still
set, but a LOG_CLEAR during the copy had swept it to 0, so a region written while the
engine held it was never streamed again. The release now requests the log for every
entry: a clean entry clears its region's bit as before, and a flagged one sets it, with
the new clear_set beside clear_region. The set goes through the same read-modify-write,
waits for clear_ready like a clear and holds off the scan and the mark walkers in the
same way, and it leaves the bank's mark filter as it is, because it clears no bit.

--- a/rtl/sunward_mru.sv
+++ b/rtl/sunward_mru.sv
@@ -170,6 +170,7 @@
   logic                            clear_valid;
   logic                            clear_ready;
   logic [16:0]                     clear_region;
+  logic                            clear_set;
   logic                            scan_valid;
   logic                            scan_ready;
   logic [10:0]                     scan_word;
@@ -440,6 +441,7 @@
     .clear_valid        (clear_valid),
     .clear_ready        (clear_ready),
     .clear_region       (clear_region),
+    .clear_set          (clear_set),
     .scan_valid         (scan_valid),
     .scan_ready         (scan_ready),
     .scan_word          (scan_word),
@@ -469,6 +471,7 @@
     .clear_valid          (clear_valid),
     .clear_ready          (clear_ready),
     .clear_region         (clear_region),
+    .clear_set            (clear_set),
     .scan_valid           (scan_valid),
     .scan_ready           (scan_ready),
     .scan_word            (scan_word),
--- a/rtl/mru_resync.sv
+++ b/rtl/mru_resync.sv
@@ -29,6 +29,7 @@
   output logic         clear_valid,
   input  logic         clear_ready,
   output logic [16:0]  clear_region,
+  output logic         clear_set,        // sets the region's bit instead of clearing it
   output logic         scan_valid,
   input  logic         scan_ready,
   output logic [10:0]  scan_word,
@@ -209,13 +210,16 @@
 
   // RELEASE
   // One entry is released per cycle. It is chosen a cycle ahead from the hold check that
-  // entry_passed_q is about to take, so the clear request and its region come from flops
+  // entry_passed_q is about to take, so the request to the log and its region come from flops
   // without delaying the release. The choice is checked again in the cycle it acts, which also
   // drops it when a second done has restarted the entry's wait. The
   // log refuses a clear for the region of the mark it reports in the same cycle, and the
-  // request is withdrawn a cycle later when that report has set the flag. A retire report
+  // request becomes a set a cycle later when that report has set the flag. A retire report
   // needs no such guard, because every line older than the hold point was reported a cycle
   // before entry_passed_q could rise.
+  //
+  // A flagged entry sets its region's bit rather than leaving it as it is, because a LOG_CLEAR
+  // during the copy has cleared the bit that the flag relied on.
   always_comb begin
     release_pick   = '0;
     release_region = '0;
@@ -230,9 +234,10 @@
 
   assign chosen_live   = |(chosen_q & releasable);
   assign chosen_dirty  = |(chosen_q & entry_flag_q);
-  assign chosen_wait   = chosen_live && !chosen_dirty && !clear_ready;
-  assign clear_valid   = chosen_live && !chosen_dirty;
+  assign chosen_wait   = chosen_live && !clear_ready;
+  assign clear_valid   = chosen_live;
   assign clear_region  = chosen_region_q;
+  assign clear_set     = chosen_dirty;
   assign release_taken = (chosen_live && !chosen_wait) ? chosen_q : '0;
 
   always_ff @(posedge core_clk) begin
@@ -405,7 +410,7 @@
   // HELD WORD
   // Regions already in the table are taken out when the word arrives, by a mask formed in the
   // cycle before from the oldest word requested. No region of that word enters the table in
-  // between, and one released then without a clear stays dirty and is found on the next pass.
+  // between, and one released then with a set stays dirty and is found on the next pass.
   always_comb begin
     table_mask = 64'd0;
     for (int entry = 0; entry < ENTRIES; entry++) begin
--- a/rtl/mru_dirty_log.sv
+++ b/rtl/mru_dirty_log.sv
@@ -38,6 +38,7 @@
   input  logic                            clear_valid,
   output logic                            clear_ready,
   input  logic [16:0]                     clear_region,
+  input  logic                            clear_set,
 
   // SCAN
   input  logic                            scan_valid,
@@ -406,7 +407,7 @@
     read_bank_q   <= op_region[8:6];
     read_addr_q   <= op_region[16:9];
     read_bit_q    <= op_region[5:0];
-    read_set_q    <= !clear_valid;
+    read_set_q    <= !clear_valid || clear_set;
     read_same_q   <= op_same;
     grant_bank_q  <= op_region[8:6];
     grant_addr_q  <= op_region[16:9];
@@ -461,10 +462,11 @@
 
   // FILTER
   // Every clear to a bank empties its filter, and a sweep empties all of them, or a mark of a
-  // region cleared since its last mark would be skipped. A mark enters the filter from its
-  // report a cycle later, hit or not. Until then the filter only misses a region it could have
-  // held, which costs a read-modify-write and loses nothing. A report in the first cycle of a
-  // sweep is dropped, because the sweep rewrites its word.
+  // region cleared since its last mark would be skipped. A set from the walker clears no bit,
+  // so it leaves the filter as it is. A mark enters the filter from its report a cycle later,
+  // hit or not. Until then the filter only misses a region it could have held, which costs a
+  // read-modify-write and loses nothing. A report in the first cycle of a sweep is dropped,
+  // because the sweep rewrites its word.
   for (genvar bank = 0; bank < 8; bank++) begin : g_filter
     logic mark_bank;
     logic clear_bank;
@@ -472,7 +474,7 @@
     assign mark_bank  = mark_report_valid
                      && !sweep_busy_q
                      && (mark_report_region[8:6] == 3'(bank));
-    assign clear_bank = clear_take && (clear_region[8:6] == 3'(bank));
+    assign clear_bank = clear_take && !clear_set && (clear_region[8:6] == 3'(bank));
 
     always_ff @(posedge core_clk) begin
       if (rst_core) begin
