# Krefeld-HCM functional revision: the eco/ patches on the base revision
include = ["signoff/hcm.limits.toml", "signoff/hcm_power.toml"]
design = "$fix/src/design.json"

# A run can judge other builds: -D base=FOLDER -D fix=FOLDER
[vars]
base = "build/hcm"
fix = "build/hcm_fix"

[files]
synth = "$fix/1_synth.v"
def = "$fix/final/hcm_fix.def"
gds = "$fix/final/hcm_fix.gds"

[[mode]]
name = "func"
sdc = ["constraints/hcm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hcm_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hcm_capture.sdc"]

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

# Metal-only change
# The fix is made in Metal1 and above on the base's masks, so every cell of
# the base keeps its master and place, fill included, and the clock tree,
# pins and outline stay as in the base. The scan chains are compared by make
# fix-scan.
[frozen]
start = "$base/final/hcm.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "hcm_fix is a metal change of the base's masks: the patch is mapped onto spare cells that the base already holds, and only Metal1 and above with their vias change"

# No cell added, removed, resized or moved
[[goal]]
figure = "fix_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

# Nets routed again, recorded: those that the fix connects anew and those
# that lose a pin to it
[[goal]]
figure = "nets_rerouted"

# Static drop
# The revision keeps the base's outline and grid, so it takes the base's feed
# points from signoff/hcm_power.toml.
[power]
mode = "func"
