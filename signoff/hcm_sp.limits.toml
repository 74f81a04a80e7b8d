# Krefeld-HCM single-port derivative: the specification's limits.
# The three-lane function with eight single-port 256x64 macros, one per bank
# and event parity. A block taped out after the review of the irradiation
# results is held to the ECO figures from the start: 60 ps of hold
# uncertainty in every mode and a 0.75 ns transition limit.
kind = "block"
kit = "ihp-sg13g2"
# Twice the estimate of about 46,000 cells at three lanes
cells = 92000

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

# Sustained workload: full events back to back. Three filter lanes take a
# candidate every second cycle, 24 an event, the accumulator's full rate.
[[goal]]
figure = "bench_latency_cycles"
max = 140

[[goal]]
figure = "bench_cycles_per_event"
max = 54

[[goal]]
figure = "bench_candidates_per_event"
min = 24

# Outline: the slot that the chip's floorplan holds for the single-port
# block, 2,200 x 1,575 um and 3,450,000 um2. The derivative's own outline,
# from its netlist at 52% starting utilization and 1.4:1, lies within it.
[[goal]]
figure = "die_width_um"
max = 2200

[[goal]]
figure = "die_height_um"
max = 1575

[[goal]]
figure = "die_area_um2"
max = 3450000
