# Krefeld-HCM single-port derivative: the three-lane function with single-port macros in its own outline
include = ["signoff/hcm_sp.limits.toml", "signoff/hcm_sp_power.toml"]
design = "$sp/src/design.json"

# A run can judge another build: -D sp=FOLDER
[vars]
sp = "build/hcm_sp"

# The filled layout: the routed database with its decap cells and metal fill,
# and its GDS with the Activ and metal fill
[files]
synth = "$sp/1_synth.v"
def = "$sp/fill/hcm.def"
gds = "$sp/fill/hcm.gds"

[[mode]]
name = "func"
sdc = ["constraints/hcm_sp/hcm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hcm_sp/hcm_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hcm_sp/hcm_capture.sdc"]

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
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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

# Setup at the slow corner keeps the margin that the specification holds back
# for the driver slowing that the ECO figures answer
[[goal]]
figure = "setup_slack_ns"
min = 0.83

# Static drop
# The chip's TopMetal2 straps cross the derivative's TopMetal1 straps as they
# cross the base's, so each rail is fed every 100 um along each strap. The
# feed points stand in signoff/hcm_sp_power.toml, which make sp-power-sources
# writes from the derivative's routed DEF.
[power]
mode = "func"
