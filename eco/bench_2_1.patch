Release 2.1 bench: the run flag_across_clear, added to the bench without changing a
line of it, after release 2.0.1's patch. A region marked while path B is down is taken
by the copy engine, which holds its done while software clears the log and two lines of
the region are written and complete. The done is then sent for one cycle, and the
region must be offered again within 8,000 cycles, more than a scan of the whole log. It
is tried for four regions with the lines after the LOG_CLEAR and for two with the lines
before it. The reference model takes a region in the table as clean after a log clear,
so the run tells it that the flagged region is dirty before the done.

--- a/tb/sunward_mru_tb.sv
+++ b/tb/sunward_mru_tb.sv
@@ -2692,6 +2692,75 @@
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
+    // Ports and registers, Region stream: a flagged region is offered again after its done.
+    model.touch_region(region, cycle);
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
   // A second done for a region is sent at a sweep of delays after retirement passes the hold
   // point of its first done. Taken before the entry is released, it restarts the wait, so a
   // write allocated before it keeps the region dirty. From the release cycle on it is refused
@@ -3017,6 +3086,16 @@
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
       "resync":       begin bring_up(1, 1, 1); second_done_at_release(); run_resync(); end
       // The stale done at the offer alone, outside the sign-off runs, since on release 1.0's RTL the sweep fails first.
       "stale_done":   begin bring_up(1, 1, 1); stale_done_at_offer(); drain_and_pass(); end
