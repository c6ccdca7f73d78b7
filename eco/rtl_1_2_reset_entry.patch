diff --git a/rtl/mru_ingress.sv b/rtl/mru_ingress.sv
index 14f8fba..de0ba21 100644
--- a/rtl/mru_ingress.sv
+++ b/rtl/mru_ingress.sv
@@ -3,6 +3,7 @@ module mru_ingress (
   // CLOCK AND RESET
   input  logic          core_clk,
   input  logic          rst_core,
+  input  logic          rst_core_next,   // core reset in force next core cycle
 
   // MESH WRITE
   input  logic          mesh_wr_valid,
@@ -83,12 +84,13 @@ module mru_ingress (
   end
 
   // Ready is registered from line_ready, so the mesh sees a stall one cycle late and the skid
-  // register takes the beat already under way.
+  // register takes the beat already under way. It closes in the cycle before the core reset is
+  // in force, so that no beat is taken in a cycle whose logic is in reset.
   always_ff @(posedge core_clk) begin
     if (rst_core) begin
       mesh_wr_ready <= 1'b0;
     end else begin
-      mesh_wr_ready <= line_ready && !skid_valid_next && (beat_second_next || admit_q);
+      mesh_wr_ready <= line_ready && !skid_valid_next && (beat_second_next || admit_q) && !rst_core_next;
     end
   end
 
diff --git a/rtl/sunward_mru.sv b/rtl/sunward_mru.sv
index e4975fd..75ed458 100644
--- a/rtl/sunward_mru.sv
+++ b/rtl/sunward_mru.sv
@@ -226,6 +226,7 @@ module sunward_mru (
   mru_ingress u_ingress (
     .core_clk      (core_clk),
     .rst_core      (rst_core),
+    .rst_core_next (rst_core_next),
     .mesh_wr_valid (mesh_wr_valid),
     .mesh_wr_ready (mesh_wr_ready),
     .mesh_wr_data  (mesh_wr_data),
