--- a/tb/sunward_mru_tb.sv
+++ b/tb/sunward_mru_tb.sv
@@ -277,6 +277,25 @@
     return nth_edge(DIV4, fall + 1, 1);
   endfunction
 
+  // MESH PORTS AT CORE RESET ENTRY
+  // Edge k ends the core cycle that starts at edge k - 1, so the first cycle in reset ends at the edge
+  // after the one that core_reset_edge gives. The mesh write port must be shut from that cycle on.
+  // The completion and region valids are registers that the entry edge still loads from the state
+  // before the reset, so they are shut from the cycle after it.
+  function automatic bit core_entry_shut(longint k, int first);
+    if (!checks_on || k < core_reset_edge(reset_fall[CORE]) + first) return 1'b0;
+    if (reset_rise[CORE] < reset_fall[CORE]) return 1'b1;
+    return k <= nth_edge(CORE, reset_rise[CORE], RESET_RELEASE_MIN - release_slack);
+  endfunction
+
+  function automatic bit mesh_write_shut(longint k);
+    return port_shut(CORE, k) || core_entry_shut(k, 1);
+  endfunction
+
+  function automatic bit mesh_stream_shut(longint k);
+    return port_shut(CORE, k) || core_entry_shut(k, 2);
+  endfunction
+
   // A reset pin low now or released within the last few domain edges.
   function automatic bit reset_near(int domain, longint k);
     if (reset_drive[domain] == 1'b0) return 1'b1;
@@ -344,7 +363,7 @@
       mesh_beat = 0;
       next_mesh_wr_valid = 1'b0;
     end else if (mesh_wr_valid && mesh_wr_ready === 1'b1) begin
-      if (port_shut(CORE, k)) fail("mesh write accepted during a core reset");
+      if (mesh_write_shut(k)) fail("mesh write accepted during a core reset");
       if (mesh_beat == 0) begin
         mesh_beat0 = k;
         mesh_beat = 1;
@@ -414,7 +433,7 @@
 
   function automatic void completion_agent(longint k);
     if (checks_on && mesh_cpl_valid === 1'b1) begin
-      if (port_shut(CORE, k)) fail("completion valid during a core reset");
+      if (mesh_stream_shut(k)) fail("completion valid during a core reset");
       if ($isunknown(mesh_cpl_tag)) fail("completion tag unknown");
       if (cpl_shown < 0) cpl_shown = k - 1;
       if (mesh_cpl_ready) begin
@@ -453,7 +472,7 @@
       walker_stopped = -1;
     end
     if (checks_on && mesh_rgn_valid === 1'b1) begin
-      if (port_shut(CORE, k)) fail("region stream valid during a core reset");
+      if (mesh_stream_shut(k)) fail("region stream valid during a core reset");
       if ($isunknown(mesh_rgn_number)) fail("region number unknown");
       if (!rgn_offer && walker_stopped >= 0 && k - walker_stopped > 16)
         fail($sformatf("region %0d offered while a path is down or resync is off", mesh_rgn_number));
@@ -747,7 +766,7 @@
     if (!checks_on) return;
     if ($isunknown({mesh_wr_ready, mesh_cpl_valid, mesh_rgn_valid}))
       fail("mesh port control output unknown");
-    if (port_shut(CORE, k) && mesh_wr_ready === 1'b1) fail("mesh write ready during a core reset");
+    if (mesh_write_shut(k) && mesh_wr_ready === 1'b1) fail("mesh write ready during a core reset");
     if (div4_at(k)) begin
       for (int p = 0; p < 2; p++)
         if (port_shut(DIV4, k) && sb_ready[p] === 1'b1)
@@ -2005,6 +2024,7 @@
       path_up(1);
     end
     reset_sideband_sweep();
+    reset_entry_sweep();
     drain_and_pass();
   endtask
 
@@ -2078,6 +2098,89 @@
     end
   endtask
 
+  // One idle cycle on the mesh write port, which moves the beats by a cycle against the div4 phase.
+  task automatic mesh_skip_cycle();
+    mesh_on = 1'b0;
+    while (next_mesh_wr_valid) @(tick);
+    mesh_on = 1'b1;
+  endtask
+
+  // The core reset pin falls in each of the four core cycles of a div4 period while a write beat is
+  // offered in every cycle. The second round moves the beats by a cycle, so that beat 0 and beat 1
+  // each meet the first cycle in reset in every phase. Every core reset leaves the log all ones, so a
+  // region from it waits at the offer, and completions back up behind a ready that is low a quarter of
+  // the time.
+  task automatic reset_entry_sweep();
+    longint acts;
+    longint start;
+    longint last_taken;
+    bit     beat_wanted;
+    mesh_regions = '{44, 45};
+    mesh_on = 1'b1;
+    cpl_percent = 75;
+    rgn_percent = 0;
+    for (int trial = 0; trial < 8; trial++) begin
+      beat_wanted = trial / 4;
+      wait_cycles(200);
+
+      // a region at the offer
+      reg_write(OFFSET_CTRL, 32'h1);
+      start = cycle;
+      while (mesh_rgn_valid !== 1'b1) begin
+        @(tick);
+        if (cycle - start > 2000) fail("no region offered from the log after a core reset");
+      end
+
+      // pin fall in this phase, with the wanted beat due in the first cycle in reset
+      forever begin
+        @(tick);
+        if ((cycle - sync_cycle) % 4 != trial % 4 || !next_mesh_wr_valid || mesh_wr_ready !== 1'b1) continue;
+        acts = core_reset_edge(cycle);
+        if (mesh_beat == (beat_wanted ^ ((acts + 1 - cycle) & 1))) break;
+        mesh_skip_cycle();
+      end
+      reset_drive[CORE] = 1'b0;
+      @(tick);
+      acts = core_reset_edge(reset_fall[CORE]);
+      $display("core reset pin fell before edge %0d, in force from edge %0d", reset_fall[CORE], acts);
+
+      // beats offered up to the first cycle in reset, which edge acts + 1 ends
+      last_taken = -1;
+      forever begin
+        if (mesh_wr_valid && mesh_wr_ready === 1'b1) last_taken = cycle - 1;
+        if (cycle == acts + 1) break;
+        @(tick);
+      end
+      if (!next_mesh_wr_valid || mesh_beat != beat_wanted)
+        fail($sformatf("beat %0d not offered in the first cycle of the core reset at %0d", beat_wanted, acts));
+      @(tick);
+      $display("  last beat taken at edge %0d, at edge %0d beat %0d offered, mesh_wr_ready %b, mesh_cpl_valid %b, mesh_rgn_valid %b",
+               last_taken, acts + 1, beat_wanted, mesh_wr_ready, mesh_cpl_valid, mesh_rgn_valid);
+      wait_cycles(20);
+
+      // release, and the paths brought up again
+      reset_drive[CORE] = 1'b1;
+      wait_cycles(1);
+      model.core_reset(cycle);
+      mesh_restart = 1'b1;
+      mesh_window = '0;
+      resync_enabled = 1'b0;
+      for (int p = 0; p < 2; p++) begin
+        remotes[p].stale = 1'b1;
+        remotes[p].ack_hold = 1'b0;
+        down_message[p] = -1;
+      end
+      start = cycle;
+      while (model.head == 0) begin
+        @(tick);
+        if (cycle - start > SWEEP_CYCLES + 40) fail("no write taken after the core reset and its sweep");
+      end
+      path_up(0);
+      path_up(1);
+    end
+    cpl_percent = 100;
+  endtask
+
   // A path comes up while full-rate writes run on the other, with its PATH_UP taken at each offset to the
   // lines in the ingress. Every line reaches both path pins within the ingress-to-flit limit.
   task automatic path_up_rate_sweep();
