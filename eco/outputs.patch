In release 1.0 a core reset that catches a tile's last beat on the port takes vox_valid low at
once but leaves vox_last high for one more clk_core cycle, because out_last clears only at the
next edge. vox_last is now gated by the synchronized core reset as vox_valid already is, so both
are low from the same edge. The testbench adds the run last_beat_reset and a port check for this.

--- a/rtl/vox_egress.sv
+++ b/rtl/vox_egress.sv
@@ -22,7 +22,7 @@
 
   assign fifo_pop = fifo_valid & (~out_valid | vox_ready);
   assign vox_valid = out_valid & rst_n;
-  assign vox_last = out_last;
+  assign vox_last = out_last & rst_n;
   assign beat_accepted = vox_valid & vox_ready;
 
   always_ff @(posedge clk) begin
--- a/tb/palani_bp_tb.sv
+++ b/tb/palani_bp_tb.sv
@@ -170,6 +170,11 @@
     core_armed && vox_valid === 1'b1 && vox_ready === 1'b0 |=> vox_valid === 1'b1 && $stable(vox_data) && $stable(vox_last))
     else fail("voxel beat changed before it was accepted");
 
+  core_reset_no_last: assert property (@(posedge clk_core)
+    !core_reset_history[1] |-> vox_last === 1'b0)
+    else fail($sformatf("vox_last %b in a core reset (reset history %b)", $sampled(vox_last),
+                        $sampled(core_reset_history)));
+
   ring_valid_known: assert property (@(posedge clk_ring)
     ring_armed || !ring_reset_history[1] |-> !$isunknown(ring_out_valid))
     else fail("ring_out_valid unknown");
@@ -989,6 +994,77 @@
     check_core_registers("after a core reset under back-pressure");
   endtask
 
+  // the edges at which vox_valid, vox_last and the reset's hold on the port first go low
+  bit last_reset_watch = 1'b0;
+  longint reset_acting_cycle = -1;
+  longint valid_low_cycle = -1;
+  longint last_low_cycle = -1;
+
+  always @(posedge clk_core) begin
+    if (last_reset_watch) begin
+      if (reset_acting_cycle < 0 && !core_reset_history[1]) begin
+        reset_acting_cycle = core_cycle;
+      end
+      if (valid_low_cycle < 0 && vox_valid !== 1'b1) begin
+        valid_low_cycle = core_cycle;
+      end
+      if (last_low_cycle < 0 && vox_last !== 1'b1) begin
+        last_low_cycle = core_cycle;
+      end
+    end
+  end
+
+  task automatic run_last_beat_reset();
+    ring_write(REG_CONFIG, 32'h0000_0201);
+    wait_ring_cycles(30);
+    source.send_realistic_tile(-8, -8, 0, 1, 1, 2, 0, 1'b1);
+
+    // hold the sink, then let beats go one a cycle until only the tile's last is left, and wait for it
+    while (source.beat_index < 500) begin
+      @(posedge clk_core);
+    end
+    ready_hold = 1'b1;
+    wait_core_cycles(40);
+    while (source.beat_index < 511) begin
+      @(posedge clk_core);
+      #(core_period / 4.0);
+      ready_hold = source.beat_index >= 511;
+    end
+    for (int wait_cycles = 0; wait_cycles < 200 && vox_valid !== 1'b1; wait_cycles++) begin
+      @(posedge clk_core);
+      #(core_period / 4.0);
+    end
+    wait_core_cycles(3);
+    #(core_period / 4.0);
+    if (vox_valid !== 1'b1 || vox_last !== 1'b1 || vox_ready !== 1'b0) begin
+      fail($sformatf("last beat not held before the reset: vox_valid %b vox_last %b vox_ready %b", vox_valid,
+                     vox_last, vox_ready));
+    end
+
+    // vox_last falls at the same edge as vox_valid, the one at which the reset holds the port
+    last_reset_watch = 1'b1;
+    core_reset_assert();
+    core_reset_recover();
+    if (cut_beats != 511) begin
+      fail($sformatf("the reset cut the tile after %0d beats, not 511", cut_beats));
+    end
+
+    // a tile offered from the first cycle after the release, into a sink that is ready again
+    source.send_realistic_tile(8, -8, 0, 1, 2, 2, 1, 1'b1);
+    wait_core_cycles(6);
+    last_reset_watch = 1'b0;
+    if (valid_low_cycle != reset_acting_cycle || last_low_cycle != reset_acting_cycle) begin
+      fail($sformatf("reset holds the port from cycle %0d, vox_valid low from %0d, vox_last low from %0d",
+                     reset_acting_cycle, valid_low_cycle, last_low_cycle));
+    end else begin
+      note($sformatf("vox_valid and vox_last low from cycle %0d", reset_acting_cycle));
+    end
+    core_reset_release();
+    ready_hold = 1'b0;
+    wait_all_tiles();
+    check_core_registers("after a core reset on the last beat");
+  endtask
+
   task automatic run_ring_reset();
     logic [31:0] frames;
 
@@ -1305,6 +1381,7 @@
       "power_up": run_power_up();
       "ring": run_ring();
       "core_reset": run_core_reset();
+      "last_beat_reset": run_last_beat_reset();
       "ring_reset": run_ring_reset();
       "protocol": run_protocol();
       "random": run_random();
