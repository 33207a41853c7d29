# view_engine at the 1,200 MHz speed grade: the partition, placed four times in palani_bp
kind = "block"
kit = "asap7"
cells = 52000                      # twice the partition's own estimate of 26,000

[limits]
ir_drop_pct = 0.5                  # the partition's share of 2.5% per rail; the top has 2.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_256x32 = 1.2

[timing]
max_delay_ns = 0.8333

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8333                 # 1.2 GHz, an eighth of LPDDR5X-9600
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline of release 1.2, unchanged: 1.4:1 at 52% starting utilization (die 97.254 x 135.270 um)
[[goal]]
figure = "die_area_um2"
max = 13156.0
