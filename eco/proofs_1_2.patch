diff --git a/scripts/checks.mk b/scripts/checks.mk
index 8f8bba7..8d0b89f 100644
--- a/scripts/checks.mk
+++ b/scripts/checks.mk
@@ -93,9 +93,12 @@ clock_tree_report:
 clock_tree_report_bad:
 	$(call check_bad,clock_tree_report.tcl,clock_tree_slow_leaf,CLOCK TREE)
 
-# INGRESS NEVER REFUSED
-# A k-induction proof that the sequencer never refuses a line from the ingress, so the
-# skid register never holds a beat. The bad case admits beat 0 with room for one line.
+# TRACKER NEVER OVERFLOWS
+# A k-induction proof that admission alone keeps the tracker from overflowing: every line
+# is allocated in the cycle it is offered, into a free entry, with mid-run core resets. The
+# bad case admits beat 0 with room for one line, and the property-directed search must give
+# a trace from reset that allocates into a full tracker. A failed induction step alone only
+# leaves the proof undecided, so it does not count as that failure.
 PROOF_DIR = $(PNR_ROOT)/build/proofs
 
 .PHONY: ingress_full_proof ingress_full_proof_bad
@@ -105,7 +108,8 @@ ingress_full_proof:
 	@TMPDIR=/tmp timeout 600 sby -f -d $(PROOF_DIR)/ingress_full_rtl tests/ingress_full_proof.sby rtl \
 	  > $(PROOF_DIR)/ingress_full_rtl.log 2>&1; status=$$?; \
 	grep -E 'summary: (engine|successful|failed)' $(PROOF_DIR)/ingress_full_rtl.log; \
-	if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(PROOF_DIR)/ingress_full_rtl.log; then \
+	if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(PROOF_DIR)/ingress_full_rtl.log \
+	   && grep -q 'successful proof by k-induction' $(PROOF_DIR)/ingress_full_rtl.log; then \
 	  echo "ingress_full_proof: passed"; \
 	else \
 	  echo "ingress_full_proof: failed, exit $$status"; exit 1; \
@@ -115,13 +119,14 @@ ingress_full_proof_bad:
 	@mkdir -p $(PROOF_DIR)
 	@TMPDIR=/tmp timeout 600 sby -f -d $(PROOF_DIR)/ingress_full_bad tests/ingress_full_proof.sby bad \
 	  > $(PROOF_DIR)/ingress_full_bad.log 2>&1; \
-	grep -E 'summary: (engine|successful|failed)' $(PROOF_DIR)/ingress_full_bad.log; \
+	grep -E 'summary: (engine|counterexample|  failed)' $(PROOF_DIR)/ingress_full_bad.log; \
 	if grep -q 'DONE (PASS' $(PROOF_DIR)/ingress_full_bad.log; then \
 	  echo "ingress_full_proof_bad: the proof passed on tests/cases/ingress_admit_room/mru_ingress.sv"; exit 1; \
-	elif grep -q 'failed assertion' $(PROOF_DIR)/ingress_full_bad.log; then \
+	elif grep -q 'DONE (FAIL, rc=2)' $(PROOF_DIR)/ingress_full_bad.log \
+	     && grep -q 'summary: counterexample trace: ' $(PROOF_DIR)/ingress_full_bad.log; then \
 	  echo "ingress_full_proof_bad: the proof failed on tests/cases/ingress_admit_room/mru_ingress.sv, as it must"; \
 	else \
-	  echo "ingress_full_proof_bad: the proof did not run"; exit 1; \
+	  echo "ingress_full_proof_bad: the proof did not reach a counterexample"; exit 1; \
 	fi
 
 # TOUCHED PATHS
diff --git a/tests/cases/ingress_admit_room/mru_ingress.sv b/tests/cases/ingress_admit_room/mru_ingress.sv
index 5032891..da606b2 100644
--- a/tests/cases/ingress_admit_room/mru_ingress.sv
+++ b/tests/cases/ingress_admit_room/mru_ingress.sv
@@ -3,6 +3,7 @@ module mru_ingress (
   // CLOCK AND RESET
   input  logic          core_clk,
   input  logic          rst_core,
+  input  logic          rst_core_next,   // core reset in force next core cycle
 
   // MESH WRITE
   input  logic          mesh_wr_valid,
@@ -14,7 +15,6 @@ module mru_ingress (
 
   // LINE
   output logic          line_valid,
-  input  logic          line_ready,
   output logic [511:0]  line_data,
   output logic [63:0]   line_be,
   output logic [47:0]   line_hdr,
@@ -44,13 +44,6 @@ module mru_ingress (
   logic [255:0] main_data_q;
   logic [31:0]  main_be_q;
   logic [47:0]  main_hdr_q;
-  logic         main_free;
-
-  logic         skid_valid_q;
-  logic [255:0] skid_data_q;
-  logic [31:0]  skid_be_q;
-  logic [47:0]  skid_hdr_q;
-  logic         skid_valid_next;
 
   logic         first_valid_q;   // beat 0 waiting for beat 1
   logic [255:0] first_data_q;
@@ -60,13 +53,12 @@ module mru_ingress (
 
   // HANDSHAKE
   // Beats leave the input register in pairs, so the input register holds beat 1 whenever a
-  // beat 0 is waiting and beat 0 otherwise.
+  // beat 0 is waiting and beat 0 otherwise. The sequencer takes every line in the cycle it is
+  // offered, because the admission stall below is the only flow control, so the input register
+  // loads every cycle and no beat ever waits behind it.
   assign accept     = mesh_wr_valid && mesh_wr_ready;
   assign line_valid = first_valid_q && main_valid_q;
   assign first_load = main_valid_q && !first_valid_q;
-  assign main_free  = !main_valid_q || first_load || line_ready;
-
-  assign skid_valid_next = skid_valid_q ? !main_free : (accept && !main_free);
 
   // ADMISSION
   // Beat 0 of a line is taken only while the tracker has room for it and for the lines
@@ -82,13 +74,14 @@ module mru_ingress (
     end
   end
 
-  // Ready is registered from line_ready, so the mesh sees a stall one cycle late and the skid
-  // register takes the beat already under way.
+  // Ready is registered from the admission terms alone: beat 1 always follows its beat 0, and
+  // beat 0 waits for admission. It closes in the cycle before the core reset is in force, so
+  // that no beat is taken in a cycle whose logic is in reset.
   always_ff @(posedge core_clk) begin
     if (rst_core) begin
       mesh_wr_ready <= 1'b0;
     end else begin
-      mesh_wr_ready <= line_ready && !skid_valid_next && (beat_second_next || admit_q);
+      mesh_wr_ready <= (beat_second_next || admit_q) && !rst_core_next;
     end
   end
 
@@ -105,37 +98,19 @@ module mru_ingress (
     end
   end
 
-  // INPUT REGISTER AND SKID
+  // INPUT REGISTER
   always_ff @(posedge core_clk) begin
     if (rst_core) begin
       main_valid_q <= 1'b0;
-      skid_valid_q <= 1'b0;
     end else begin
-      skid_valid_q <= skid_valid_next;
-      if (main_free) begin
-        main_valid_q <= skid_valid_q || accept;
-      end
-    end
-  end
-
-  always_ff @(posedge core_clk) begin
-    if (main_free && skid_valid_q) begin
-      main_data_q <= skid_data_q;
-      main_be_q   <= skid_be_q;
-      main_hdr_q  <= skid_hdr_q;
-    end else if (main_free) begin
-      main_data_q <= mesh_wr_data;
-      main_be_q   <= mesh_wr_be;
-      main_hdr_q  <= mesh_wr_hdr;
+      main_valid_q <= accept;
     end
   end
 
   always_ff @(posedge core_clk) begin
-    if (!skid_valid_q) begin
-      skid_data_q <= mesh_wr_data;
-      skid_be_q   <= mesh_wr_be;
-      skid_hdr_q  <= mesh_wr_hdr;
-    end
+    main_data_q <= mesh_wr_data;
+    main_be_q   <= mesh_wr_be;
+    main_hdr_q  <= mesh_wr_hdr;
   end
 
   // BEAT 0 REGISTER
@@ -144,7 +119,7 @@ module mru_ingress (
       first_valid_q <= 1'b0;
     end else if (first_load) begin
       first_valid_q <= 1'b1;
-    end else if (line_valid && line_ready) begin
+    end else if (line_valid) begin
       first_valid_q <= 1'b0;
     end
   end
@@ -157,7 +132,7 @@ module mru_ingress (
     end
   end
 
-  assign busy = main_valid_q || skid_valid_q || first_valid_q;
+  assign busy = main_valid_q || first_valid_q;
 
   // LINE
   assign line_data = {main_data_q, first_data_q};
diff --git a/tests/ingress_full_proof.sby b/tests/ingress_full_proof.sby
index f7a0a9d..3824c5f 100644
--- a/tests/ingress_full_proof.sby
+++ b/tests/ingress_full_proof.sby
@@ -4,13 +4,15 @@ bad
 
 [options]
 mode prove
-depth 10
+rtl: depth 10
 
 [engines]
-smtbmc yices
+rtl: smtbmc yices
+bad: abc pdr
 
 [script]
-read_slang mru_pkg.sv mru_ingress.sv mru_sequencer.sv ingress_full_proof.sv --top ingress_full_proof
+rtl: read_slang mru_pkg.sv mru_ingress.sv mru_sequencer.sv ingress_full_proof.sv --top ingress_full_proof
+bad: read_slang mru_pkg.sv mru_ingress.sv mru_sequencer.sv ingress_full_proof.sv --top ingress_full_proof -G INVARIANTS=0
 prep -top ingress_full_proof
 
 [files]
diff --git a/tests/ingress_full_proof.sv b/tests/ingress_full_proof.sv
index f325afc..45add31 100644
--- a/tests/ingress_full_proof.sv
+++ b/tests/ingress_full_proof.sv
@@ -1,47 +1,70 @@
-// Proof harness for the ingress and sequencer: the sequencer never refuses a line, so the skid register stays empty.
-module ingress_full_proof (
+// Proof harness for the ingress and sequencer: admission alone keeps the tracker from overflowing.
+module ingress_full_proof #(
+  parameter bit INVARIANTS = 1'b1
+) (
   input  logic          clk,
+  input  logic          reset_request,
   input  logic          mesh_wr_valid,
   input  logic          mesh_wr_last,
   input  logic [255:0]  mesh_wr_data,
   input  logic [31:0]   mesh_wr_be,
   input  logic [47:0]   mesh_wr_hdr,
+  input  logic [16:0]   window_base,
   input  logic          sweep_busy,
   input  logic          up_request_a,
   input  logic          up_request_b,
-  input  logic          retire_request
+  input  logic          fetch_request
 );
 
   localparam logic [15:0] DEPTH = 16'(mru_pkg::TRACKER_DEPTH);
 
   // RESET
-  // One reset at the start. A later core reset returns every register here to this state.
+  // The first cycle is in core reset, from whatever state scan shift or power-up left, and a
+  // core reset may start again in any later cycle and last any number of cycles. rst_core
+  // follows rst_core_next one cycle later, as the synchronizer gives them in functional mode.
+  // The synchronizer starts a reset only in a cycle that ends on a div4 edge, which neither
+  // unit sees, so the harness leaves the start free and covers that case too.
   logic rst_core = 1'b1;
+  logic rst_core_next;
+  logic started = 1'b0;
 
-  always_ff @(posedge clk) rst_core <= 1'b0;
+  assign rst_core_next = reset_request;
+
+  always_ff @(posedge clk) begin
+    rst_core <= rst_core_next;
+    started  <= 1'b1;
+  end
 
   // RETIREMENT
-  // The tracker retires in order and never past HEAD, one line a cycle at most.
+  // The completion merge is reset on the same edges as rst_core. It fetches at most one entry
+  // a cycle, in order, and only an entry before HEAD, because every live path's acknowledge
+  // and every lost path's mark pointer stay at or behind HEAD. A fetched line retires in the
+  // next cycle, when RETIRE steps. Any fetch that keeps to this is allowed.
   logic [15:0] head_seq;
-  logic [15:0] retire_seq;
+  logic [15:0] read_seq;
+  logic        fetch;
   logic        retire;
+  logic [15:0] retire_seq;
   logic [15:0] occupancy;
 
-  assign retire    = retire_request && (head_seq != retire_seq);
+  assign fetch     = fetch_request && (read_seq != head_seq);
   assign occupancy = head_seq - retire_seq;
 
   always_ff @(posedge clk) begin
     if (rst_core) begin
+      read_seq   <= 16'd0;
+      retire     <= 1'b0;
       retire_seq <= 16'd0;
-    end else if (retire) begin
-      retire_seq <= retire_seq + 16'd1;
+    end else begin
+      read_seq   <= read_seq + 16'(fetch);
+      retire     <= fetch;
+      retire_seq <= retire_seq + 16'(retire);
     end
   end
 
   // DESIGN
   logic         mesh_wr_ready;
   logic         line_valid;
-  logic         line_ready;
   logic [511:0] line_data;
   logic [63:0]  line_be;
   logic [47:0]  line_hdr;
@@ -51,6 +74,7 @@ module ingress_full_proof (
   mru_ingress u_ingress (
     .core_clk      (clk),
     .rst_core      (rst_core),
+    .rst_core_next (rst_core_next),
     .mesh_wr_valid (mesh_wr_valid),
     .mesh_wr_ready (mesh_wr_ready),
     .mesh_wr_data  (mesh_wr_data),
@@ -58,7 +82,6 @@ module ingress_full_proof (
     .mesh_wr_hdr   (mesh_wr_hdr),
     .mesh_wr_last  (mesh_wr_last),
     .line_valid    (line_valid),
-    .line_ready    (line_ready),
     .line_data     (line_data),
     .line_be       (line_be),
     .line_hdr      (line_hdr),
@@ -87,13 +110,10 @@ module ingress_full_proof (
     .core_clk     (clk),
     .rst_core     (rst_core),
     .line_valid   (line_valid),
-    .line_ready   (line_ready),
     .line_data    (line_data),
     .line_be      (line_be),
     .line_hdr     (line_hdr),
-    .window_base  (17'd0),
-    .retire_seq   (retire_seq),
-    .retire       (retire),
+    .window_base  (window_base),
     .ingress_busy (ingress_busy),
     .alloc_valid  (alloc_valid),
     .alloc_index  (alloc_index),
@@ -109,23 +129,44 @@ module ingress_full_proof (
     .pipe_empty   (pipe_empty)
   );
 
+  // BEAT COUNT
+  logic [16:0] beats;
+
+  always_ff @(posedge clk) begin
+    if (rst_core) begin
+      beats <= 17'd0;
+    end else if (mesh_wr_valid && mesh_wr_ready) begin
+      beats <= beats + 17'd1;
+    end
+  end
+
   // PROPERTIES
+  // Every line offered is allocated in that cycle into a free entry, the tracker never holds
+  // more than DEPTH lines, every beat taken is either in a register or in an allocated line,
+  // and no beat is taken while the core is in reset.
   always_comb begin
-    if (!rst_core) begin
-      assert (line_ready);
-      assert (!u_ingress.skid_valid_q);
-      assert (!u_sequencer.full_q);
+    if (started) begin
+      assert (alloc_valid == line_valid);
+      if (alloc_valid) assert (occupancy <= DEPTH - 16'd1);
+      assert (occupancy <= DEPTH);
+      assert (beats == {head_seq, 1'b0} + 17'(u_ingress.main_valid_q) + 17'(u_ingress.first_valid_q));
+      if (rst_core) assert (!mesh_wr_ready);
     end
   end
 
-  // Induction needs the occupancy bound that admission keeps: a line under way was admitted
-  // with room for itself and the line before it.
-  always_comb begin
-    if (!rst_core) begin
-      assert (occupancy <= DEPTH - 16'd1);
-      if (u_ingress.admit_q) assert (occupancy <= DEPTH - 16'd3);
-      if (u_ingress.first_valid_q || u_ingress.beat_second_q || u_ingress.main_valid_q)
-        assert (occupancy <= DEPTH - 16'd2);
+  // INDUCTION INVARIANTS
+  // A line under way was admitted with room for itself and the line before it. The bad case
+  // leaves these out, so that its counterexample breaks the bound itself.
+  if (INVARIANTS) begin : g_invariants
+    always_comb begin
+      if (started) begin
+        assert (read_seq == retire_seq + 16'(retire));
+        assert (occupancy >= 16'(retire));
+        assert (occupancy <= DEPTH - 16'd1);
+        if (u_ingress.admit_q) assert (occupancy <= DEPTH - 16'd3);
+        if (u_ingress.first_valid_q || u_ingress.beat_second_q || u_ingress.main_valid_q)
+          assert (occupancy <= DEPTH - 16'd2);
+      end
     end
   end
 
