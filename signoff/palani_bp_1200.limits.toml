# palani_bp at the 1,200 MHz speed grade: the top level, with four view_engine partitions
kind = "block"
kit = "asap7"
cells = 28000                      # twice the top's own estimate of 14,000

[limits]
ir_drop_pct = 2.0                  # the top's share of 2.5% per rail; the partition has 0.5

[routing]
top_layer = "M7"                   # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_256x128 = 3.5

[timing]
max_delay_ns = 0.8333              # crossings and asynchronous resets: one clk_core period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8333                 # 1.2 GHz, an eighth of LPDDR5X-9600
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "vox_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_updates_per_cycle"  # FIGURE updates_per_cycle from the workload run
min = 1.267                         # 95% of 4/3, the lowest accepted rate

[[goal]]
figure = "pass_efficiency"
value = "bench_updates_per_cycle * bench_cycles_per_voxel / 4"
min = 0.95                          # window reloads hide under the pass

[[goal]]
figure = "updates_per_ns"
value = "bench_updates_per_cycle / period_ns"
min = 2.28                          # 95% of two updates a cycle at 1.2 GHz; release 1.2 gives 2.13

# outline of release 1.2, unchanged: 1.3:1 around the 2 x 2 partition array, channels and keep-out (die 379.674 x 292.140 um)
[[goal]]
figure = "die_area_um2"
max = 110919.0
