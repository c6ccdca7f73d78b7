Release 2.0's admission change on the reset entry copy, which is the reference of the
derivative's side-by-side proof. The admission patch itself does not apply to that copy,
because its completion unit still has the retire output that feeds the sequencer's full
flag. Only the ingress is changed here, with the same lines as in the admission patch. The
proofs read this copy's ingress and sequencer alone and drive the read pointer themselves,
so the copy's top level, which still connects RETIRE to the ingress, is not elaborated.

--- a/rtl/mru_ingress.sv
+++ b/rtl/mru_ingress.sv
@@ -22,7 +22,7 @@
 
   // ADMISSION
   input  logic [15:0]   head_seq,
-  input  logic [15:0]   retire_seq,
+  input  logic [15:0]   fetch_seq,       // next entry the completion reads, a cycle ahead of RETIRE
   input  logic          sweep_busy,
   input  logic          up_request_a,
   input  logic          up_request_b,
@@ -32,8 +32,10 @@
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
@@ -72,7 +74,7 @@
   // ADMISSION
   // Beat 0 of a line is taken only while the tracker has room for it and for the lines
   // already inside, so an admitted line never waits for an entry and keeps its latency.
-  assign occupancy        = head_seq - retire_seq;
+  assign occupancy        = head_seq - fetch_seq;
   assign beat_second_next = accept ? !beat_second_q : beat_second_q;
 
   always_ff @(posedge core_clk) begin
