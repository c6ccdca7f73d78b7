Release 2.0 bench: the run full_ring_unaliased. At 256 entries the full-ring loss
run of release 1.2 gives lines i and i + 256 the same tracker entry and the same
region, so it can no longer show a mark walker that reads an entry before the new
line is written there. The new run loses each path in turn with a full ring whose
lines all have regions of their own, keeps lines arriving until the walk reads each
entry just after its allocation, and checks that the regions streamed are exactly
those of the lines sent. The release 1.2 bench is otherwise unchanged.

--- a/tb/sunward_mru_tb.sv
+++ b/tb/sunward_mru_tb.sv
@@ -2474,6 +2474,97 @@
     reg_write(OFFSET_CTRL, 32'h0);
   endtask
 
+  // Regions that the copy engine takes while the list is kept.
+  bit streamed_keep = 1'b0;
+  int streamed_list [$];
+
+  always @(tick) begin
+    if (streamed_keep && mesh_rgn_valid === 1'b1 && mesh_rgn_ready === 1'b1)
+      streamed_list.push_back(int'(mesh_rgn_number));
+  end
+
+  // Path p is lost with a full ring, and lines go on arriving while it is down until the ring has
+  // turned over more than twice. Each line has a region of its own, spread over the eight banks, so
+  // lines i and i + 256 share an entry but never a region. The backlog walk marks a region per
+  // cycle and catches up with HEAD, and from then on each entry is read just after its line is
+  // allocated. A read that still finds the previous line there marks a region that is dirty
+  // already and misses the new one. The regions streamed must be exactly those of the lines sent.
+  task automatic mark_unaliased_ring(int p, int low);
+    int          regions [$];
+    bit          expected [int];
+    int          streamed [int];
+    int          region;
+    longint      start;
+    int          guard;
+    logic [31:0] data;
+    for (int i = 0; i < 3 * DEPTH + 40; i++) begin
+      regions.push_back(region_at(i % 8, i / 8, low));
+      expected[regions[i]] = 1'b1;
+    end
+    if (expected.size() != regions.size()) fail("the unaliased ring repeats a region");
+    reg_write(OFFSET_CTRL, 32'h0);
+    wait_idle_mesh();
+    wait_completions(5000);
+
+    // full ring with path p holding its acknowledges
+    remotes[p].ack_hold = 1'b1;
+    mesh_regions = regions;
+    mesh_in_order = 1'b1;
+    mesh_order_next = 0;
+    mesh_budget = regions.size();
+    mesh_on = 1'b1;
+    wait_cycles(100);
+    guard = 0;
+    while (cycle - mesh_last_accept < 60) begin
+      @(tick);
+      if (++guard > 4000) fail($sformatf("the ring never filled with path %s holding its acknowledges", p ? "B" : "A"));
+    end
+    if (model.head - model.completed < DEPTH - 8)
+      fail($sformatf("%0d lines outstanding before the loss of path %s", model.head - model.completed, p ? "B" : "A"));
+
+    // loss, then lines at the full rate until the walk has caught up with HEAD
+    path_down(p);
+    start = cycle;
+    while (mesh_budget > DEPTH / 2) begin
+      @(tick);
+      if (cycle - start > 8000) fail("lines after the loss were not taken");
+    end
+    reg_read(OFFSET_OCCUPANCY, data);
+    if (data[8:0] > DEPTH / 8)
+      fail($sformatf("occupancy %0d with path %s down: the mark walk has not caught up with HEAD", data[8:0],
+                     p ? "B" : "A"));
+    while (mesh_budget != 0 || mesh_beat != 0 || mesh_wr_valid) begin
+      @(tick);
+      if (cycle - start > 8000) fail("lines after the loss were not taken");
+    end
+    mesh_on = 1'b0;
+    mesh_budget = -1;
+    mesh_in_order = 1'b0;
+    wait_completions(5000);
+
+    // resync of exactly the regions sent
+    path_up(p);
+    streamed_list.delete();
+    streamed_keep = 1'b1;
+    reg_write(OFFSET_CTRL, 32'h1);
+    resync_converge(40000);
+    reg_write(OFFSET_CTRL, 32'h0);
+    streamed_keep = 1'b0;
+    foreach (streamed_list[i]) begin
+      region = streamed_list[i];
+      if (!expected.exists(region))
+        fail($sformatf("region %0d streamed after the loss of path %s, but no line sent had it", region, p ? "B" : "A"));
+      if (streamed.exists(region))
+        fail($sformatf("region %0d streamed twice after the loss of path %s", region, p ? "B" : "A"));
+      streamed[region] = 1;
+    end
+    foreach (expected[region_sent]) begin
+      if (!streamed.exists(region_sent))
+        fail($sformatf("region %0d of a line sent while path %s was lost was never streamed", region_sent,
+                       p ? "B" : "A"));
+    end
+  endtask
+
   // A second done for a region is sent at a sweep of delays after retirement passes the hold
   // point of its first done. Taken before the entry is released, it restarts the wait, so a
   // write allocated before it keeps the region dirty. From the release cycle on it is refused
@@ -2786,6 +2877,12 @@
         clear_marks_sweep();
         run_loss_regions();
       end
+      "full_ring_unaliased": begin
+        bring_up(1, 1, 1);
+        mark_unaliased_ring(0, 9);
+        mark_unaliased_ring(1, 23);
+        drain_and_pass();
+      end
       "resync":       begin bring_up(1, 1, 1); second_done_at_release(); run_resync(); end
       // The stale done at the offer alone, outside the sign-off runs, since on release 1.0's RTL the sweep fails first.
       "stale_done":   begin bring_up(1, 1, 1); stale_done_at_offer(); drain_and_pass(); end
