# Own checks: the targets that sign-off does not measure

CHECK_RUN = openroad -threads 4 -no_splash -exit
SIM_RUN = tools/sim.sh
CHECKS := $(BUILD)/checks
SHOW := sed '/^\[INFO/d; /^\[WARNING/d'

# Placed views by default; own-checks points these at the routed ones.
LAYOUT_DEF ?= $(BUILD)/3_place.def
NETLIST ?= $(BUILD)/3_place.v
FLOORPLAN_DEF ?= $(BUILD)/2_2_scan.def
ROUTED_VIEWS = LAYOUT_DEF=$(BUILD)/final/$(DESIGN).def NETLIST=$(BUILD)/final/$(DESIGN).v

FAST_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib

.PHONY: check-floorplan check-spares-test scan-shift scan-capture-test scan-used-test four-state hold-area clock-report reset-crosstalk reset-crosstalk-list reset-crosstalk-test own-checks ci-checks

# Floorplan, pins, keep-outs, routing layers and scan chains
check-floorplan:
	@mkdir -p $(CHECKS)
	@echo "check-floorplan: $(LAYOUT_DEF)"
	@DEF=$(LAYOUT_DEF) FLOORPLAN_DEF=$(FLOORPLAN_DEF) FLOW_SCRIPTS="$(wildcard flow/*.tcl)" \
	  $(CHECK_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/floorplan.log | $(SHOW)

# The spare-cell part of check-floorplan on a layout whose one cluster lacks
# its tielo, whose gate is held by a tie and whose far cell has no cluster
# within reach: every spare target must miss.
check-spares-test:
	@mkdir -p $(CHECKS)
	@echo "check-spares-test: tests/cases/spares_bad.def must miss every spare target"
	@DEF=tests/cases/spares_bad.def FLOW_SCRIPTS="$(wildcard flow/*.tcl)" \
	  $(CHECK_RUN) scripts/check_spares.tcl > $(CHECKS)/spares_test.log 2>&1; \
	  status=$$?; $(SHOW) $(CHECKS)/spares_test.log; \
	  test $$status -ne 0 && test $$(grep -c '^MISS  spare' $(CHECKS)/spares_test.log) -eq 4

# Scan shift at 40 ns through every chain, each as long as the netlist says,
# then three captures of one pattern: clk and sc_clk together, clk alone and
# sc_clk alone. Free spare flip-flops must load their tied value, used ones
# hold, and a flip-flop whose own clock pulses alone must load what it loaded
# with both.
scan-shift:
	@mkdir -p $(CHECKS)
	@echo "scan-shift: $(NETLIST)"
	@NETLIST=$(NETLIST) PLUSARGS=$(CHECKS)/scan_chains.f \
	  $(CHECK_RUN) scripts/scan_chains.tcl > $(CHECKS)/scan_chains.log 2>&1 \
	  || { $(SHOW) $(CHECKS)/scan_chains.log | tail -20; exit 1; }
	@grep '^scan chains:\|^scan places:\|^spare flip-flops:\|^spare_[0-9]*_dff' $(CHECKS)/scan_chains.log
	@$(SIM_RUN) scan_shift_tb -- $(NETLIST) tests/scan_shift_tb.sv -f $(CHECKS)/scan_chains.f \
	  > $(CHECKS)/scan_shift.log 2>&1 || { tail -20 $(CHECKS)/scan_shift.log; exit 1; }
	@grep '^chain\|^scan shift:\|^scan capture' $(CHECKS)/scan_shift.log
	@grep -q '^scan shift: 0 of 8 chains wrong' $(CHECKS)/scan_shift.log
	@awk '/^scan capture/ { cases++; if ($$4 != 0 || $$6 == 0 || $$9 != 0 || $$11 == 0 || $$17 != 0) bad++ } \
	  END { exit !(cases == 3 && bad == 0) }' $(CHECKS)/scan_shift.log

# The capture cases on copies of the netlist that they must refuse. Each
# case may find only spare flip-flops wrong, and exactly as many as the word
# given for it: free or used (the counts of the copy's chain query) or 0.
SCAN_TESTS := $(CHECKS)/scan_tests

define scan_refused
	@rm -f $(SCAN_TESTS)/$(1)/scan_chains.log $(SCAN_TESTS)/$(1)/scan_shift.log
	@! $(MAKE) --no-print-directory scan-shift NETLIST=$(SCAN_TESTS)/$(1)/$(DESIGN).v CHECKS=$(SCAN_TESTS)/$(1) \
	  > $(SCAN_TESTS)/$(1)/make.log 2>&1
	@grep '^scan shift:\|^scan capture' $(SCAN_TESTS)/$(1)/scan_shift.log | sed 's/^/$(1): /'
	@grep -q '^scan shift: 0 of 8 chains wrong' $(SCAN_TESTS)/$(1)/scan_shift.log
	@awk -v want="$(2)" 'FNR == NR { if (/^spare flip-flops:/) { count["free"] = $$4; count["used"] = $$6 } next } \
	  /^scan capture/ { cases++; split(want, words, " "); word = words[cases]; \
	    target = (word in count) ? count[word] : word; \
	    if ($$4 != target || $$9 != target || (word != "0" && target == 0)) bad++ } \
	  END { exit !(cases == 3 && bad == 0) }' $(SCAN_TESTS)/$(1)/scan_chains.log $(SCAN_TESTS)/$(1)/scan_shift.log
endef

# Spare gates with their enable tied low fail the two cases that pulse clk,
# and spare gates on sc_clk the two that pulse one clock alone.
scan-capture-test:
	@mkdir -p $(SCAN_TESTS)/gate_low $(SCAN_TESTS)/gate_sc_clk
	@echo "scan-capture-test: $(NETLIST) with the spare gates' enable tied low, then on sc_clk"
	@awk -f tests/cases/spare_gate_tied_low.awk $(NETLIST) > $(SCAN_TESTS)/gate_low/$(DESIGN).v
	$(call scan_refused,gate_low,free free 0)
	@awk -f tests/cases/spare_gate_sc_clk.awk $(NETLIST) > $(SCAN_TESTS)/gate_sc_clk/$(DESIGN).v
	$(call scan_refused,gate_sc_clk,0 free free)

# The used spares' gates, as the chain query finds them, opened by an
# inverted enable: their flip-flops load in the two cases that pulse clk.
scan-used-test:
	@mkdir -p $(SCAN_TESTS)/used_open
	@echo "scan-used-test: $(NETLIST) with the used spares' gates opened"
	@NETLIST=$(NETLIST) PLUSARGS=$(SCAN_TESTS)/used_open/query.f \
	  $(CHECK_RUN) scripts/scan_chains.tcl > $(SCAN_TESTS)/used_open/query.log 2>&1 \
	  || { $(SHOW) $(SCAN_TESTS)/used_open/query.log | tail -20; exit 1; }
	@gates=$$(sed -n 's/^spare_[0-9]*_dff_[0-9]*: used, held by \([^ ]*\) .*/\1/p' $(SCAN_TESTS)/used_open/query.log | sort -u); \
	test -n "$$gates" || { echo "scan-used-test: no used spare gate in $(NETLIST)"; exit 1; }; \
	echo "scan-used-test: inverting the enable of" $$gates; \
	awk -v gates="$$(echo $$gates)" -f tests/cases/spare_enable_inverted.awk $(NETLIST) > $(SCAN_TESTS)/used_open/$(DESIGN).v
	$(call scan_refused,used_open,used used 0)

# Control outputs known after reset, in the testbench's register run on the
# RTL and on the synthesized netlist
FOUR_STATE_BENCH := model/hcm_model_pkg.sv tb/hcm_tb_pkg.sv tb/hcm_reg_master.sv tb/hcm_tb.sv \
                    tests/four_state_monitor.sv

define four_state_run
	@$(SIM_RUN) hcm_tb four_state_monitor -- $(2) $(FOUR_STATE_BENCH) +test=regs +seed=1 \
	  > $(CHECKS)/four_state_$(1).log 2>&1 || { tail -20 $(CHECKS)/four_state_$(1).log; exit 1; }
	@grep '^four-state:' $(CHECKS)/four_state_$(1).log | sed 's/^four-state:/four-state $(1):/'
	@grep -q '^BENCH PASS' $(CHECKS)/four_state_$(1).log
	@grep -q '^four-state: 0 unknown' $(CHECKS)/four_state_$(1).log
endef

four-state: $(BUILD)/1_synth.v
	@mkdir -p $(CHECKS)
	$(call four_state_run,rtl,$(RTL_FILES))
	$(call four_state_run,netlist,rtl/hcm_defaults_pkg.sv $(BUILD)/1_synth.v)

# Hold-buffer area, limit 8% of the standard-cell area
hold-area:
	@mkdir -p $(CHECKS)
	@echo "hold-area: $(LAYOUT_DEF)"
	@DEF=$(LAYOUT_DEF) $(CHECK_RUN) scripts/hold_area.tcl 2>&1 | tee $(CHECKS)/hold_area.log | $(SHOW)

# Insertion delay, skew and the early SRAM clock of the routed design, on
# sign-off's extraction as the hand-off views take it, one corner a run
# The SRAM clock is held 0.3 to 0.6 ns ahead of the registers around it at
# the slow corner and 0.1 to 0.3 ns at the fast one, as the specification
# derives. The skew is reported with no limit unless CLOCK_SKEW_LIMIT is
# given.
ROUTED_DEF ?= $(BUILD)/final/$(DESIGN).def
SLOW_SPEF ?= $(HANDOFF)/$(DESIGN)_slow_1p08V_125C.spef
FAST_SPEF ?= $(HANDOFF)/$(DESIGN)_fast_1p32V_m40C.spef
CLOCK_SDC ?= constraints/hcm_func.sdc
SRAM_ADVANCE_SLOW ?= 0.45
SRAM_ADVANCE_BAND_SLOW ?= 0.15
SRAM_ADVANCE_FAST ?= 0.2
SRAM_ADVANCE_BAND_FAST ?= 0.1

define clock_corner
CORNER=$(1) LIBS="$(2)" DEF=$(ROUTED_DEF) SPEF=$(3) SDC=$(CLOCK_SDC) SRAM_ADVANCE=$(4) \
  SRAM_ADVANCE_BAND=$(5) $(if $(CLOCK_SKEW_LIMIT),CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT)) \
  $(CHECK_RUN) scripts/clock_report.tcl 2>&1 | tee $(CHECKS)/clock_$(1).log | $(SHOW)
endef

clock-report: $(SLOW_SPEF) $(FAST_SPEF)
	@mkdir -p $(CHECKS)
	@echo "clock-report: $(ROUTED_DEF)"
	@status=0; \
	$(call clock_corner,slow,$(SLOW_LIBS),$(SLOW_SPEF),$(SRAM_ADVANCE_SLOW),$(SRAM_ADVANCE_BAND_SLOW)) || status=1; \
	$(call clock_corner,fast,$(FAST_LIBS),$(FAST_SPEF),$(SRAM_ADVANCE_FAST),$(SRAM_ADVANCE_BAND_FAST)) || status=1; \
	exit $$status

# Crosstalk on the nets ahead of reset pins: each net that the router's
# estimate flags at the end of routing, with that estimate, the routing
# stage's share of coupling and sign-off's share at the slow corner.
# CROSSTALK_NETS names further nets to give, such as those of an earlier
# layout.
ROUTE_LOG ?= $(LOGS)/5_route.log
CROSSTALK_NETS ?=
CROSSTALK_TABLE ?= $(CHECKS)/reset_crosstalk.txt

reset-crosstalk: $(SLOW_SPEF)
	@mkdir -p $(CHECKS)
	@echo "reset-crosstalk: $(ROUTE_LOG) with $(SLOW_SPEF)"
	@$(PYTHON_EXE) scripts/reset_crosstalk.py $(ROUTE_LOG) $(SLOW_SPEF) $(foreach net,$(CROSSTALK_NETS),--net $(net)) \
	  -o $(CROSSTALK_TABLE)

# The table must refuse a routing log that lists fewer flagged nets than it counts
# The same list on another routed layout, such as that of an earlier
# release: make reset-crosstalk-list CROSSTALK_DB=FOLDER/5_route.odb, then
# make reset-crosstalk ROUTE_LOG=$(CHECKS)/crosstalk_list.log SLOW_SPEF=...
CROSSTALK_DB ?= $(BUILD)/5_route.odb

reset-crosstalk-list:
	@mkdir -p $(CHECKS)
	@echo "reset-crosstalk-list: $(CROSSTALK_DB)"
	@STAGE_IN=$(CROSSTALK_DB) $(PNR_RUN) flow/crosstalk.tcl > $(CHECKS)/crosstalk_list.log 2>&1 \
	  || { tail -25 $(CHECKS)/crosstalk_list.log; exit 1; }
	@grep -E 'FLW-07(18|19|20)' $(CHECKS)/crosstalk_list.log

reset-crosstalk-test:
	@mkdir -p $(CHECKS)
	@$(PYTHON_EXE) scripts/reset_crosstalk.py tests/cases/reset_crosstalk_short_list.txt /dev/null \
	  > $(CHECKS)/reset_crosstalk_test.log 2>&1 \
	  && { echo "reset-crosstalk-test: the table took a short list of flagged nets"; exit 1; }; \
	grep -q '3 nets flagged but 2 listed' $(CHECKS)/reset_crosstalk_test.log \
	  || { cat $(CHECKS)/reset_crosstalk_test.log; echo "reset-crosstalk-test: refused for another reason"; exit 1; }
	@echo "reset-crosstalk-test: refused $$(cat $(CHECKS)/reset_crosstalk_test.log)"

# The checks that judge the routed design
own-checks:
	@status=0; \
	for check in check-floorplan scan-shift hold-area clock-report reset-crosstalk; do \
	  $(MAKE) --no-print-directory $$check $(ROUTED_VIEWS) || status=1; \
	done; \
	exit $$status

# Floorplan and scan targets of the placed design, in continuous integration
ci-checks: $(BUILD)/3_place.odb
	@$(MAKE) --no-print-directory check-floorplan LAYOUT_DEF=$(BUILD)/3_place.def
	@$(MAKE) --no-print-directory power-sources-check POWER_DEF=$(BUILD)/3_place.def
	@$(MAKE) --no-print-directory power-report-test
	@$(MAKE) --no-print-directory check-spares-test
	@$(MAKE) --no-print-directory scan-capture-test NETLIST=$(BUILD)/3_place.v
	@$(MAKE) --no-print-directory reset-crosstalk-test
	@$(MAKE) --no-print-directory handoff-corners-test
