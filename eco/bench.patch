--- a/model/mru_ref_model.sv
+++ b/model/mru_ref_model.sv
@@ -104,6 +104,11 @@
     endcase
   endfunction
 
+  // What a done on mesh_rgn_done does. A done counts only for a region that the copy engine has
+  // taken. A second done counts while the entry of the first still waits, which only the
+  // walker's table shows.
+  typedef enum {DONE_COPY, DONE_AGAIN, DONE_REFUSED} done_kind_e;
+
   function automatic bit is_live(path_state_e state);
     return state == STATE_LIVE || state == STATE_RETRAIN;
   endfunction
@@ -146,6 +151,7 @@
     longint      stream_cycle[int];
     longint      done_cycle[int];
     bit          in_copy[int];
+    bit          on_offer[int];           // offered on the stream and not yet taken
     longint      cleared_stream[int];     // copy during which a log clear wiped the region
     longint      copy_write[int];
     longint      copy_mark[int];
@@ -190,6 +196,7 @@
       dirty_cycle.delete();
       need_stream_after.delete();
       in_copy.delete();
+      on_offer.delete();
       cleared_stream.delete();
       copy_write.delete();
       copy_mark.delete();
@@ -460,6 +467,7 @@
         end
       end
       if (need_stream_after.exists(region) && need_stream_after[region] < cycle) need_stream_after.delete(region);
+      on_offer.delete(region);
       in_copy[region] = 1;
       stream_cycle[region] = cycle;
       copy_write.delete(region);
@@ -468,6 +476,18 @@
       return 1;
     endfunction
 
+    // A region offered while the copy engine holds ready low.
+    function void region_offered(int region);
+      on_offer[region] = 1;
+    endfunction
+
+    // A done for a region at the offer belongs to an earlier copy, so it is refused.
+    function done_kind_e done_kind(int region);
+      if (on_offer.exists(region) || !stream_cycle.exists(region)) return DONE_REFUSED;
+      if (in_copy.exists(region) && in_copy[region]) return DONE_COPY;
+      return DONE_AGAIN;
+    endfunction
+
     function bit cleared_copy(int region);
       return cleared_stream.exists(region) && stream_cycle.exists(region)
              && cleared_stream[region] == stream_cycle[region];
--- a/tb/sunward_mru_tb.sv
+++ b/tb/sunward_mru_tb.sv
@@ -469,6 +469,7 @@
         end
         rgn_offer = 1'b0;
       end else begin
+        if (!rgn_offer) model.region_offered(int'(mesh_rgn_number));
         rgn_offer = 1'b1;
       end
     end else begin
@@ -1707,6 +1708,9 @@
     rgn_percent = 100;
     resync_converge(20000);
 
+    // a stale done while the region waits at the offer
+    stale_done_at_offer();
+
     // a done for a region outside the table
     extra_done = 555;
     error_expected[BIT_RGN_DONE] = 1'b1;
@@ -2369,12 +2373,21 @@
 
   // A second done for a region is sent at a sweep of delays after retirement passes the hold
   // point of its first done. Taken before the entry is released, it restarts the wait, so a
-  // write allocated before it keeps the region dirty. Only a done that meets the release itself
-  // may go with the entry. Every table entry is then tried at the last delay taken in time.
+  // write allocated before it keeps the region dirty. From the release cycle on it is refused
+  // with RGN_DONE. A done that goes with the release, with no error and no new wait, fails at
+  // any delay. Every table entry is then tried at the last delay taken and the first refused.
   localparam int DONE_TAKEN = 0;   // the entry waits again
   localparam int DONE_LOST  = 1;   // the entry was released with the done, and no error
   localparam int DONE_LATE  = 2;   // the entry was released before it, and RGN_DONE is set
 
+  function automatic string done_outcome(int outcome);
+    case (outcome)
+      DONE_TAKEN: return "taken, the entry waits again";
+      DONE_LATE:  return "refused with RGN_DONE";
+      default:    return "lost with the release, no error";
+    endcase
+  endfunction
+
   task automatic second_done_trial(int entry, int delay, output int outcome);
     int          batch [$];
     int          region;
@@ -2416,6 +2429,7 @@
     wait_cycles(20);
     cpl_percent = 100;
     wait_cycles(delay);
+    if (model.done_kind(region) != DONE_AGAIN) fail($sformatf("region %0d has no completed copy in the model", region));
     extra_done = region;
     done_cycle = cycle + 1;
     wait_cycles(30);
@@ -2443,27 +2457,118 @@
   task automatic second_done_at_release();
     int outcome;
     int first_late;
-    int lost;
     int last_taken;
+    int lost [$];
     first_late = -1;
-    lost = 0;
     last_taken = -1;
     for (int delay = 0; delay < 24 && first_late < 0; delay++) begin
       second_done_trial(0, delay, outcome);
+      $display("second done at delay %0d: %s", delay, done_outcome(outcome));
       if (outcome == DONE_LATE) first_late = delay;
-      else if (outcome == DONE_LOST) lost++;
-      else if (lost > 0) fail($sformatf("a second done at delay %0d was taken after an earlier one was lost", delay));
+      else if (outcome == DONE_LOST) lost.push_back(delay);
+      else if (lost.size() > 0) fail($sformatf("a second done at delay %0d was taken after an earlier one was lost", delay));
       else last_taken = delay;
     end
+    if (lost.size() > 0)
+      fail($sformatf("a second done at delay %0d went with the release of its entry, with no error and no new wait",
+                     lost[0]));
     if (first_late < 0) fail("every second done was taken, so none met the release");
     if (last_taken < 0) fail("no second done was taken before the release");
-    if (lost > 1) fail($sformatf("second dones at %0d delays went with the release of their entry", lost));
-    $display("second done taken up to delay %0d, released at %0d", last_taken, first_late);
+    $display("second done taken up to delay %0d, refused from %0d", last_taken, first_late);
     for (int entry = 1; entry < RESYNC_TABLE; entry++) begin
       second_done_trial(entry, last_taken, outcome);
       if (outcome != DONE_TAKEN)
-        fail($sformatf("a second done before the release of table entry %0d was not taken (outcome %0d)", entry, outcome));
+        fail($sformatf("a second done before the release of table entry %0d was %s", entry, done_outcome(outcome)));
+      second_done_trial(entry, first_late, outcome);
+      if (outcome != DONE_LATE)
+        fail($sformatf("a second done in the release cycle of table entry %0d was %s", entry, done_outcome(outcome)));
+    end
+  endtask
+
+  // send_lines returns once the last line is handed to the agent, before the pins take it.
+  task automatic write_and_retire(int region);
+    longint start;
+    start = model.head;
+    send_lines('{region}, 1);
+    while (model.head == start) @(tick);
+    wait_completions(5000);
+  endtask
+
+  // Eight copies are held and written into. The done of one of them then releases its entry
+  // without a clear, and the region is offered again into the same table entry while the copy
+  // engine holds ready low. A late second done of the first copy must be refused with RGN_DONE
+  // and leave the new entry waiting at the offer. The engine then takes the region and it is
+  // written into again. Each table entry is tried in turn, and every region must be streamed
+  // once more after the dones of the proper copies.
+  task automatic stale_done_at_offer();
+    int          batch [$];
+    int          order [$];
+    int          region;
+    longint      start;
+    logic [31:0] status;
+    logic [31:0] error;
+    for (int b = 0; b < RESYNC_TABLE; b++) batch.push_back(region_at(b, 160, 40 + b));
+
+    // eight held copies, each written into
+    reg_write(OFFSET_CTRL, 32'h0);
+    mesh_in_order = 1'b1;
+    mesh_order_next = 0;
+    mesh_on = 1'b1;
+    mark_regions(1, batch, 40);
+    mesh_in_order = 1'b0;
+    path_up(1);
+    wait_idle_mesh();
+    wait_completions(5000);
+    copy_hold = 1'b1;
+    reg_write(OFFSET_CTRL, 32'h1);
+    start = cycle;
+    while (held_regions.size() < RESYNC_TABLE) begin
+      @(tick);
+      if (cycle - start > 8000) fail($sformatf("%0d of %0d regions streamed", held_regions.size(), RESYNC_TABLE));
+    end
+    order = held_regions;
+    foreach (order[entry]) write_and_retire(order[entry]);
+
+    for (int entry = 0; entry < RESYNC_TABLE; entry++) begin
+      region = order[entry];
+
+      // done of the first copy, then the region offered again
+      rgn_percent = 0;
+      held_regions = held_regions.find(held) with (held != region);
+      send_done(region);
+      start = cycle;
+      while (mesh_rgn_valid !== 1'b1 || mesh_rgn_number !== 17'(region)) begin
+        @(tick);
+        if (cycle - start > 8000) fail($sformatf("region %0d, written during its copy, was not offered again", region));
+      end
+      wait_cycles(20);
+      reg_expect(OFFSET_STATUS, 32'h0000_0F00, 32'(RESYNC_TABLE) << 8, "entries before a stale done");
+      reg_expect(OFFSET_ERROR, 32'h1 << BIT_RGN_DONE, 32'h0, "RGN_DONE before a stale done");
+
+      // stale done
+      if (model.done_kind(region) != DONE_REFUSED) fail($sformatf("region %0d is not at the offer in the model", region));
+      extra_done = region;
+      wait_cycles(20);
+      reg_read(OFFSET_STATUS, status);
+      reg_read(OFFSET_ERROR, error);
+      if (!error[BIT_RGN_DONE] || status[11:8] != 4'(RESYNC_TABLE))
+        fail($sformatf("a stale done for region %0d at the offer in table entry %0d was taken: STATUS %08h, ERROR %08h",
+                       region, entry, status, error));
+      if (mesh_rgn_valid !== 1'b1 || mesh_rgn_number !== 17'(region))
+        fail($sformatf("region %0d withdrawn from the offer after a stale done", region));
+      reg_write(OFFSET_ERROR, 32'h1 << BIT_RGN_DONE);
+
+      // the proper copy, written into
+      rgn_percent = 100;
+      wait_held(region);
+      write_and_retire(region);
     end
+
+    // every region stays dirty after its proper copy
+    copy_hold = 1'b0;
+    release_copies();
+    resync_converge(30000);
+    reg_expect(OFFSET_ERROR, 32'h1 << BIT_RGN_DONE, 32'h0, "RGN_DONE after the dones of the proper copies");
   endtask
 
   // In shift mode every domain root follows scan_clk. A region offered on the stream stays
@@ -2551,7 +2656,7 @@
     longint limit;
     name = "workload";
     void'($value$plusargs("test=%s", name));
-    limit = (name == "wrap") ? 200000 : (name == "loss_regions" || name == "resync") ? 400000 : 80000;
+    limit = (name == "wrap") ? 200000 : (name == "loss_regions" || name == "resync" || name == "stale_done") ? 400000 : 80000;
     #1;
     #(real'(limit) * period_ns);
     fail($sformatf("watchdog: the run did not finish in %0d cycles", limit));
@@ -2579,6 +2684,8 @@
         run_loss_regions();
       end
       "resync":       begin bring_up(1, 1, 1); second_done_at_release(); run_resync(); end
+      // The stale done at the offer alone, outside the sign-off runs, since on release 1.0's RTL the sweep fails first.
+      "stale_done":   begin bring_up(1, 1, 1); stale_done_at_offer(); drain_and_pass(); end
       "path_up":      begin bring_up(1, 0, 1); run_path_up(); end
       "resets":       begin bring_up(1, 1, 1); run_resets(); end
       "wrap":         begin bring_up(1, 1, 1); run_wrap(); end
