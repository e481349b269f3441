# Crete-SLL four-lane derivative sign-off limits, from the specification: release 1.4's
# function with four vote lanes at twice the event rate, in release 1.4's outline

kind = "block"
kit = "ihp-sg13g2"

# planned size: a ceiling of twice the estimate of 47,000 placed cells (release 1.4's
# 39,497 and about 7,000 for two more lanes and their crossbar ports)
cells = 94000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clock
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.25]

# scan shift clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# event stream
[[timing.port]]
name = ["evt_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# result stream
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# synchronous reset
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 4.25]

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

# sustained throughput on the scratch-dense workload: twice the rate of release 1.4's limit
[[goal]]
figure = "bench_cycles_per_event"
max = 18

# workload power at the typical corner, the limit of release 1.1 on
[[goal]]
figure = "power_mw"
max = 32.0

# release 1.4's outline: 3:2 die of 2,069.76 x 1,379.70 um
[[goal]]
figure = "die_area_um2"
min = 2855647
max = 2855648
