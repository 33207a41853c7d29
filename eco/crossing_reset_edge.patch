Release 1.4: a configuration sender that its own reset finds with the request high takes the
bundle at the edge where the reset makes the request fall, so that the receiver, which takes
that fall as a transfer, captures the data as they stood when the reset took effect and never
a bundle that the sender took before. In release 1.3 a ring reset that took effect after the
core's receiver had acknowledged the request pending through a core reset, and before the
sender had answered, handed the core the CONFIG of before the core reset. The testbench adds
the run reset_overlap, also part of the ring_reset run since sign-off takes twelve runs at
most: seventeen ring resets from 30 ns before to 50 ns after the release of a core reset,
each with a one-pass tile offered from the first cycle after that reset. Applied after
register_crossings.patch to a copy of the sources (make lp-rtl). The behaviour is described
in "Interface and behaviour", section "Register crossings".

diff -ruN a/rtl/handshake_sender.sv b/rtl/handshake_sender.sv
--- a/rtl/handshake_sender.sv
+++ b/rtl/handshake_sender.sv
@@ -15,6 +15,7 @@
 
   logic acknowledge_sync;
   logic idle;
+  logic take;
   logic bundle_clk;
 
   sync_2ff u_acknowledge_sync (
@@ -30,12 +31,17 @@
 
     assign unused_rst_n = rst_n;
     assign idle = acknowledge_sync == request;
+    assign take = idle;
 
     always_ff @(posedge clk) begin
       request <= ~acknowledge_sync;
     end
   end else begin : g_stop_in_reset
     assign idle = rst_n & (acknowledge_sync == request);
+    // A reset that finds the request high makes it fall, which the receiver takes as a transfer.
+    // The bundle is taken at that edge too, so that the receiver then captures the data as they
+    // stood when the reset took effect and never a bundle taken before
+    assign take = idle | (~rst_n & request);
 
     always_ff @(posedge clk) begin
       if (!rst_n) begin
@@ -46,10 +52,10 @@
     end
   end
 
-  // the bundle only changes together with a request toggle
+  // the bundle only changes together with a request edge
   clock_gate u_bundle_gate (
     .clk      (clk),
-    .enable   (idle),
+    .enable   (take),
     .scan_en  (scan_en),
     .gated_clk(bundle_clk)
   );
diff -ruN a/tb/palani_bp_tb.sv b/tb/palani_bp_tb.sv
--- a/tb/palani_bp_tb.sv
+++ b/tb/palani_bp_tb.sv
@@ -1331,6 +1331,114 @@
     check_core_registers("after a ring reset");
   endtask
 
+  // whether the first beat of the tile at the head, waiting on the port, is the model's at this out_shift
+  function automatic bit head_beat_at_shift(int shift);
+    int slot;
+    bit matched;
+    slot = source.expected_head % MAX_TILES;
+    matched = 1'b1;
+    for (int q = 0; q < 4; q++) begin
+      matched &= vox_data[32 * q +: 32] === output_field(source.expected_voxels[slot][q], shift);
+    end
+    return matched;
+  endfunction
+
+  // A CONFIG with out_shift 3 held for 1.1 us before a core reset of 600 cycles, one with out_shift 5 written 200
+  // cycles into it, a one-pass tile offered from the first cycle after it, and a ring reset alone of 400 ns
+  // asserted at one of 17 moments from 30 ns before to 50 ns after rst_core_n rises. A core released before
+  // the ring reset takes effect runs the tile with the CONFIG written in the core reset (out_shift 5). A core
+  // released while the ring is in reset takes no CONFIG until the ring reset has ended, and so runs the tile
+  // with the default (out_shift 0); within the synchronizer's delay, three clk_core cycles, of the ring
+  // reset taking effect either may come. No tile runs with the CONFIG from before the core reset. The next
+  // core reset cuts each tile but the last after its first beat
+  task automatic run_reset_overlap();
+    longint asserted;
+    realtime release_time;
+    realtime core_effect_time;
+    realtime ring_effect_time;
+    real offset;
+    int slot;
+    int shift;
+    int expected;
+    int candidates [3] = '{5, 0, 3};
+    int counts [int];
+    for (int step = 0; step <= 16; step++) begin
+      offset = -30.0 + 5.0 * step;
+      ring_write(REG_CONFIG, 32'h0000_0301);
+      wait_ring_cycles(110);
+
+      load_pause = 1'b1;
+      core_reset_assert();
+      asserted = core_cycle;
+      release_time = $realtime + 600 * core_period;
+      wait_core_cycles(4);
+      forget_core_state();
+      while (core_cycle < asserted + 200) begin
+        @(posedge clk_core);
+      end
+      ring_write(REG_CONFIG, 32'h0000_0501);
+      source.send_nop();
+      source.send_realistic_tile(16, -8, 0, 1, 2, 5, 1, 1'b1);
+      ready_hold = 1'b1;
+      fork
+        begin
+          #(release_time - $realtime);
+          rst_core_n = 1'b1;
+          load_pause = 1'b0;
+          while (!core_reset_history[1]) begin
+            @(posedge clk_core);
+          end
+          core_effect_time = $realtime;
+        end
+        begin
+          #(release_time + offset - $realtime);
+          rst_ring_n = 1'b0;
+          while (ring_reset_history[1]) begin
+            @(posedge clk_ring);
+          end
+          ring_effect_time = $realtime;
+          #(release_time + offset + 400.0 - $realtime);
+          rst_ring_n = 1'b1;
+        end
+      join
+      ring_scratch_value = '0;
+      ring_config_value = CONFIG_DEFAULT;
+
+      // the first beat waits on the port, and its sums give the out_shift
+      while (vox_valid !== 1'b1) begin
+        @(posedge clk_core);
+      end
+      slot = source.expected_head % MAX_TILES;
+      shift = -1;
+      foreach (candidates[i]) begin
+        if (shift < 0 && head_beat_at_shift(candidates[i])) begin
+          shift = candidates[i];
+        end
+      end
+      if (core_effect_time < ring_effect_time) begin
+        expected = 5;
+      end else if (core_effect_time > ring_effect_time + 3.0 * core_period) begin
+        expected = 0;
+      end else begin
+        expected = shift == 0 ? 0 : 5;
+      end
+      note($sformatf("ring reset %0.1f ns after the core reset's release, in effect %0.1f ns after the core's: out_shift %0d",
+                     offset, ring_effect_time - core_effect_time, shift));
+      if (shift != expected) begin
+        fail($sformatf("ring reset %0.1f ns after the core reset's release, in effect %0.1f ns after the core's: the tile came out with out_shift %0d, not %0d",
+                       offset, ring_effect_time - core_effect_time, shift, expected));
+      end
+      counts[shift] = counts.exists(shift) ? counts[shift] + 1 : 1;
+      source.expected_shift[slot] = shift >= 0 ? shift : expected;
+      ready_hold = 1'b0;
+    end
+    wait_all_tiles();
+    foreach (counts[shift]) begin
+      note($sformatf("%0d of 17 tiles near a ring reset came out with out_shift %0d", counts[shift], shift));
+    end
+    check_core_registers("after ring resets near the end of core resets");
+  endtask
+
   task automatic run_protocol();
     int t;
     source.header_noise = 1'b1;
@@ -1554,6 +1662,8 @@
       "workload": watchdog_ns = 60000.0;
       "backpressure": watchdog_ns = 80000.0;
       "core_reset": watchdog_ns = 160000.0;
+      "ring_reset": watchdog_ns = 240000.0;
+      "reset_overlap": watchdog_ns = 200000.0;
       default: watchdog_ns = 60000.0;
     endcase
 
@@ -1582,11 +1692,13 @@
       "ring_reset": begin
         run_ring_reset();
         run_ring_reset_counts();
+        run_reset_overlap();
       end
       "core_reset_config": run_core_reset_config();
       "core_reset_stop": run_core_reset_stop();
       "core_reset_status": run_core_reset_status();
       "ring_reset_counts": run_ring_reset_counts();
+      "reset_overlap": run_reset_overlap();
       "protocol": run_protocol();
       "random": run_random();
       default: fail({"unknown test ", test_name});
