# Metal fix revision: the patched RTL mapped onto the base's spare cells

# BUILD is the base, whose 6_final.odb the fix starts from. The patched
# sources and their synthesis come from the fix-source and fix-synth targets
# of mk/fix_patch.mk, which also gives FIX_DESIGN, FIX_BUILD, FIX_SRC,
# FIX_RTL_FILES, FIX_LOGS and the content stamps (fix_stamp); this file is
# read after it.
FIX_FINAL := $(FIX_BUILD)/final
FIX_CHECKS := $(FIX_BUILD)/checks
FIX_REPORTS := $(FIX_BUILD)/reports
FIX_SDC := constraints/fix/$(FIX_DESIGN)_func.sdc
FIX_SDC_FILES := $(sort $(wildcard constraints/fix/*.sdc constraints/*.sdc constraints/*.tcl))
FIX_SIGNOFF_OUT ?= build/signoff/$(FIX_DESIGN)
FIX_SETUP_MARGIN := 0.83

FIX_LAYOUT_KIT := $(patsubst /%,$(FIX_STAMPS)/kit/%.md5,$(KIT_FILES) $(FAST_LIBS))

$(FIX_BUILD)/layout_settings: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' "BASE=$(BUILD)" "DESIGN=$(FIX_DESIGN)" "SDC=$(FIX_SDC)" "LANES=$(LANES)" "SLOW_LIBS=$(SLOW_LIBS)" \
	  "FAST_LIBS=$(FAST_LIBS)" "TECH_LEF=$(TECH_LEF)" "CELL_LEF=$(CELL_LEF)" "SRAM_LEF=$(SRAM_LEF)" \
	  $(if $(filter 1,$(FIX_PIN_ACCESS)),"FIX_PIN_ACCESS=1") > $(STAMP_NEW)
	$(update_if_changed)

# One step of the fix: $(1) its input, $(2) its script, $(3) settings,
# $(4) its output without extension
define fix_step
	@mkdir -p $(FIX_LOGS) $(FIX_FINAL)
	@echo "$(notdir $(4)): $(2) from $(1)"
	@start=$$(date +%s); \
	STAGE_IN=$(1) STAGE_OUT=$(4) DESIGN=$(FIX_DESIGN) SDC=$(FIX_SDC) $(3) \
	  $(PNR_RUN) $(2) > $(FIX_LOGS)/$(notdir $(4)).log 2>&1 \
	  || { tail -25 $(FIX_LOGS)/$(notdir $(4)).log; exit 1; }; \
	echo "$(notdir $(4)) $$(( $$(date +%s) - start )) s" >> $(FIX_LOGS)/times.txt
endef

FIX_INPUTS := $(FIX_BUILD)/layout_settings $(FIX_LAYOUT_KIT) $(call fix_stamp,$(FIX_SDC_FILES) $(BACKEND_SCRIPTS) flow/extracted.tcl)
FIX_VIEWS := $(FIX_FINAL)/$(FIX_DESIGN).def $(FIX_FINAL)/$(FIX_DESIGN).v \
             $(foreach mode,func shift capture,$(FIX_FINAL)/$(FIX_DESIGN)_$(mode).sdc) \
             $(FIX_REPORTS)/setup_fix.tsv $(FIX_REPORTS)/fix_nets.rpt

.PHONY: fix fix-checks fix-changes fix-setup fix-setup-spread fix-scan fix-scan-shift fix-route fix-signoff fix-check-tests

fix: $(FIX_FINAL)/$(FIX_DESIGN).gds

# Spare cells mapped and connected, the changed nets routed globally and
# then in detail with every other wire kept. A spare that the router cannot
# reach clean is set aside, and the mapping is made again without it.
FIX_AVOID := $(FIX_BUILD)/7_1_map.avoid
FIX_ATTEMPTS := 3

# FIX_PIN_ACCESS=1 passes over spares with two pins that the base's Metal2
# wires cover (flow/fix.tcl). hcm_fix was released without it and is built so.
FIX_PIN_ACCESS ?= 0

$(FIX_BUILD)/7_2_route.odb: $(FIX_INPUTS) $(call fix_stamp,$(BUILD)/6_final.odb flow/fix.tcl flow/fix_route.tcl)
	@rm -f $(FIX_AVOID)
	@for attempt in $$(seq $(FIX_ATTEMPTS)); do \
	  $(MAKE) --no-print-directory fix-attempt && exit 0; \
	  test -s $(FIX_AVOID) || exit 1; \
	  echo "7_2_route: attempt $$attempt failed, passing over $$(sort -u $(FIX_AVOID) | tr '\n' ' ')"; \
	done; \
	exit 1

.PHONY: fix-attempt
fix-attempt:
	$(call fix_step,$(BUILD)/6_final.odb,flow/fix.tcl,FIX_AVOID=$(FIX_AVOID) FIX_PIN_ACCESS=$(FIX_PIN_ACCESS),$(FIX_BUILD)/7_1_map)
	@grep -E 'FLW-(1005|1008|1013|1015|1017|1018|1019|0701)' $(FIX_LOGS)/7_1_map.log | sed 's/^\[INFO FLW-[0-9]*\] /7_1_map: /'
	$(call fix_step,$(FIX_BUILD)/7_1_map,flow/fix_route.tcl,FIX_AVOID=$(FIX_AVOID),$(FIX_BUILD)/7_2_route)
	@grep -E 'FLW-(1021|1022|1025|1026|1029)' $(FIX_LOGS)/7_2_route.log | sed 's/^\[INFO FLW-[0-9]*\] /7_2_route: /'

$(FIX_BUILD)/7_1_map.nets $(FIX_REPORTS)/setup_base.tsv $(FIX_REPORTS)/fix_changes.rpt: $(FIX_BUILD)/7_2_route.odb
	@test -f $@

# Extracted timing, the final views and the timing of the changed nets
$(FIX_BUILD)/7_fix.odb: $(FIX_INPUTS) $(call fix_stamp,$(FIX_BUILD)/7_2_route.odb flow/final.tcl flow/fix_report.tcl)
	$(call fix_step,$(FIX_BUILD)/7_2_route.odb,flow/fix_report.tcl,FINAL=$(FIX_FINAL) FIX_NETS=$(FIX_BUILD)/7_1_map.nets,$(FIX_BUILD)/7_fix)
	@grep -E 'FLW-(1031|0806)' $(FIX_LOGS)/7_fix.log | sed 's/^\[INFO FLW-[0-9]*\] /7_fix: /'

$(FIX_VIEWS): $(FIX_BUILD)/7_fix.odb
	@test -f $@

$(FIX_FINAL)/$(FIX_DESIGN).gds: $(call fix_stamp,$(FIX_FINAL)/$(FIX_DESIGN).def flow/gds.py)
	@echo "gds: $@"
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/gds.py $(FIX_FINAL)/$(FIX_DESIGN).def $@.tmp > $(FIX_LOGS)/gds.log 2>&1 \
	  || { tail -25 $(FIX_LOGS)/gds.log; exit 1; }; \
	mv $@.tmp $@; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(FIX_LOGS)/times.txt

# Own checks of the fix
# Each takes its inputs by variable, so that it can be pointed at a bad case.
FIX_BASE_DEF ?= $(BUILD)/final/$(DESIGN).def
FIX_DEF ?= $(FIX_FINAL)/$(FIX_DESIGN).def
FIX_SETUP_BASE ?= $(FIX_REPORTS)/setup_base.tsv
FIX_SETUP ?= $(FIX_REPORTS)/setup_fix.tsv
FIX_MAP_LOG ?= $(FIX_LOGS)/7_1_map.log

# No cell added, removed, resized or moved, fill included
fix-changes:
	@mkdir -p $(FIX_CHECKS)
	@echo "fix-changes: $(FIX_DEF) against $(FIX_BASE_DEF)"
	@$(PYTHON_EXE) scripts/eco_changes.py --limit-percent 0 --count-fill $(FIX_BASE_DEF) $(FIX_DEF) \
	  2>&1 | tee $(FIX_CHECKS)/changes.log

# No setup endpoint newly below the specification's margin at the slow corner
fix-setup:
	@mkdir -p $(FIX_CHECKS)
	@echo "fix-setup: $(FIX_SETUP) against $(FIX_SETUP_BASE), margin $(FIX_SETUP_MARGIN) ns"
	@$(PYTHON_EXE) scripts/eco_setup.py --threshold $(FIX_SETUP_MARGIN) $(FIX_SETUP_BASE) $(FIX_SETUP) \
	  2>&1 | tee $(FIX_CHECKS)/setup.log

# Slack change of every setup endpoint, by mode and by unit (a report, not a check)
fix-setup-spread:
	@mkdir -p $(FIX_CHECKS)
	@$(PYTHON_EXE) scripts/setup_spread.py $(FIX_SETUP_BASE) $(FIX_SETUP) 2>&1 | tee $(FIX_CHECKS)/setup_spread.log

# The same scan chains, element by element, in the base and the fix
fix-scan:
	@mkdir -p $(FIX_CHECKS)
	@echo "fix-scan: $(FIX_DEF) against $(FIX_BASE_DEF)"
	@DEF=$(FIX_BASE_DEF) CHAINS=$(FIX_CHECKS)/chains_base.txt $(CHECK_RUN) scripts/eco_scan.tcl \
	  > $(FIX_CHECKS)/scan_base.log 2>&1 || { tail -5 $(FIX_CHECKS)/scan_base.log; exit 1; }
	@DEF=$(FIX_DEF) CHAINS=$(FIX_CHECKS)/chains_fix.txt $(CHECK_RUN) scripts/eco_scan.tcl \
	  > $(FIX_CHECKS)/scan_fix.log 2>&1 || { tail -5 $(FIX_CHECKS)/scan_fix.log; exit 1; }
	@$(PYTHON_EXE) scripts/eco_scan_compare.py $(FIX_CHECKS)/chains_base.txt $(FIX_CHECKS)/chains_fix.txt \
	  2>&1 | tee $(FIX_CHECKS)/scan.log

# Scan shift and capture on the fix's routed netlist, whose used spares must
# hold while the free ones load their tied value
FIX_NETLIST ?= $(FIX_FINAL)/$(FIX_DESIGN).v

fix-scan-shift:
	@$(MAKE) --no-print-directory scan-shift NETLIST=$(FIX_NETLIST) CHECKS=$(FIX_CHECKS)/scan_shift

# The incremental global route of the changed nets ended within the capacity
fix-route:
	@mkdir -p $(FIX_CHECKS)
	@echo "fix-route: $(FIX_MAP_LOG)"
	@grep 'FLW-070[12]' $(FIX_MAP_LOG) | tee $(FIX_CHECKS)/route.log
	@grep -q 'FLW-0701\] global route, fix: 0 gcell edges over the adjusted capacity, 0 short of tracks' $(FIX_MAP_LOG) \
	  && ! grep -q 'FLW-0702' $(FIX_MAP_LOG)

fix-checks:
	@status=0; \
	for check in fix-changes fix-setup fix-scan fix-scan-shift fix-route; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Each check against an input that it must refuse
fix-check-tests: $(BUILD)/6_final.odb
	@status=0; \
	$(MAKE) --no-print-directory fix-changes FIX_BASE_DEF=tests/cases/eco_changes_base.def \
	  FIX_DEF=tests/cases/fix_changes_fill_moved.def FIX_CHECKS=$(FIX_BUILD)/check_tests > /dev/null 2>&1 \
	  && { echo "fix-changes passed a moved fill cell"; status=1; }; \
	$(MAKE) --no-print-directory fix-setup FIX_SETUP_BASE=tests/cases/eco_setup_base.tsv \
	  FIX_SETUP=tests/cases/fix_setup_margin.tsv FIX_CHECKS=$(FIX_BUILD)/check_tests > /dev/null 2>&1 \
	  && { echo "fix-setup passed an endpoint newly below $(FIX_SETUP_MARGIN) ns"; status=1; }; \
	$(PYTHON_EXE) scripts/eco_scan_compare.py tests/cases/eco_chains_base.txt tests/cases/eco_chains_swapped.txt \
	  > /dev/null 2>&1 && { echo "fix-scan passed two swapped flip-flops"; status=1; }; \
	$(MAKE) --no-print-directory fix-route FIX_MAP_LOG=tests/cases/fix_route_over.log \
	  FIX_CHECKS=$(FIX_BUILD)/check_tests > /dev/null 2>&1 \
	  && { echo "fix-route passed a log of a route over the capacity"; status=1; }; \
	mkdir -p $(FIX_BUILD)/check_tests; \
	$(MAKE) --no-print-directory scan-used-test NETLIST=$(FIX_NETLIST) CHECKS=$(FIX_BUILD)/check_tests \
	  > $(FIX_BUILD)/check_tests/scan_used.log 2>&1 \
	  || { echo "fix-scan-shift passed a used spare whose gate opens in capture"; status=1; }; \
	STAGE_IN=$(BUILD)/6_final.odb REPORT=$(FIX_BUILD)/check_tests/congestion.rpt \
	  $(PNR_RUN) tests/cases/eco_route_overflow.tcl > $(FIX_BUILD)/check_tests/route_overflow.log 2>&1; \
	grep -q 'FLW-0702' $(FIX_BUILD)/check_tests/route_overflow.log \
	  || { echo "the fix's route check passed an incremental route over the capacity"; status=1; }; \
	test $$status = 0 && echo "fix-check-tests: every check refused its bad case"; \
	exit $$status

# Sign-off of the fix and its own checks
# Sign-off proves the fix's netlist against the patched synthesis (equiv)
# and against the patched RTL (rtl), so no proof of its own is run here.
fix-signoff: $(FIX_FINAL)/$(FIX_DESIGN).gds $(FIX_BUILD)/1_synth.v
	@rm -f $(FIX_BUILD)/signoff.failed
	@signoff run signoff/$(FIX_DESIGN).toml $(SIGNOFF_FLAGS) -D base=$(BUILD) -D fix=$(FIX_BUILD) --out $(FIX_SIGNOFF_OUT) \
	  -j $(THREADS) || touch $(FIX_BUILD)/signoff.failed
	@$(MAKE) --no-print-directory fix-checks || touch $(FIX_BUILD)/signoff.failed
	@test ! -e $(FIX_BUILD)/signoff.failed
