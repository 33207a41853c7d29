Release 1.2: each SRAM wrapper clocks its macro through a kit clock gate enabled by the
chip enable of the access's own cycle, with its test enable tied low, so that an idle SRAM
and every SRAM in scan shift get no clock edge. Applied after outputs.patch to a copy of the
sources (make lp-rtl). The reason is the run record "Power of release 1.1" and design review
R19; the change is described in the specification, sections "Memories" and "Clock trees
and workload power".

--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -10,11 +10,24 @@
 
   // chip enable is held low during scan shift
   logic chip_enable;
+  // the macro's clock, which runs only in the cycles whose chip enable is high
+  logic ram_clk;
 
   assign chip_enable = enable & ~scan_en;
 
+  // The gate passes an edge when its enable is high in the low phase before that edge, so its
+  // enable is the chip enable of the access's own cycle (enable is a register output in every
+  // parent), never that register's next state, which would stop the access's own edge. Its
+  // test enable is tied low, so the macro is not clocked in scan shift.
+  clock_gate u_clock_gate (
+    .clk      (clk),
+    .enable   (chip_enable),
+    .scan_en  (1'b0),
+    .gated_clk(ram_clk)
+  );
+
   fakeram7_256x32 u_ram (
-    .clk    (clk),
+    .clk    (ram_clk),
     .ce_in  (chip_enable),
     .we_in  (write),
     .addr_in(address),
@@ -22,4 +35,17 @@
     .rd_out (read_data)
   );
 
+  // simulation only: an edge reaches the macro exactly in the cycles whose chip enable was high.
+  // Sampled at the falling edge, ram_clk is high when the rising edge before it passed the gate,
+  // and $past(chip_enable) is the enable of the low phase before that edge. The gate's latch
+  // may power up in any state, so the check starts at the second edge. gate_settled feeds only
+  // the assertion, so synthesis leaves no cell for it
+  bit [1:0] gate_settled = 2'b00;
+
+  always_ff @(posedge clk) begin
+    gate_settled <= {gate_settled[0], 1'b1};
+  end
+
+  assert property (@(negedge clk) disable iff (!gate_settled[1]) ram_clk == $past(chip_enable));
+
 endmodule
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -10,11 +10,24 @@
 
   // chip enable is held low during scan shift
   logic chip_enable;
+  // the macro's clock, which runs only in the cycles whose chip enable is high
+  logic ram_clk;
 
   assign chip_enable = enable & ~scan_en;
 
+  // The gate passes an edge when its enable is high in the low phase before that edge, so its
+  // enable is the chip enable of the access's own cycle (enable is a register output in every
+  // parent), never that register's next state, which would stop the access's own edge. Its
+  // test enable is tied low, so the macro is not clocked in scan shift.
+  clock_gate u_clock_gate (
+    .clk      (clk),
+    .enable   (chip_enable),
+    .scan_en  (1'b0),
+    .gated_clk(ram_clk)
+  );
+
   fakeram_256x64 u_ram (
-    .clk    (clk),
+    .clk    (ram_clk),
     .ce_in  (chip_enable),
     .we_in  (write),
     .addr_in(address),
@@ -22,4 +35,17 @@
     .rd_out (read_data)
   );
 
+  // simulation only: an edge reaches the macro exactly in the cycles whose chip enable was high.
+  // Sampled at the falling edge, ram_clk is high when the rising edge before it passed the gate,
+  // and $past(chip_enable) is the enable of the low phase before that edge. The gate's latch
+  // may power up in any state, so the check starts at the second edge. gate_settled feeds only
+  // the assertion, so synthesis leaves no cell for it
+  bit [1:0] gate_settled = 2'b00;
+
+  always_ff @(posedge clk) begin
+    gate_settled <= {gate_settled[0], 1'b1};
+  end
+
+  assert property (@(negedge clk) disable iff (!gate_settled[1]) ram_clk == $past(chip_enable));
+
 endmodule
--- a/rtl/sram_256x128.sv
+++ b/rtl/sram_256x128.sv
@@ -10,11 +10,24 @@
 
   // chip enable is held low during scan shift
   logic chip_enable;
+  // the macro's clock, which runs only in the cycles whose chip enable is high
+  logic ram_clk;
 
   assign chip_enable = enable & ~scan_en;
 
+  // The gate passes an edge when its enable is high in the low phase before that edge, so its
+  // enable is the chip enable of the access's own cycle (enable is a register output in every
+  // parent), never that register's next state, which would stop the access's own edge. Its
+  // test enable is tied low, so the macro is not clocked in scan shift.
+  clock_gate u_clock_gate (
+    .clk      (clk),
+    .enable   (chip_enable),
+    .scan_en  (1'b0),
+    .gated_clk(ram_clk)
+  );
+
   fakeram_256x128 u_ram (
-    .clk    (clk),
+    .clk    (ram_clk),
     .ce_in  (chip_enable),
     .we_in  (write),
     .addr_in(address),
@@ -22,4 +35,17 @@
     .rd_out (read_data)
   );
 
+  // simulation only: an edge reaches the macro exactly in the cycles whose chip enable was high.
+  // Sampled at the falling edge, ram_clk is high when the rising edge before it passed the gate,
+  // and $past(chip_enable) is the enable of the low phase before that edge. The gate's latch
+  // may power up in any state, so the check starts at the second edge. gate_settled feeds only
+  // the assertion, so synthesis leaves no cell for it
+  bit [1:0] gate_settled = 2'b00;
+
+  always_ff @(posedge clk) begin
+    gate_settled <= {gate_settled[0], 1'b1};
+  end
+
+  assert property (@(negedge clk) disable iff (!gate_settled[1]) ram_clk == $past(chip_enable));
+
 endmodule
