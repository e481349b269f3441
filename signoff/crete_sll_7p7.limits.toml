# Crete-SLL 7.7 ns speed grade sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size: a ceiling of twice the estimate of 32,000 placed cells
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clock, 129.9 MHz
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 7.7
uncertainty_ns = [0.05, 0.25]

# scan shift clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# event stream: 40% of the period outside the block, as at 8.5 ns
[[timing.port]]
name = ["evt_*"]
modes = ["func"]
input_ns = [0.0, 3.08]
output_ns = [0.0, 3.08]

# result stream: 3.8 ns of 8.5 ns outside the block, scaled to the period
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 3.44]
output_ns = [0.0, 3.44]

# synchronous reset: half the period
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 3.85]

# clock driver
[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

# scan and SRAM test ports, and every port in shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 20

# sustained throughput on the scratch-dense workload
[[goal]]
figure = "bench_cycles_per_event"
max = 36

# workload power at the typical corner, the limit of the 8.5 ns grade kept at 7.7 ns
[[goal]]
figure = "power_mw"
max = 32.0

# the frozen outline of the 8.5 ns grade: 3:2 die of 2,069.76 x 1,379.70 um
[[goal]]
figure = "die_area_um2"
min = 2855647
max = 2855648
