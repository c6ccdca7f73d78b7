Release 2.0: the full-depth derivative. The tracker holds 256 entries, the first
power of two in the range, so that the rate at the 480 ns round trip is the line
rate itself. Nothing else changes.

--- a/rtl/mru_pkg.sv
+++ b/rtl/mru_pkg.sv
@@ -2,7 +2,7 @@
 package mru_pkg;
 
   // SIZES
-  localparam int TRACKER_DEPTH = 201;   // 128 to 256 entries
+  localparam int TRACKER_DEPTH = 256;   // 128 to 256 entries
   localparam int INDEX_WIDTH   = 8;     // ring index bits
 
   // PATH STATE
