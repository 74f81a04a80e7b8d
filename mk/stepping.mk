# Stepping hcm_fix_eco: the timing ECO stage on the metal fix's routed database

# The fix's build (FIX_BUILD, FIX_SRC, its synthesis and final views) comes
# from mk/fix_patch.mk and mk/fix_spares.mk, the ECO stage's stamps and
# settings from mk/eco.mk; this file is read after them.
STEP_DESIGN := hcm_fix_eco
STEP_BUILD ?= build/$(STEP_DESIGN)
STEP_STAMPS := $(STEP_BUILD)/stamps
STEP_LOGS := $(STEP_BUILD)/logs
STEP_FINAL := $(STEP_BUILD)/final
STEP_MENDED := $(STEP_BUILD)/mended
STEP_CHECKS := $(STEP_BUILD)/checks
STEP_REPORTS := $(STEP_BUILD)/reports
STEP_SDC := constraints/fix_eco/$(STEP_DESIGN)_func.sdc
STEP_SDC_FILES := $(sort $(wildcard constraints/fix_eco/*.sdc constraints/fix/*.sdc constraints/*.sdc constraints/*.tcl))
STEP_SIGNOFF_OUT ?= build/signoff/$(STEP_DESIGN)
STEP_START := $(FIX_BUILD)/7_fix.odb

step_stamp = $(patsubst %,$(STEP_STAMPS)/%.md5,$(1))
STEP_KIT := $(patsubst /%,$(STEP_STAMPS)/kit/%.md5,$(KIT_FILES) $(FAST_LIBS))

$(STEP_STAMPS)/kit/%.md5: /% FORCE
	@mkdir -p $(@D)
	@md5sum < $< > $(STAMP_NEW)
	$(update_if_changed)

$(STEP_STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum < $< > $(STAMP_NEW)
	$(update_if_changed)

$(STEP_BUILD)/settings: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' "START=$(STEP_START)" "DESIGN=$(STEP_DESIGN)" "SDC=$(STEP_SDC)" "SLOW_LIBS=$(SLOW_LIBS)" \
	  "FAST_LIBS=$(FAST_LIBS)" "TECH_LEF=$(TECH_LEF)" "CELL_LEF=$(CELL_LEF)" "SRAM_LEF=$(SRAM_LEF)" > $(STAMP_NEW)
	$(update_if_changed)

STEP_INPUTS := $(STEP_BUILD)/settings $(STEP_KIT) \
               $(call step_stamp,$(STEP_START) $(STEP_SDC_FILES) $(BACKEND_SCRIPTS) flow/eco.tcl flow/eco_guides.tcl flow/extracted.tcl)
STEP_VIEWS := $(STEP_FINAL)/$(STEP_DESIGN).def $(STEP_FINAL)/$(STEP_DESIGN).v \
              $(foreach mode,func shift capture,$(STEP_FINAL)/$(STEP_DESIGN)_$(mode).sdc) \
              $(STEP_REPORTS)/setup_base.tsv $(STEP_REPORTS)/setup_eco.tsv $(STEP_REPORTS)/eco_changes.rpt

.PHONY: stepping stepping-checks stepping-changes stepping-setup stepping-hold-area stepping-scan stepping-spares \
        stepping-scan-shift stepping-route stepping-equivalence stepping-signoff stepping-check-tests

stepping: $(STEP_FINAL)/$(STEP_DESIGN).gds

# Guides of the base's routed database. The fix routed 37 nets again from
# DEF and kept guides for those alone, and every other net still follows the
# base's guides wire for wire.
$(STEP_BUILD)/base.guide: $(BUILD)/6_final.odb flow/guides.tcl
	@mkdir -p $(STEP_LOGS)
	@echo "guides: $@ from $<"
	@STAGE_IN=$< GUIDES=$@.tmp $(PNR_RUN) flow/guides.tcl > $(STEP_LOGS)/guides.log 2>&1 \
	  || { tail -25 $(STEP_LOGS)/guides.log; exit 1; }
	@mv $@.tmp $@

# The ECO stage of hcm_eco, from the fix's routed database and under the
# fix's constraints with the ECO figures
$(STEP_BUILD)/7_eco.odb: $(STEP_INPUTS) $(call step_stamp,$(STEP_BUILD)/base.guide)
	@mkdir -p $(STEP_LOGS) $(STEP_FINAL)
	@echo "7_eco: flow/eco.tcl from $(STEP_START)"
	@start=$$(date +%s); \
	STAGE_IN=$(STEP_START) STAGE_OUT=$(basename $@) DESIGN=$(STEP_DESIGN) SDC=$(STEP_SDC) FINAL=$(STEP_FINAL) \
	  ECO_GUIDES=$(STEP_BUILD)/base.guide $(PNR_RUN) flow/eco.tcl > $(STEP_LOGS)/7_eco.log 2>&1 \
	  || { tail -25 $(STEP_LOGS)/7_eco.log; exit 1; }; \
	echo "7_eco $$(( $$(date +%s) - start )) s" >> $(STEP_LOGS)/times.txt
	@grep -E 'FLW-(0701|0913|0916|0917|0918)' $(STEP_LOGS)/7_eco.log | sed 's/^\[INFO FLW-[0-9]*\] /7_eco: /'

$(STEP_VIEWS): $(STEP_BUILD)/7_eco.odb
	@test -f $@

$(STEP_FINAL)/$(STEP_DESIGN).gds: $(call step_stamp,$(STEP_FINAL)/$(STEP_DESIGN).def flow/gds.py)
	@echo "gds: $@"
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/gds.py $(STEP_FINAL)/$(STEP_DESIGN).def $@.tmp > $(STEP_LOGS)/gds.log 2>&1 \
	  || { tail -25 $(STEP_LOGS)/gds.log; exit 1; }; \
	mv $@.tmp $@; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(STEP_LOGS)/times.txt

# Own checks of the stepping, against the fix
# Each takes its inputs by variable, so that it can be pointed at a bad case.
STEP_BASE_DEF ?= $(FIX_FINAL)/$(FIX_DESIGN).def
STEP_DEF ?= $(STEP_MENDED)/$(STEP_DESIGN).def
STEP_SETUP_BASE ?= $(STEP_REPORTS)/setup_base.tsv
STEP_SETUP ?= $(STEP_REPORTS)/setup_mend.tsv
STEP_LOG ?= $(STEP_LOGS)/7_eco.log

# Cells added, resized, moved and removed, at most 5% of the fix's standard cells
stepping-changes:
	@mkdir -p $(STEP_CHECKS)
	@echo "stepping-changes: $(STEP_DEF) against $(STEP_BASE_DEF)"
	@$(PYTHON_EXE) scripts/eco_changes.py --limit-percent $(ECO_CHANGE_LIMIT) $(STEP_BASE_DEF) $(STEP_DEF) \
	  2>&1 | tee $(STEP_CHECKS)/changes.log

# No endpoint newly below the setup margin, and none below it worse than in the fix
stepping-setup:
	@mkdir -p $(STEP_CHECKS)
	@echo "stepping-setup: $(STEP_SETUP) against $(STEP_SETUP_BASE), margin $(ECO_SETUP_MARGIN) ns"
	@$(PYTHON_EXE) scripts/eco_setup.py --threshold $(ECO_SETUP_MARGIN) $(STEP_SETUP_BASE) $(STEP_SETUP) \
	  2>&1 | tee $(STEP_CHECKS)/setup.log

stepping-hold-area:
	@mkdir -p $(STEP_CHECKS)
	@echo "stepping-hold-area: $(STEP_DEF)"
	@DEF=$(STEP_DEF) $(CHECK_RUN) scripts/hold_area.tcl 2>&1 | tee $(STEP_CHECKS)/hold_area.log | $(SHOW)

stepping-scan:
	@mkdir -p $(STEP_CHECKS)
	@echo "stepping-scan: $(STEP_DEF) against $(STEP_BASE_DEF)"
	@DEF=$(STEP_BASE_DEF) CHAINS=$(STEP_CHECKS)/chains_base.txt $(CHECK_RUN) scripts/eco_scan.tcl \
	  > $(STEP_CHECKS)/scan_base.log 2>&1 || { tail -5 $(STEP_CHECKS)/scan_base.log; exit 1; }
	@DEF=$(STEP_DEF) CHAINS=$(STEP_CHECKS)/chains_eco.txt $(CHECK_RUN) scripts/eco_scan.tcl \
	  > $(STEP_CHECKS)/scan_eco.log 2>&1 || { tail -5 $(STEP_CHECKS)/scan_eco.log; exit 1; }
	@$(PYTHON_EXE) scripts/eco_scan_compare.py $(MEND_SCAN) $(STEP_CHECKS)/chains_base.txt $(STEP_CHECKS)/chains_eco.txt \
	  2>&1 | tee $(STEP_CHECKS)/scan.log

# Every spare cell that the fix left free, as it was in the fix
stepping-spares:
	@mkdir -p $(STEP_CHECKS)
	@echo "stepping-spares: $(STEP_DEF) against $(STEP_BASE_DEF)"
	@$(PYTHON_EXE) scripts/free_spares.py $(STEP_BASE_DEF) $(STEP_DEF) 2>&1 | tee $(STEP_CHECKS)/spares.log

# The complete global route and every repair round ended within the capacity
stepping-route:
	@mkdir -p $(STEP_CHECKS)
	@echo "stepping-route: $(STEP_LOG)"
	@grep 'FLW-07\|FLW-0916' $(STEP_LOG) | tee $(STEP_CHECKS)/route.log
	@grep -q 'FLW-0701\] global route, every net, before the repair: 0 gcell edges over' $(STEP_LOG)
	@grep -q 'FLW-0701\] global route, ECO round 1: 0 gcell edges over' $(STEP_LOG)
	@! grep -q 'FLW-0702' $(STEP_LOG)

# Scan shift and the three captures on the stepping's routed netlist, with
# cluster 29 found used behind the MERGE word's enable as in the fix
stepping-scan-shift:
	@$(MAKE) --no-print-directory scan-shift NETLIST=$(STEP_MENDED)/$(STEP_DESIGN).v CHECKS=$(STEP_CHECKS)/scan_shift

# The timing ECO's routed netlist, before the mend, against the fix's, which
# differ by sizing and buffers alone
stepping-equivalence:
	@$(MAKE) --no-print-directory netlist-equivalence REFERENCE=$(FIX_FINAL)/$(FIX_DESIGN).v \
	  NETLIST=$(STEP_FINAL)/$(STEP_DESIGN).v NETLIST_PROOF_WORK=$(STEP_BUILD)/equivalence

stepping-checks:
	@status=0; \
	for check in stepping-changes stepping-setup stepping-hold-area stepping-scan mend-scan-targets-$(STEP_DESIGN) \
	  stepping-scan-shift stepping-spares \
	  stepping-route stepping-equivalence; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Each check against an input that it must refuse, and the route check on an
# overloaded incremental route of the fix's database
stepping-check-tests: $(STEP_START) $(STEP_BUILD)/base.guide $(STEP_FINAL)/$(STEP_DESIGN).v
	@status=0; \
	$(MAKE) --no-print-directory stepping-setup STEP_SETUP_BASE=tests/cases/eco_setup_base.tsv \
	  STEP_SETUP=tests/cases/eco_setup_worse_below.tsv STEP_CHECKS=$(STEP_BUILD)/check_tests > /dev/null 2>&1 \
	  && { echo "stepping-setup passed an endpoint below the margin that got worse"; status=1; }; \
	$(PYTHON_EXE) scripts/free_spares.py tests/cases/free_spares_base.def tests/cases/free_spares_moved.def \
	  > /dev/null 2>&1 && { echo "stepping-spares passed a moved and an untied spare"; status=1; }; \
	$(MAKE) --no-print-directory stepping-route STEP_LOG=tests/cases/stepping_route_partial.log \
	  STEP_CHECKS=$(STEP_BUILD)/check_tests > /dev/null 2>&1 \
	  && { echo "stepping-route passed a log without the complete global route"; status=1; }; \
	mkdir -p $(STEP_BUILD)/check_tests; \
	STAGE_IN=$(STEP_START) ECO_GUIDES=$(STEP_BUILD)/base.guide REPORT=$(STEP_BUILD)/check_tests/congestion.rpt \
	  $(PNR_RUN) tests/cases/eco_route_overflow_fix.tcl > $(STEP_BUILD)/check_tests/route_overflow.log 2>&1; \
	grep -q 'FLW-0702' $(STEP_BUILD)/check_tests/route_overflow.log \
	  || { echo "the route check passed an incremental route over the capacity on the fix's database"; status=1; }; \
	grep -q 'FLW-0701\] global route, every net, before the overload: 0 gcell edges over' \
	  $(STEP_BUILD)/check_tests/route_overflow.log \
	  || { echo "the fix's database was not routed globally in full before the overload"; status=1; }; \
	$(MAKE) --no-print-directory netlist-equivalence-test NETLIST_TEST_REFERENCE=$(FIX_FINAL)/$(FIX_DESIGN).v \
	  NETLIST_TEST_SOURCE=$(STEP_FINAL)/$(STEP_DESIGN).v NETLIST_TEST=$(STEP_BUILD)/check_tests/netlist \
	  > $(STEP_BUILD)/check_tests/netlist.log 2>&1 \
	  || { echo "the netlist proof against the fix passed a changed gate or failed on ECO edits"; status=1; }; \
	$(MAKE) --no-print-directory scan-used-test NETLIST=$(STEP_FINAL)/$(STEP_DESIGN).v \
	  SCAN_TESTS=$(STEP_BUILD)/check_tests/scan > $(STEP_BUILD)/check_tests/scan.log 2>&1 \
	  || { echo "the scan capture passed the used spare gate with its enable inverted"; status=1; }; \
	test $$status = 0 && echo "stepping-check-tests: every check refused its bad case"; \
	exit $$status

# Sign-off of the stepping and its own checks
# Sign-off proves the mended netlist against the mended synthesis (equiv)
# and RTL (rtl). The own proof against the RTL, which serves hcm_eco, leaves
# the fix's spare flip-flop of SEED_KEEP without a partner and ends
# undecided, as it did for the fix.
stepping-signoff: fill-$(STEP_DESIGN) $(STEP_BUILD)/1_synth.v
	@rm -f $(STEP_BUILD)/signoff.failed
	@signoff run signoff/$(STEP_DESIGN).toml $(SIGNOFF_FLAGS) -D fix=$(FIX_BUILD) -D step=$(STEP_BUILD) \
	  --out $(STEP_SIGNOFF_OUT) -j $(THREADS) || touch $(STEP_BUILD)/signoff.failed
	@$(MAKE) --no-print-directory stepping-checks || touch $(STEP_BUILD)/signoff.failed
	@test ! -e $(STEP_BUILD)/signoff.failed

# Hand-off views of the stepping, written from its own constraints and its
# filled layout
$(eval $(call handoff_views,$(STEP_DESIGN),$(STEP_HANDOFF),$(STEP_MENDED),$(STEP_BUILD)/8_mend.odb,signoff/$(STEP_DESIGN).toml -D fix=$(FIX_BUILD) -D step=$(STEP_BUILD),$(STEP_SDC),$(STEP_LOGS),,$(STEP_FILL)))

.PHONY: handoff-$(STEP_DESIGN)
handoff: handoff-$(STEP_DESIGN)
