Release 2.0: admission against the completion's read pointer, with room for three
lines. At depth 256 the workload run sustained 98.40% of the line rate against the
bar of 99%: beat 0 was admitted only while HEAD - RETIRE was at most DEPTH - 4,
sampled two cycles ahead, so the tracker held 250.6 lines on average where the
full rate needs 254.5. The ingress now counts the occupancy against the entry that
the completion fetches, which retires in the next cycle, and keeps room for three
lines: at most two other lines are allocated between the sample and the admitted
line's allocation, and RETIRE has passed the fetched entry by then, so the line is
allocated with at most DEPTH - 1 entries in use. The reset-state check's broken
completion gets the new port too.

--- a/rtl/mru_ingress.sv
+++ b/rtl/mru_ingress.sv
@@ -21,7 +21,7 @@
 
   // ADMISSION
   input  logic [15:0]   head_seq,
-  input  logic [15:0]   retire_seq,
+  input  logic [15:0]   fetch_seq,       // next entry the completion reads, a cycle ahead of RETIRE
   input  logic          sweep_busy,
   input  logic          up_request_a,
   input  logic          up_request_b,
@@ -31,8 +31,10 @@
   output logic          framing_error
 );
 
-  // Room kept for lines admitted but not yet counted in HEAD.
-  localparam int ADMIT_ROOM = 4;
+  // Room kept for lines admitted but not yet counted in HEAD. The occupancy is taken
+  // against the completion's read pointer, whose entry retires in the next cycle, so
+  // by the time an admitted line is allocated RETIRE has passed it.
+  localparam int ADMIT_ROOM = 3;
 
   logic         beat_second_q;   // next beat taken is beat 1
   logic         beat_second_next;
@@ -63,7 +65,7 @@
   // ADMISSION
   // Beat 0 of a line is taken only while the tracker has room for it and for the lines
   // already inside, so an admitted line never waits for an entry and keeps its latency.
-  assign occupancy        = head_seq - retire_seq;
+  assign occupancy        = head_seq - fetch_seq;
   assign beat_second_next = accept ? !beat_second_q : beat_second_q;
 
   always_ff @(posedge core_clk) begin
--- a/rtl/mru_completion.sv
+++ b/rtl/mru_completion.sv
@@ -27,6 +27,7 @@
   output logic [11:0]                     mesh_cpl_tag,
 
   // RETIRE
+  output logic [15:0]                     fetch_seq,      // next line to fetch, RETIRE a cycle ahead
   output logic [15:0]                     retire_seq,
   output logic                            retire_step,
   output logic                            retire_report_valid,
@@ -187,6 +188,7 @@
   end
 
   assign retire_seq = retire_seq_q;
+  assign fetch_seq  = read_seq_q;
 
   // COMPLETION BUFFER
   assign pop        = mesh_cpl_valid && mesh_cpl_ready;
--- a/rtl/sunward_mru.sv
+++ b/rtl/sunward_mru.sv
@@ -126,6 +126,7 @@
   logic [16:0]                     mark_region_b;
 
   // RETIRE
+  logic [15:0]                     fetch_seq;
   logic [15:0]                     retire_seq;
   logic                            retire_step;
   logic                            retire_report_valid;
@@ -236,7 +237,7 @@
     .line_be       (line_be),
     .line_hdr      (line_hdr),
     .head_seq      (head_seq),
-    .retire_seq    (retire_seq),
+    .fetch_seq     (fetch_seq),
     .sweep_busy    (sweep_busy),
     .up_request_a  (up_request_a),
     .up_request_b  (up_request_b),
@@ -307,6 +308,7 @@
     .mesh_cpl_valid       (mesh_cpl_valid),
     .mesh_cpl_ready       (mesh_cpl_ready),
     .mesh_cpl_tag         (mesh_cpl_tag),
+    .fetch_seq            (fetch_seq),
     .retire_seq           (retire_seq),
     .retire_step          (retire_step),
     .retire_report_valid  (retire_report_valid),
--- a/tests/cases/control_output_unknown/mru_completion.sv
+++ b/tests/cases/control_output_unknown/mru_completion.sv
@@ -28,6 +28,7 @@
 
   // RETIRE
   output logic                            retire,
+  output logic [15:0]                     fetch_seq,      // next line to fetch, RETIRE a cycle ahead
   output logic [15:0]                     retire_seq,
   output logic                            retire_step,
   output logic                            retire_report_valid,
@@ -192,6 +193,7 @@
   end
 
   assign retire_seq = retire_seq_q;
+  assign fetch_seq  = read_seq_q;
 
   // COMPLETION BUFFER
   assign pop        = mesh_cpl_valid && mesh_cpl_ready;
