diff --git a/rtl/mru_completion.sv b/rtl/mru_completion.sv
index 4334f31..728293f 100644
--- a/rtl/mru_completion.sv
+++ b/rtl/mru_completion.sv
@@ -27,7 +27,6 @@ module mru_completion (
   output logic [11:0]                     mesh_cpl_tag,
 
   // RETIRE
-  output logic                            retire,
   output logic [15:0]                     retire_seq,
   output logic                            retire_step,
   output logic                            retire_report_valid,
@@ -64,7 +63,6 @@ module mru_completion (
   logic          fetch;
   logic          fetched_q;      // the tracker shows the fetched entry this cycle
   logic          space_fetched_q; // copy of fetched_q for the fetch decision
-  logic          retire_q;       // copy of fetched_q for the sequencer
   logic          step_q;         // copy of fetched_q for the walker's RETIRE
 
   logic [15:0]   retire_seq_q;   // RETIRE, next line to complete
@@ -152,12 +150,10 @@ module mru_completion (
       read_next_q     <= 16'd1;
       fetched_q       <= 1'b0;
       space_fetched_q <= 1'b0;
-      retire_q        <= 1'b0;
       step_q          <= 1'b0;
     end else begin
       fetched_q       <= fetch;
       space_fetched_q <= fetch;
-      retire_q        <= fetch;
       step_q          <= fetch;
       if (fetch) begin
         read_seq_q  <= read_next_q;
@@ -168,9 +164,8 @@ module mru_completion (
 
   // RETIRE
   // A line retires in the cycle its entry reaches the buffer, one cycle after the fetch. The
-  // fetch flag is registered four times, so the buffer, the next fetch, the sequencer and the
-  // resync walker do not share one loaded flop.
-  assign retire      = retire_q;
+  // fetch flag is registered three times, so the buffer, the next fetch and the resync walker
+  // do not share one loaded flop.
   assign retire_step = step_q;
 
   always_ff @(posedge core_clk) begin
diff --git a/rtl/mru_ingress.sv b/rtl/mru_ingress.sv
index de0ba21..ccd050c 100644
--- a/rtl/mru_ingress.sv
+++ b/rtl/mru_ingress.sv
@@ -15,7 +15,6 @@ module mru_ingress (
 
   // LINE
   output logic          line_valid,
-  input  logic          line_ready,
   output logic [511:0]  line_data,
   output logic [63:0]   line_be,
   output logic [47:0]   line_hdr,
@@ -45,13 +44,6 @@ module mru_ingress (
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
@@ -61,13 +53,12 @@ module mru_ingress (
 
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
@@ -83,14 +74,14 @@ module mru_ingress (
     end
   end
 
-  // Ready is registered from line_ready, so the mesh sees a stall one cycle late and the skid
-  // register takes the beat already under way. It closes in the cycle before the core reset is
-  // in force, so that no beat is taken in a cycle whose logic is in reset.
+  // Ready is registered from the admission terms alone: beat 1 always follows its beat 0, and
+  // beat 0 waits for admission. It closes in the cycle before the core reset is in force, so
+  // that no beat is taken in a cycle whose logic is in reset.
   always_ff @(posedge core_clk) begin
     if (rst_core) begin
       mesh_wr_ready <= 1'b0;
     end else begin
-      mesh_wr_ready <= line_ready && !skid_valid_next && (beat_second_next || admit_q) && !rst_core_next;
+      mesh_wr_ready <= (beat_second_next || admit_q) && !rst_core_next;
     end
   end
 
@@ -107,37 +98,19 @@ module mru_ingress (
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
@@ -146,7 +119,7 @@ module mru_ingress (
       first_valid_q <= 1'b0;
     end else if (first_load) begin
       first_valid_q <= 1'b1;
-    end else if (line_valid && line_ready) begin
+    end else if (line_valid) begin
       first_valid_q <= 1'b0;
     end
   end
@@ -159,7 +132,7 @@ module mru_ingress (
     end
   end
 
-  assign busy = main_valid_q || skid_valid_q || first_valid_q;
+  assign busy = main_valid_q || first_valid_q;
 
   // LINE
   assign line_data = {main_data_q, first_data_q};
diff --git a/rtl/mru_sequencer.sv b/rtl/mru_sequencer.sv
index 05053f3..ad236e0 100644
--- a/rtl/mru_sequencer.sv
+++ b/rtl/mru_sequencer.sv
@@ -6,7 +6,6 @@ module mru_sequencer (
 
   // LINE
   input  logic                            line_valid,
-  output logic                            line_ready,
   input  logic [511:0]                    line_data,
   input  logic [63:0]                     line_be,
   input  logic [47:0]                     line_hdr,
@@ -15,8 +14,6 @@ module mru_sequencer (
   input  logic [16:0]                     window_base,    // WINDOW_BASE bits 16..0
 
   // STALLS
-  input  logic [15:0]                     retire_seq,
-  input  logic                            retire,
   input  logic                            ingress_busy,   // a beat is inside the ingress
 
   // ALLOCATION
@@ -42,16 +39,10 @@ module mru_sequencer (
   localparam int DEPTH = mru_pkg::TRACKER_DEPTH;
 
   localparam logic [IW-1:0] LAST_INDEX = IW'(DEPTH - 1);
-  localparam logic [15:0]   FULL_COUNT = 16'(DEPTH);
-  localparam logic [15:0]   NEAR_COUNT = 16'(DEPTH - 1);
-  localparam logic [15:0]   OVER_COUNT = 16'(DEPTH + 1);
 
   logic [15:0]   head_seq_q;
   logic [IW-1:0] head_index_q;
-  logic          full_q;
   logic          allocate;
-  logic [15:0]   occupancy;      // HEAD - RETIRE, never above DEPTH
-  logic [1:0]    occupancy_step; // allocation and retirement in this cycle
 
   logic          stage1_valid_q;
   logic [15:0]   stage1_seq_q;
@@ -65,27 +56,12 @@ module mru_sequencer (
   logic [63:0]   stage2_be_q;
   logic [47:0]   stage2_hdr_q;
 
-  // BACK-PRESSURE
-  // The full flag is registered, so it counts this cycle's allocation and retirement. A path
-  // that waits to go live stops beat 0 at the ingress only, so a line already admitted is
+  // ALLOCATION STALL
+  // The ingress admits beat 0 of a line only while the tracker has room for it and for the
+  // lines already inside, so every line it offers is allocated in the cycle it is offered. A
+  // path that waits to go live stops beat 0 at the ingress only, so a line already admitted is
   // allocated at once and keeps its latency.
-  assign line_ready = !full_q;
-  assign allocate   = line_valid && line_ready;
-  assign occupancy  = head_seq_q - retire_seq;
-
-  assign occupancy_step = {allocate, retire};
-
-  always_ff @(posedge core_clk) begin
-    if (rst_core) begin
-      full_q <= 1'b0;
-    end else begin
-      case (occupancy_step)
-        2'b10:   full_q <= (occupancy >= NEAR_COUNT);
-        2'b01:   full_q <= (occupancy >= OVER_COUNT);
-        default: full_q <= (occupancy >= FULL_COUNT);
-      endcase
-    end
-  end
+  assign allocate = line_valid;
 
   // HEAD
   always_ff @(posedge core_clk) begin
diff --git a/rtl/sunward_mru.sv b/rtl/sunward_mru.sv
index 75ed458..5a9849d 100644
--- a/rtl/sunward_mru.sv
+++ b/rtl/sunward_mru.sv
@@ -94,7 +94,6 @@ module sunward_mru (
 
   // LINE
   logic                            line_valid;
-  logic                            line_ready;
   logic [511:0]                    line_data;
   logic [63:0]                     line_be;
   logic [47:0]                     line_hdr;
@@ -116,7 +115,6 @@ module sunward_mru (
   logic                            ingress_busy;
 
   // TRACKER READS
-  logic                            retire;
   logic                            retire_fetch;
   logic [11:0]                     retire_tag;
   logic [16:0]                     retire_region;
@@ -234,7 +232,6 @@ module sunward_mru (
     .mesh_wr_hdr   (mesh_wr_hdr),
     .mesh_wr_last  (mesh_wr_last),
     .line_valid    (line_valid),
-    .line_ready    (line_ready),
     .line_data     (line_data),
     .line_be       (line_be),
     .line_hdr      (line_hdr),
@@ -252,13 +249,10 @@ module sunward_mru (
     .core_clk     (core_clk),
     .rst_core     (rst_core),
     .line_valid   (line_valid),
-    .line_ready   (line_ready),
     .line_data    (line_data),
     .line_be      (line_be),
     .line_hdr     (line_hdr),
     .window_base  (window_base),
-    .retire_seq   (retire_seq),
-    .retire       (retire),
     .ingress_busy (ingress_busy),
     .alloc_valid  (alloc_valid),
     .alloc_index  (alloc_index),
@@ -307,7 +301,6 @@ module sunward_mru (
     .merge_ack_seq_b      (merge_ack_seq_b),
     .mark_seq_a           (mark_seq_a),
     .mark_seq_b           (mark_seq_b),
-    .retire               (retire),
     .retire_fetch         (retire_fetch),
     .retire_tag           (retire_tag),
     .retire_region        (retire_region),
