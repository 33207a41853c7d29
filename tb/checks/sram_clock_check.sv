// Simulation-only check of release 1.2's SRAM clock gates. It is bound into each SRAM macro's
// simulation model, beside the locked model itself, so that it stands in runs of the RTL and of
// the routed netlists alike, where the wrappers and their assertions are flattened away. It reads
// the macro's own pins alone:
//   - a rising edge at the clock pin needs chip enable (ce_in) high: an edge without it is a gate
//     left open, a gate enabled a cycle early (the register's next state), or no gate at all;
//   - chip enable falls only together with a rising edge, in the same time step: the cycle whose
//     enable was high ends with its edge, unless the gate stopped that edge.
// The gate's latch may power up in any state, so the checks start with the macro's second rising
// edge whose chip enable is known, or with the first rise of chip enable, so that a macro whose
// gate never passes an edge is seen too. At the end of a run it prints the macro's rising edges
// and the time that chip enable was high, from which the run record takes each macro's enable
// duty and clock-pin toggles.
module sram_clock_check (
  input logic clk,
  input logic ce_in
);

  longint unsigned edges = 0;
  longint unsigned misses = 0;
  realtime         last_edge = -1.0;
  realtime         high_since = 0.0;
  realtime         high_time = 0.0;
  logic            armed = 1'b0;
  int unsigned     known_edges = 0;

  task automatic miss(input string what);
    misses++;
    if (misses <= 4) begin
      $error("SRAM clock: %m %s at %0t", what, $realtime);
    end
  endtask

  always @(posedge clk) begin
    if (!armed && !$isunknown(ce_in)) begin
      known_edges++;
      if (known_edges == 2) begin
        armed = 1'b1;
        high_since = $realtime;
      end
    end
    if (armed) begin
      edges++;
      last_edge = $realtime;
      if (ce_in !== 1'b1) begin
        miss("got a clock edge with chip enable low");
      end
    end
  end

  always @(ce_in) begin
    if (ce_in === 1'b1) begin
      armed = 1'b1;
    end
    if (armed) begin
      if (ce_in === 1'b1) begin
        high_since = $realtime;
      end else begin
        high_time += $realtime - high_since;
        if (last_edge != $realtime) begin
          miss("saw chip enable fall without a clock edge");
        end
      end
    end
  end

  final begin
    if (armed && ce_in === 1'b1) begin
      high_time += $realtime - high_since;
    end
    $display("SRAM_CLOCK %m edges %0d enable_high_ns %0.3f misses %0d", edges, high_time / 1ns, misses);
  end

endmodule

bind fakeram7_256x32 sram_clock_check u_clock_check (.clk(clk), .ce_in(ce_in));
bind fakeram_256x64 sram_clock_check u_clock_check (.clk(clk), .ce_in(ce_in));
bind fakeram_256x128 sram_clock_check u_clock_check (.clk(clk), .ce_in(ce_in));
