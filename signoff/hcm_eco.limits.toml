# Krefeld-HCM, timing ECO revision: the specification's limits for the next
# stepping, which carries the ECO figures: 60 ps of hold uncertainty and a
# 0.75 ns core-net transition limit. Everything else is as in the base.
kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[timing]
max_slew_ns = 0.75

# Main clock, 120.24 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.316
uncertainty_ns = [0.06, 0.25]

# Slow-control clock, 40 MHz, asynchronous to clk
[[timing.clock]]
name = "sc_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.06, 0.25]

# Scan shift and capture, 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.25]

# West edge: candidates from the Hough accumulator
[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 5.41]

# East edge: survivors to the track fitter
[[timing.port]]
name = "surv_*"
modes = ["func"]
output_ns = [0.0, 3.74]

# South edge: register port on sc_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Sustained workload: full events back to back. Two filter lanes, chosen by
# the sizing rule at the first synthesis, take at most 16 candidates an event.
[[goal]]
figure = "bench_latency_cycles"
max = 140

[[goal]]
figure = "bench_cycles_per_event"
max = 54

[[goal]]
figure = "bench_candidates_per_event"
min = 16

# Outline: the slot that the chip's floorplan holds for the block since
# release 1.0, 2330.88 x 1666.98 um (52% starting utilization, 1.4:1). A
# later revision may shrink within it, never grow.
[[goal]]
figure = "die_area_um2"
max = 3885600

# Power on the sustained workload, at most 85% of release 1.0's 28.54 mW,
# of which 20.3 mW is the clock network and the flip-flops
[[goal]]
figure = "power_mw"
max = 24.2
