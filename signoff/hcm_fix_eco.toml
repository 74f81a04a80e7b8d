# Krefeld-HCM stepping with the fix and the ECO figures: the timing ECO on the metal fix's routed database, with the register port mend
include = ["signoff/hcm_eco.limits.toml", "signoff/hcm_power.toml"]
design = "$step/src/design.json"

# A run can judge other builds: -D fix=FOLDER -D step=FOLDER
[vars]
fix = "build/hcm_fix"
step = "build/hcm_fix_eco"

# The filled layout: the routed database with its decap cells and metal fill,
# and its GDS with the Activ and metal fill
[files]
synth = "$step/1_synth.v"
def = "$step/fill/hcm_fix_eco.def"
gds = "$step/fill/hcm_fix_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/fix_eco/hcm_fix_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fix_eco/hcm_fix_eco_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fix_eco/hcm_fix_eco_capture.sdc"]

# Port budgets in the test modes: the neighbours' wiring is the same as in func
[[timing.port]]
name = "cand_*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.41]

[[timing.port]]
name = "surv_*"
modes = ["shift", "capture"]
output_ns = [0.0, 3.74]

[[timing.port]]
name = "reg_*"
modes = ["shift", "capture"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

# Scan ports: half the tester period each way
[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]

# Drivers and loads, derived in the specification
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 8

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain passes from its sc_clk flip-flops to its clk flip-flops through a lockup latch, open while sc_clk is low"

# Clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["reg_port.request", "reg_port.done"]
reason = "four-phase handshake: the request crosses into clk and done back into sc_clk, each through a two-flop hcm_sync"

[[crossing]]
scheme = "qualified"
from = ["reg_port.request_addr", "reg_port.request_write", "reg_port.request_wdata"]
gated_by = ["reg_port.request_sync"]
reason = "request fields load when a request is taken and hold until the next one; clk registers use them only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["reg_port.read_data_main"]
to = ["reg_port.read_data_sc"]
gated_by = ["reg_port.done_sync"]
reason = "read data is held from the edge that raises done, and the sc_clk register takes it only after done has passed its synchronizer"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts at once and is released through hcm_reset_sync in each domain: main_reset in clk and, with sc_rst_n, the register port's reset synchronizer in sc_clk"

[[crossing]]
scheme = "reset"
from = ["sc_rst_n"]
modes = ["func"]
reason = "sc_rst_n asserts at once and is released through the register port's reset synchronizer in sc_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "sc_rst_n"]
modes = ["capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives both resets straight to the registers, and holds them through every capture pulse"

# ECO targets
# The locked ECO limits hold every mode to 60 ps of hold uncertainty and the
# design to a 0.75 ns transition limit, and the stepping's constraints set
# both on top of the fix's.

# Macros, pins and the clock tree stay as in the fix's routed layout. The
# logic differs from the fix's by the register port mend, which equiv and rtl
# prove against the mended RTL. The scan chains are compared by make
# stepping-scan, the free spare cells by make stepping-spares, and the share
# of changed cells by the goal below.
[frozen]
start = "$fix/final/hcm_fix.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["reg_port.dropped*"]
reason = "the stepping is the timing ECO of the metal fix, which only sizes cells, adds buffers and routes nets again, and the mend adds one sc_clk flip-flop of the register port on the leaf of its neighbours, with eight gates"

# At most 5% of the fix's standard cells added, removed, resized or moved
[[goal]]
figure = "eco_changed_cells_percent"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 5

# Setup at the slow corner keeps the margin that the specification holds back
# for the driver slowing that the ECO answers
[[goal]]
figure = "setup_slack_ns"
min = 0.83

# Static drop
# The stepping keeps the base's outline and grid, so it takes the base's feed
# points from signoff/hcm_power.toml.
[power]
mode = "func"
