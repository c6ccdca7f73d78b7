Release 2.1 bench: the runs flag_across_clear and mark_after_clear, added to the bench
without changing a line of it, after release 2.0.1's patch. In flag_across_clear a region
marked while path B is down is taken by the copy engine, which holds its done while
software clears the log and two lines of the region are written and complete. The done is
then sent for one cycle, and the region must be offered again within 8,000 cycles, more
than a scan of the whole log. It is tried for four regions with the lines after the
LOG_CLEAR and for two with the lines before it.

In mark_after_clear a region marked while one path is down is copied, the path goes down
again before the done, and the entry is released with a clear. A line of the region is then
written in that loss, and the region must be offered within 8,000 cycles of the path's
return. The clear must have emptied the mark filter of the region's bank, or the second
mark is skipped as a repeat. The loss comes before the done so that no scan is in flight
at the release, since a clear held off by a scan leaves a cycle in which a wrong filter
term still empties the filter. It is tried for three regions in bank 2 and one in bank 5,
with each path in turn.

--- a/tb/sunward_mru_tb.sv
+++ b/tb/sunward_mru_tb.sv
@@ -2692,6 +2692,135 @@
     drain_and_pass();
   endtask
 
+  // FLAG ACROSS A LOG CLEAR
+  // A region marked while path B is down is taken by the copy engine, which holds its done.
+  // Software clears the log, and two lines of the region are written and complete, so the
+  // walker flags the entry while the sweep has already cleared the region's bit. With
+  // flag_first the lines come before the clear instead. Either way the region must be offered
+  // again after its done. A scan of the whole log takes about 5,100 cycles, so the bound is
+  // 8,000 cycles from the done.
+  localparam int FLAG_REOFFER_CYCLES = 8000;
+
+  task automatic flag_across_clear(int region, bit flag_first);
+    longint clear_at;
+    longint done_at;
+    logic [31:0] status;
+    string  order;
+
+    if (flag_first) order = "before";
+    else order = "after";
+
+    // log cleared, both paths live, resync on
+    reg_write(OFFSET_CTRL, 32'h1);
+    reg_write(OFFSET_LOG_CMD, 32'h1);
+    wait_sweep();
+    model.log_cleared(axi_write_accepted);
+
+    // one line of the region while path B is down
+    path_down(1);
+    send_lines('{region}, 1);
+    wait_completions(5000);
+    path_up(1);
+
+    // the engine takes the region and holds its done
+    copy_hold = 1'b1;
+    wait_held(region);
+    held_regions = held_regions.find(held) with (held != region);
+
+    // LOG_CLEAR and two lines of the region, in either order
+    if (flag_first) begin
+      send_lines('{region}, 2);
+      wait_completions(5000);
+    end
+    reg_write(OFFSET_LOG_CMD, 32'h1);
+    clear_at = axi_write_accepted;
+    wait_sweep();
+    model.log_cleared(clear_at);
+    if (!flag_first) begin
+      send_lines('{region}, 2);
+      wait_completions(5000);
+    end
+    wait_cycles(20);
+
+    // the done, for one cycle
+    copy_hold = 1'b0;
+    send_done(region);
+    done_at = cycle + 1;
+    while (mesh_rgn_valid !== 1'b1 || mesh_rgn_number !== 17'(region) || cycle <= done_at) begin
+      @(tick);
+      if (cycle - done_at > FLAG_REOFFER_CYCLES) begin
+        reg_read(OFFSET_STATUS, status);
+        fail($sformatf("region %0d, flagged %s the LOG_CLEAR at cycle %0d, was not offered again in %0d cycles after its done at cycle %0d (STATUS %08h)",
+                       region, order, clear_at, FLAG_REOFFER_CYCLES, done_at, status));
+      end
+    end
+    $display("region %0d flagged %s the LOG_CLEAR at cycle %0d: done at cycle %0d, offered again %0d cycles later",
+             region, order, clear_at, done_at, cycle - done_at);
+    resync_converge(20000);
+  endtask
+
+  // MARK AFTER A CLEAR
+  // A region marked while a path is down is copied, and its entry is released with a clear,
+  // which must empty the mark filter of the region's bank. A line of the region written in
+  // the next loss is then marked again, and the region must be offered once the path is back.
+  // A filter that kept the region would skip that mark as a repeat and lose the region. The
+  // path goes down before the done, because a scan in flight holds the clear off for a cycle
+  // and a filter emptied in that cycle would hide the fault.
+  task automatic mark_after_clear(int p, int region);
+    longint done_at;
+    longint written_at;
+    longint up_at;
+    logic [31:0] status;
+    int     guard;
+
+    // log cleared, both paths live, resync on
+    reg_write(OFFSET_CTRL, 32'h1);
+    reg_write(OFFSET_LOG_CMD, 32'h1);
+    wait_sweep();
+    model.log_cleared(axi_write_accepted);
+
+    // the region is the last mark in its bank
+    path_down(p);
+    send_lines('{region}, 1);
+    wait_completions(5000);
+    path_up(p);
+
+    // the engine takes the region, the path goes down and the done follows
+    copy_hold = 1'b1;
+    wait_held(region);
+    held_regions = held_regions.find(held) with (held != region);
+    path_down(p);
+    copy_hold = 1'b0;
+    send_done(region);
+    done_at = cycle + 1;
+
+    // the entry is released with a clear, no scan in flight
+    guard = 0;
+    reg_read(OFFSET_STATUS, status);
+    while (status[11:8] !== 4'd0) begin
+      if (++guard > 40) fail($sformatf("region %0d still held in the resync table after its done at cycle %0d", region, done_at));
+      reg_read(OFFSET_STATUS, status);
+    end
+
+    // one line of the region in the same loss
+    written_at = cycle;
+    send_lines('{region}, 1);
+    wait_completions(5000);
+    path_up(p);
+    up_at = cycle;
+
+    // Ports and registers, Ordering and collisions: a clear of a bank empties that bank's mark filter.
+    while (mesh_rgn_valid !== 1'b1 || mesh_rgn_number !== 17'(region)) begin
+      @(tick);
+      if (cycle - up_at > FLAG_REOFFER_CYCLES)
+        fail($sformatf("region %0d, released with a clear after its done at cycle %0d and written at cycle %0d with path %s down, was not offered in %0d cycles after the path came up at cycle %0d",
+                       region, done_at, written_at, p ? "B" : "A", FLAG_REOFFER_CYCLES, up_at));
+    end
+    $display("region %0d released with a clear after its done at cycle %0d, written at cycle %0d with path %s down: offered again %0d cycles after the path came up",
+             region, done_at, written_at, p ? "B" : "A", cycle - up_at);
+    resync_converge(20000);
+  endtask
+
   // A second done for a region is sent at a sweep of delays after retirement passes the hold
   // point of its first done. Taken before the entry is released, it restarts the wait, so a
   // write allocated before it keeps the region dirty. From the release cycle on it is refused
@@ -3017,6 +3146,24 @@
         drain_and_pass();
       end
       "occupancy_top": begin bring_up(1, 1, 1); run_occupancy_top(); end
+      "flag_across_clear": begin
+        bring_up(1, 1, 1);
+        flag_across_clear(region_at(1, 40, 3), 1'b0);
+        flag_across_clear(region_at(4, 90, 17), 1'b0);
+        flag_across_clear(region_at(6, 150, 42), 1'b0);
+        flag_across_clear(region_at(7, 250, 60), 1'b0);
+        flag_across_clear(region_at(2, 20, 9), 1'b1);
+        flag_across_clear(region_at(5, 200, 33), 1'b1);
+        drain_and_pass();
+      end
+      "mark_after_clear": begin
+        bring_up(1, 1, 1);
+        mark_after_clear(0, region_at(2, 30, 5));
+        mark_after_clear(1, region_at(2, 180, 50));
+        mark_after_clear(0, region_at(5, 70, 21));
+        mark_after_clear(1, region_at(2, 255, 63));
+        drain_and_pass();
+      end
       "resync":       begin bring_up(1, 1, 1); second_done_at_release(); run_resync(); end
       // The stale done at the offer alone, outside the sign-off runs, since on release 1.0's RTL the sweep fails first.
       "stale_done":   begin bring_up(1, 1, 1); stale_done_at_offer(); drain_and_pass(); end
