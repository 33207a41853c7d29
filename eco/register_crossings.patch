Release 1.3: each receiver of the register crossings holds its acknowledge at 0 in its own
reset and acknowledges the first request after the reset without taking the bundle, so that
after a reset longer than a round trip its first capture is of a bundle that the sender took
after that reset ended. The status sender keeps transferring through a core reset, so the
ring domain's copy of STATUS, TILES_DONE and OUTSIDE_COUNT follows the reset core. The
configuration sender still stops in a ring reset. The testbench's cycle model of the
configuration handshake follows the new receiver, and four cases check the crossings after a
long reset of either side (core_reset_config, core_reset_stop, core_reset_status,
ring_reset_counts), each a run of its own, and the first three also in the core_reset run
and the last in the ring_reset run, since sign-off takes twelve runs at most. Applied after
sram_clock_enable.patch to a copy of the sources (make lp-rtl). The behaviour is described
in "Interface and behaviour", section "Register crossings".

diff -ruN a/rtl/handshake_receiver.sv b/rtl/handshake_receiver.sv
--- a/rtl/handshake_receiver.sv
+++ b/rtl/handshake_receiver.sv
@@ -13,6 +13,8 @@
 );
 
   logic request_sync;
+  logic toggle;
+  logic stale;
   logic copy_clk;
 
   sync_2ff u_request_sync (
@@ -21,13 +23,19 @@
     .q  (request_sync)
   );
 
-  assign capture = rst_n & (request_sync != acknowledge);
+  // A reset holds the acknowledge low, so the sender may keep a bundle that it took before or
+  // during the reset. The first request after the reset is therefore acknowledged without a
+  // capture, and the copy takes the bundle of the next one
+  assign toggle = rst_n & (request_sync != acknowledge);
+  assign capture = toggle & ~stale;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       acknowledge <= 1'b0;
-    end else if (capture) begin
+      stale <= 1'b1;
+    end else if (toggle) begin
       acknowledge <= ~acknowledge;
+      stale <= 1'b0;
     end
   end
 
diff -ruN a/rtl/handshake_sender.sv b/rtl/handshake_sender.sv
--- a/rtl/handshake_sender.sv
+++ b/rtl/handshake_sender.sv
@@ -1,5 +1,8 @@
 module handshake_sender #(
-  parameter int WIDTH = 8
+  parameter int WIDTH = 8,
+  // 1: the sender keeps transferring while its own side is in reset, so the receiver's copy follows
+  // the reset values of the data. 0: a reset stops it with its request low
+  parameter bit SEND_IN_RESET = 1'b0
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -20,13 +23,26 @@
     .q  (acknowledge_sync)
   );
 
-  assign idle = rst_n & (acknowledge_sync == request);
+  if (SEND_IN_RESET) begin : g_send_in_reset
+    // toggling whenever the acknowledge has caught up is the same as following the inverted
+    // acknowledge, which also makes the request known as soon as the acknowledge is
+    logic unused_rst_n;
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      request <= 1'b0;
-    end else if (idle) begin
-      request <= ~request;
+    assign unused_rst_n = rst_n;
+    assign idle = acknowledge_sync == request;
+
+    always_ff @(posedge clk) begin
+      request <= ~acknowledge_sync;
+    end
+  end else begin : g_stop_in_reset
+    assign idle = rst_n & (acknowledge_sync == request);
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        request <= 1'b0;
+      end else if (idle) begin
+        request <= ~request;
+      end
     end
   end
 
diff -ruN a/rtl/ring_sync.sv b/rtl/ring_sync.sv
--- a/rtl/ring_sync.sv
+++ b/rtl/ring_sync.sv
@@ -86,8 +86,10 @@
   end
 
   // status
+  // the status keeps crossing while the core is in reset, so the ring's copy follows the reset values
   handshake_sender #(
-    .WIDTH(STATUS_WIDTH)
+    .WIDTH        (STATUS_WIDTH),
+    .SEND_IN_RESET(1'b1)
   ) u_status_sender (
     .clk        (clk_core),
     .rst_n      (core_rst_n),
diff -ruN a/tb/palani_bp_tb.sv b/tb/palani_bp_tb.sv
--- a/tb/palani_bp_tb.sv
+++ b/tb/palani_bp_tb.sv
@@ -122,11 +122,13 @@
   end
 
   // configuration handshake, edge for edge as in the crossing, for the core cycles in which the copy of CONFIG
-  // loads (it runs free, one round trip after another)
+  // loads (it runs free, one round trip after another). The first request after a core reset is acknowledged
+  // without a load, because its bundle may have been taken before the reset ended
   bit config_request = 1'b0;
   bit [1:0] config_acknowledge_sync = '0;
   bit [1:0] config_request_sync = '0;
   bit config_acknowledge = 1'b0;
+  bit config_stale = 1'b1;
   longint config_load_cycles [$];
 
   always @(posedge clk_ring) begin
@@ -142,9 +144,13 @@
     config_request_sync <= {config_request_sync[0], config_request};
     if (!core_reset_history[1]) begin
       config_acknowledge <= 1'b0;
+      config_stale <= 1'b1;
     end else if (config_request_sync[1] != config_acknowledge) begin
       config_acknowledge <= ~config_acknowledge;
-      config_load_cycles.push_back(core_cycle);
+      config_stale <= 1'b0;
+      if (!config_stale) begin
+        config_load_cycles.push_back(core_cycle);
+      end
       if (config_load_cycles.size() > 8) begin
         void'(config_load_cycles.pop_front());
       end
@@ -546,6 +552,42 @@
     ring_expect(REG_STATUS, expected, 32'hf, {when, ", status"});
   endtask
 
+  // a tile that waited for run starts in a cycle in which the copy loads, never while the bundle may change
+  function automatic void check_held_start(longint first_beat_cycle, string what);
+    longint start;
+    bit copy_loaded;
+    start = first_beat_cycle - CONFIG_TO_FIRST_BEAT;
+    copy_loaded = 1'b0;
+    foreach (config_load_cycles[i]) begin
+      copy_loaded |= config_load_cycles[i] == start;
+    end
+    if (!copy_loaded) begin
+      fail($sformatf("%s started in cycle %0d, in which the copy of CONFIG does not load", what, start));
+    end
+  endfunction
+
+  // waits for the next accepted beat, the first of a tile, and returns the lowest out_shift with which the
+  // model gives that beat, or -1
+  task automatic first_beat_shift(output int shift);
+    int slot;
+    bit matched;
+    @(posedge clk_core);
+    while (vox_valid !== 1'b1 || vox_ready !== 1'b1) begin
+      @(posedge clk_core);
+    end
+    slot = source.expected_head % MAX_TILES;
+    shift = -1;
+    for (int candidate = 15; candidate >= 0; candidate--) begin
+      matched = 1'b1;
+      for (int q = 0; q < 4; q++) begin
+        matched &= vox_data[32 * q +: 32] === output_field(source.expected_voxels[slot][q], candidate);
+      end
+      if (matched) begin
+        shift = candidate;
+      end
+    end
+  endtask
+
   // figures
   task automatic report_throughput(int passes_per_tile);
     longint cycles;
@@ -751,8 +793,6 @@
     logic [31:0] errors_after;
     int sent_before;
     int started;
-    longint start;
-    bit copy_loaded;
     int read_only [6];
     int unknown [4];
     read_only = '{REG_ID, REG_STATUS, REG_TILES_DONE, REG_OUTSIDE_COUNT, REG_RING_FRAMES, REG_RING_ERRORS};
@@ -852,15 +892,7 @@
     ring_write(REG_CONFIG, 32'h0000_0301);
     wait (tile_first_cycle.size() > started);
 
-    // the held tile starts in a cycle in which the copy loads, never while the bundle may change
-    start = tile_first_cycle[started] - CONFIG_TO_FIRST_BEAT;
-    copy_loaded = 1'b0;
-    foreach (config_load_cycles[i]) begin
-      copy_loaded |= config_load_cycles[i] == start;
-    end
-    if (!copy_loaded) begin
-      fail($sformatf("the held tile started in cycle %0d, in which the copy of CONFIG does not load", start));
-    end
+    check_held_start(tile_first_cycle[started], "the held tile");
     wait_all_tiles();
     check_core_registers("after run");
   endtask
@@ -1137,6 +1169,168 @@
     check_core_registers("after a ring reset");
   endtask
 
+  // one tile at the power-up CONFIG, then a core reset of 3,000 cycles with a CONFIG write 200 cycles into
+  // it and a one-pass tile offered from the first cycle after the release
+  task automatic long_core_reset_write(logic [31:0] value, int shift);
+    longint asserted;
+    source.send_realistic_tile(-8, -8, 0, 1, 1, 0, 0, 1'b1);
+    wait_all_tiles();
+    check_core_registers("before the core reset");
+
+    load_pause = 1'b1;
+    core_reset_assert();
+    asserted = core_cycle;
+    wait_core_cycles(4);
+    forget_core_state();
+    while (core_cycle < asserted + 200) begin
+      @(posedge clk_core);
+    end
+    ring_write(REG_CONFIG, value);
+    source.send_nop();
+    source.send_realistic_tile(16, -8, 0, 1, 2, shift, 1, 1'b1);
+    while (core_cycle < asserted + 3000) begin
+      @(posedge clk_core);
+    end
+    core_reset_release();
+  endtask
+
+  task automatic run_core_reset_config();
+    int shift;
+    long_core_reset_write(32'h0000_0501, 5);
+    first_beat_shift(shift);
+    if (shift != 5) begin
+      fail($sformatf("the first tile after the core reset came out with out_shift %0d, not the 5 written in the reset",
+                     shift));
+    end
+    wait_all_tiles();
+    check_core_registers("after the core reset");
+    ring_expect(REG_CONFIG, 32'h0000_0501, '1, "CONFIG after the core reset");
+  endtask
+
+  task automatic run_core_reset_stop();
+    int idle_cycles;
+    int started;
+    int shift;
+    long_core_reset_write(32'h0000_0500, 5);
+
+    // nothing starts while run is 0, also once the pass is loaded
+    idle_cycles = 0;
+    while (vox_valid !== 1'b1 && idle_cycles < 2500) begin
+      @(posedge clk_core);
+      if (source.load_queue.size() == 0 && load_valid !== 1'b1) begin
+        idle_cycles++;
+      end
+    end
+    if (vox_valid === 1'b1 || tiles_received != 0) begin
+      fail("a tile started after the core reset while CONFIG.run was 0");
+      wait_all_tiles();
+      return;
+    end
+    ring_expect(REG_STATUS, 32'h9, 32'hf, "STATUS with a tile held after the core reset");
+
+    started = tile_first_cycle.size();
+    ring_write(REG_CONFIG, 32'h0000_0501);
+    first_beat_shift(shift);
+    wait (tile_first_cycle.size() > started);
+    check_held_start(tile_first_cycle[started], "the tile held after the core reset");
+    if (shift != 5) begin
+      fail($sformatf("the tile held after the core reset came out with out_shift %0d, not 5", shift));
+    end
+    wait_all_tiles();
+    check_core_registers("after run");
+  endtask
+
+  task automatic run_core_reset_status();
+    longint asserted;
+    realtime asserted_time;
+    int reads;
+    ring_write(REG_CONFIG, 32'h0000_0201);
+    wait_ring_cycles(30);
+    source.send_realistic_tile(-16, -8, 0, 1, 0, 2, 0, 1'b1);
+    source.outside_shift = 45;
+    source.send_realistic_tile(16, -8, 0, 1, 1, 2, 1, 1'b1);
+    source.outside_shift = 0;
+    source.push_header(4'd12, '0, '0, 1'b1);
+    wait_all_tiles();
+    wait_load_drained();
+    framing_expected = 1'b1;
+    check_core_registers("two tiles and a header of type 12");
+
+    // reads from 350 ns into a reset of 4,000 cycles until shortly before its end
+    core_reset_assert();
+    asserted = core_cycle;
+    asserted_time = $realtime;
+    core_reset_recover();
+    #(asserted_time + 350.0 - $realtime);
+    reads = 0;
+    while (core_cycle < asserted + 3700) begin
+      ring_expect(REG_STATUS, '0, 32'hf, $sformatf("STATUS %0.0f ns into a core reset", $realtime - asserted_time));
+      ring_expect(REG_TILES_DONE, '0, '1, $sformatf("TILES_DONE %0.0f ns into a core reset",
+                                                   $realtime - asserted_time));
+      ring_expect(REG_OUTSIDE_COUNT, '0, '1, $sformatf("OUTSIDE_COUNT %0.0f ns into a core reset",
+                                                      $realtime - asserted_time));
+      reads += 3;
+    end
+    note($sformatf("%0d reads in the core reset", reads));
+    while (core_cycle < asserted + 4000) begin
+      @(posedge clk_core);
+    end
+    core_reset_release();
+    check_core_registers("after a long core reset");
+
+    source.send_realistic_tile(0, 0, -2, 1, 2, 2, 0, 1'b1);
+    wait_all_tiles();
+    check_core_registers("after a tile behind the long core reset");
+  endtask
+
+  // the crossings after long core resets, run after the core reset cases in the same simulation
+  task automatic run_core_reset_crossings();
+    ring_write(REG_CONFIG, CONFIG_DEFAULT);
+    wait_ring_cycles(30);
+    run_core_reset_config();
+    ring_write(REG_CONFIG, CONFIG_DEFAULT);
+    wait_ring_cycles(30);
+    run_core_reset_stop();
+    run_core_reset_status();
+  endtask
+
+  task automatic run_ring_reset_counts();
+    logic [31:0] count;
+    int done;
+    ring_write(REG_CONFIG, 32'h0000_0301);
+    wait_ring_cycles(30);
+    source.send_realistic_tile(-16, -8, 0, 1, 1, 3, 0, 1'b1);
+    wait_all_tiles();
+    check_core_registers("before the ring reset");
+
+    // the second tile completes in the ring reset, which lasts 2 us more
+    done = tiles_received + 1;
+    source.send_realistic_tile(16, -8, 0, 1, 2, 3, 1, 1'b1);
+    wait_load_drained();
+    @(negedge clk_ring);
+    #(2.3);
+    rst_ring_n = 1'b0;
+    wait_tiles(done);
+    wait_ring_cycles(200);
+    @(posedge clk_ring);
+    #(3.3);
+    rst_ring_n = 1'b1;
+    ring_scratch_value = '0;
+    ring_config_value = CONFIG_DEFAULT;
+
+    // byte 1 of this read comes in the first round trip, as the first frame that the node decodes
+    wait_ring_cycles(3);
+    ring_read(REG_TILES_DONE, count);
+    note($sformatf("TILES_DONE reads %0d in the first round trip after the ring reset", count));
+    if (count != 0 && count != done) begin
+      fail($sformatf("TILES_DONE reads %0d in the first round trip after a ring reset, expected 0 or %0d", count,
+                     done));
+    end
+    ring_expect(REG_TILES_DONE, done, '1, "second TILES_DONE read after a ring reset");
+    ring_expect(REG_CONFIG, CONFIG_DEFAULT, '1, "CONFIG after a ring reset");
+    check_core_registers("after a ring reset");
+  endtask
+
   task automatic run_protocol();
     int t;
     source.header_noise = 1'b1;
@@ -1359,7 +1553,7 @@
     case (test_name)
       "workload": watchdog_ns = 60000.0;
       "backpressure": watchdog_ns = 80000.0;
-      "core_reset": watchdog_ns = 120000.0;
+      "core_reset": watchdog_ns = 160000.0;
       default: watchdog_ns = 60000.0;
     endcase
 
@@ -1380,9 +1574,19 @@
       "lockstep": run_lockstep();
       "power_up": run_power_up();
       "ring": run_ring();
-      "core_reset": run_core_reset();
+      "core_reset": begin
+        run_core_reset();
+        run_core_reset_crossings();
+      end
       "last_beat_reset": run_last_beat_reset();
-      "ring_reset": run_ring_reset();
+      "ring_reset": begin
+        run_ring_reset();
+        run_ring_reset_counts();
+      end
+      "core_reset_config": run_core_reset_config();
+      "core_reset_stop": run_core_reset_stop();
+      "core_reset_status": run_core_reset_status();
+      "ring_reset_counts": run_ring_reset_counts();
       "protocol": run_protocol();
       "random": run_random();
       default: fail({"unknown test ", test_name});
