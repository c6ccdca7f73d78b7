Release 2.0.1 bench: the runs mark_queue_backlog and occupancy_top, added to release
2.0's bench without changing a line of it. mark_queue_backlog loses each path in turn
with a full ring whose lines have regions of their own in one log bank, so the mark
queue fills while its oldest region waits for the bank, and checks that the regions
streamed are exactly those of the lines sent. occupancy_top fills the tracker with
both paths holding their acknowledges, reads OCCUPANCY throughout against the range
0 to 256, and at the top against the lines accepted and not completed.

--- a/tb/sunward_mru_tb.sv
+++ b/tb/sunward_mru_tb.sv
@@ -2565,6 +2565,131 @@
     end
   endtask
 
+  // MARK QUEUE BACKLOG
+  // Path p is lost with a full ring whose lines have regions of their own, all in one log bank
+  // and each in a word of its own. The bank takes a mark every other cycle while the walker
+  // reads an entry every cycle, so the mark queue fills and takes in new regions while its
+  // oldest waits. The regions streamed on resync must be exactly those of the lines sent.
+  task automatic mark_one_bank_ring(int p, int bank, int low);
+    int     regions [$];
+    bit     expected [int];
+    int     streamed [int];
+    int     region;
+    longint start;
+    int     guard;
+    for (int i = 0; i < DEPTH + 40; i++) begin
+      regions.push_back(region_at(bank, i % 256, (low + i / 256) % 64));
+      expected[regions[i]] = 1'b1;
+    end
+    if (expected.size() != regions.size()) fail("the one-bank ring repeats a region");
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
+    // loss, and the rest of the lines while the walk marks the backlog
+    path_down(p);
+    start = cycle;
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
+  // OCCUPANCY AT ITS TOP
+  // Both paths hold their acknowledges, so no line completes and the workload fills the tracker
+  // until admission stops. OCCUPANCY is read all along and must keep to its field, and once no
+  // line has been accepted for a while it must equal the lines accepted and not completed.
+  task automatic occupancy_read(output int value);
+    logic [31:0] data;
+    reg_read(OFFSET_OCCUPANCY, data);
+    if (data[31:9] != 0 || data[8:0] > DEPTH)
+      fail($sformatf("OCCUPANCY read %08h, outside 0 to %0d", data, DEPTH));
+    value = int'(data[8:0]);
+  endtask
+
+  task automatic run_occupancy_top();
+    int     value;
+    int     top;
+    longint outstanding;
+    int     guard;
+    mesh_regions = '{30, 31, 32};
+    mesh_on = 1'b1;
+    wait_cycles(400);
+    occupancy_read(value);
+    if (value == 0) fail("OCCUPANCY reads 0 under the workload");
+
+    // tracker filled with completions stalled
+    for (int p = 0; p < 2; p++) remotes[p].ack_hold = 1'b1;
+    guard = 0;
+    top = 0;
+    while (cycle - mesh_last_accept < 60) begin
+      occupancy_read(value);
+      if (value > top) top = value;
+      if (++guard > 400) fail("the tracker never filled with both paths holding their acknowledges");
+    end
+    for (int i = 0; i < 16; i++) begin
+      occupancy_read(value);
+      outstanding = model.head - model.completed;
+      if (value != outstanding)
+        fail($sformatf("OCCUPANCY read %0d with %0d lines accepted and not completed", value, outstanding));
+      if (value > top) top = value;
+    end
+    if (top != DEPTH) fail($sformatf("OCCUPANCY reached %0d with the tracker full, not %0d", top, DEPTH));
+    $display("OCCUPANCY %0d with %0d lines accepted and not completed", value, outstanding);
+
+    // drained
+    mesh_on = 1'b0;
+    for (int p = 0; p < 2; p++) remotes[p].ack_hold = 1'b0;
+    wait_idle_mesh();
+    wait_completions(5000);
+    wait_cycles(20);
+    occupancy_read(value);
+    if (value != 0) fail($sformatf("OCCUPANCY read %0d with every line completed", value));
+    drain_and_pass();
+  endtask
+
   // A second done for a region is sent at a sweep of delays after retirement passes the hold
   // point of its first done. Taken before the entry is released, it restarts the wait, so a
   // write allocated before it keeps the region dirty. From the release cycle on it is refused
@@ -2883,6 +3008,13 @@
         mark_unaliased_ring(1, 23);
         drain_and_pass();
       end
+      "mark_queue_backlog": begin
+        bring_up(1, 1, 1);
+        mark_one_bank_ring(0, 3, 11);
+        mark_one_bank_ring(1, 6, 29);
+        drain_and_pass();
+      end
+      "occupancy_top": begin bring_up(1, 1, 1); run_occupancy_top(); end
       "resync":       begin bring_up(1, 1, 1); second_done_at_release(); run_resync(); end
       // The stale done at the offer alone, outside the sign-off runs, since on release 1.0's RTL the sweep fails first.
       "stale_done":   begin bring_up(1, 1, 1); stale_done_at_offer(); drain_and_pass(); end
