# Timing ECO revision: the base's routed database repaired under the ECO limits

# BUILD is the base, whose 6_final.odb the ECO starts from.
ECO_DESIGN := hcm_eco
ECO_BUILD ?= build/$(ECO_DESIGN)
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_FINAL := $(ECO_BUILD)/final
ECO_MENDED := $(ECO_BUILD)/mended
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_SDC := constraints/eco/$(ECO_DESIGN)_func.sdc
ECO_SDC_FILES := $(sort $(wildcard constraints/eco/*.sdc constraints/*.sdc constraints/*.tcl))
ECO_SIGNOFF_OUT ?= build/signoff/$(ECO_DESIGN)

# Content stamps of the ECO's own, beside its build, so that a new base
# database or a changed script starts the ECO again from the base
eco_stamp = $(patsubst %,$(ECO_STAMPS)/%.md5,$(1))
ECO_KIT := $(patsubst /%,$(ECO_STAMPS)/kit/%.md5,$(KIT_FILES) $(FAST_LIBS))

$(ECO_STAMPS)/kit/%.md5: /% FORCE
	@mkdir -p $(@D)
	@md5sum < $< > $(STAMP_NEW)
	$(update_if_changed)

$(ECO_STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum < $< > $(STAMP_NEW)
	$(update_if_changed)

$(ECO_BUILD)/settings: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' "BASE=$(BUILD)" "DESIGN=$(ECO_DESIGN)" "SDC=$(ECO_SDC)" "SLOW_LIBS=$(SLOW_LIBS)" "FAST_LIBS=$(FAST_LIBS)" \
	  "TECH_LEF=$(TECH_LEF)" "CELL_LEF=$(CELL_LEF)" "SRAM_LEF=$(SRAM_LEF)" > $(STAMP_NEW)
	$(update_if_changed)

ECO_INPUTS := $(ECO_BUILD)/settings $(ECO_KIT) \
              $(call eco_stamp,$(BUILD)/6_final.odb $(ECO_SDC_FILES) $(BACKEND_SCRIPTS) flow/eco.tcl flow/extracted.tcl)
ECO_VIEWS := $(ECO_FINAL)/$(ECO_DESIGN).def $(ECO_FINAL)/$(ECO_DESIGN).v \
             $(foreach mode,func shift capture,$(ECO_FINAL)/$(ECO_DESIGN)_$(mode).sdc) \
             $(ECO_REPORTS)/setup_base.tsv $(ECO_REPORTS)/setup_eco.tsv $(ECO_REPORTS)/eco_changes.rpt

.PHONY: eco eco-checks eco-changes eco-setup eco-hold-area eco-scan eco-equivalence eco-signoff eco-check-tests

eco: $(ECO_FINAL)/$(ECO_DESIGN).gds

# Repair, routing and the final views in one session
$(ECO_BUILD)/7_eco.odb: $(ECO_INPUTS)
	@mkdir -p $(ECO_LOGS) $(ECO_FINAL)
	@echo "7_eco: flow/eco.tcl from $(BUILD)/6_final.odb"
	@start=$$(date +%s); \
	STAGE_IN=$(BUILD)/6_final.odb STAGE_OUT=$(basename $@) DESIGN=$(ECO_DESIGN) SDC=$(ECO_SDC) FINAL=$(ECO_FINAL) \
	  $(PNR_RUN) flow/eco.tcl > $(ECO_LOGS)/7_eco.log 2>&1 \
	  || { tail -25 $(ECO_LOGS)/7_eco.log; exit 1; }; \
	echo "7_eco $$(( $$(date +%s) - start )) s" >> $(ECO_LOGS)/times.txt
	@grep 'FLW-0913' $(ECO_LOGS)/7_eco.log | sed 's/^\[INFO FLW-0913\] /7_eco: /'

$(ECO_VIEWS): $(ECO_BUILD)/7_eco.odb
	@test -f $@

$(ECO_FINAL)/$(ECO_DESIGN).gds: $(call eco_stamp,$(ECO_FINAL)/$(ECO_DESIGN).def flow/gds.py)
	@echo "gds: $@"
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/gds.py $(ECO_FINAL)/$(ECO_DESIGN).def $@.tmp > $(ECO_LOGS)/gds.log 2>&1 \
	  || { tail -25 $(ECO_LOGS)/gds.log; exit 1; }; \
	mv $@.tmp $@; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(ECO_LOGS)/times.txt

# Own checks of the ECO
# Each takes its inputs by variable, so that it can be pointed at a bad case.
ECO_BASE_DEF ?= $(BUILD)/final/$(DESIGN).def
ECO_DEF ?= $(ECO_MENDED)/$(ECO_DESIGN).def
ECO_SETUP_BASE ?= $(ECO_REPORTS)/setup_base.tsv
ECO_SETUP ?= $(ECO_REPORTS)/setup_mend.tsv
ECO_CHANGE_LIMIT := 5
ECO_SETUP_MARGIN := 0.83

# Cells added, resized, moved and removed, at most 5% of the base's standard cells
eco-changes:
	@mkdir -p $(ECO_CHECKS)
	@echo "eco-changes: $(ECO_DEF) against $(ECO_BASE_DEF)"
	@$(PYTHON_EXE) scripts/eco_changes.py --limit-percent $(ECO_CHANGE_LIMIT) $(ECO_BASE_DEF) $(ECO_DEF) \
	  2>&1 | tee $(ECO_CHECKS)/changes.log

# No setup endpoint newly below the specification's margin at the slow corner,
# and none below it worse than in the base
eco-setup:
	@mkdir -p $(ECO_CHECKS)
	@echo "eco-setup: $(ECO_SETUP) against $(ECO_SETUP_BASE), margin $(ECO_SETUP_MARGIN) ns"
	@$(PYTHON_EXE) scripts/eco_setup.py --threshold $(ECO_SETUP_MARGIN) $(ECO_SETUP_BASE) $(ECO_SETUP) \
	  2>&1 | tee $(ECO_CHECKS)/setup.log

# Hold-buffer area, limit 8% of the standard-cell area
eco-hold-area:
	@mkdir -p $(ECO_CHECKS)
	@echo "eco-hold-area: $(ECO_DEF)"
	@DEF=$(ECO_DEF) $(CHECK_RUN) scripts/hold_area.tcl 2>&1 | tee $(ECO_CHECKS)/hold_area.log | $(SHOW)

# The same scan chains, element by element, in the base and the ECO, but for
# the mend's flip-flop after request
MEND_SCAN := --inserted 'reg_port.dropped$$_DFF_PP0_' 'reg_port.request$$_DFF_PP0_'

eco-scan:
	@mkdir -p $(ECO_CHECKS)
	@echo "eco-scan: $(ECO_DEF) against $(ECO_BASE_DEF)"
	@DEF=$(ECO_BASE_DEF) CHAINS=$(ECO_CHECKS)/chains_base.txt $(CHECK_RUN) scripts/eco_scan.tcl \
	  > $(ECO_CHECKS)/scan_base.log 2>&1 || { tail -5 $(ECO_CHECKS)/scan_base.log; exit 1; }
	@DEF=$(ECO_DEF) CHAINS=$(ECO_CHECKS)/chains_eco.txt $(CHECK_RUN) scripts/eco_scan.tcl \
	  > $(ECO_CHECKS)/scan_eco.log 2>&1 || { tail -5 $(ECO_CHECKS)/scan_eco.log; exit 1; }
	@$(PYTHON_EXE) scripts/eco_scan_compare.py $(MEND_SCAN) $(ECO_CHECKS)/chains_base.txt $(ECO_CHECKS)/chains_eco.txt \
	  2>&1 | tee $(ECO_CHECKS)/scan.log

eco-checks:
	@status=0; \
	for check in eco-changes eco-setup eco-hold-area eco-scan mend-scan-targets-$(ECO_DESIGN); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Each check against an input that it must refuse
eco-check-tests: $(BUILD)/6_final.odb
	@status=0; \
	$(MAKE) --no-print-directory eco-changes ECO_BASE_DEF=tests/cases/eco_changes_base.def \
	  ECO_DEF=tests/cases/eco_changes_over.def ECO_CHECKS=$(ECO_BUILD)/check_tests > /dev/null 2>&1 \
	  && { echo "eco-changes passed a change of 2 cells in 20"; status=1; }; \
	$(MAKE) --no-print-directory eco-setup ECO_SETUP_BASE=tests/cases/eco_setup_base.tsv \
	  ECO_SETUP=tests/cases/eco_setup_new_failure.tsv ECO_CHECKS=$(ECO_BUILD)/check_tests > /dev/null 2>&1 \
	  && { echo "eco-setup passed a new setup failure"; status=1; }; \
	$(MAKE) --no-print-directory eco-setup ECO_SETUP_BASE=tests/cases/eco_setup_base.tsv \
	  ECO_SETUP=tests/cases/eco_setup_worse_below.tsv ECO_CHECKS=$(ECO_BUILD)/check_tests > /dev/null 2>&1 \
	  && { echo "eco-setup passed an endpoint below the margin that got worse"; status=1; }; \
	$(MAKE) --no-print-directory eco-hold-area ECO_DEF=tests/cases/hold_area_over.def \
	  ECO_CHECKS=$(ECO_BUILD)/check_tests > /dev/null 2>&1 \
	  && { echo "eco-hold-area passed hold buffers over 8%"; status=1; }; \
	$(PYTHON_EXE) scripts/eco_scan_compare.py tests/cases/eco_chains_base.txt tests/cases/eco_chains_swapped.txt \
	  > /dev/null 2>&1 && { echo "eco-scan passed two swapped flip-flops"; status=1; }; \
	$(PYTHON_EXE) scripts/eco_scan_compare.py --inserted 'reg_port.dropped$$_DFF_PP0_' 'input_stage.raw_valid$$_DFF_P_' \
	  tests/cases/eco_chains_base.txt tests/cases/eco_chains_base.txt \
	  > /dev/null 2>&1 && { echo "eco-scan passed a chain without the mend's flip-flop"; status=1; }; \
	mkdir -p $(ECO_BUILD)/check_tests; \
	STAGE_IN=$(BUILD)/6_final.odb REPORT=$(ECO_BUILD)/check_tests/congestion.rpt \
	  $(PNR_RUN) tests/cases/eco_route_overflow.tcl > $(ECO_BUILD)/check_tests/route_overflow.log 2>&1; \
	grep -q 'FLW-0702' $(ECO_BUILD)/check_tests/route_overflow.log \
	  || { echo "the ECO's route check passed an incremental route over the capacity"; status=1; }; \
	test $$status = 0 && echo "eco-check-tests: every check refused its bad case"; \
	exit $$status

# Equivalence of the timing ECO's netlist, before the mend, with the base's
# RTL and synthesis hints
ECO_NETLIST ?= $(ECO_FINAL)/$(ECO_DESIGN).v

eco-equivalence:
	@mkdir -p $(ECO_LOGS) $(ECO_BUILD)/equivalence
	@echo "eco-equivalence: $(ECO_NETLIST) against the RTL"
	@start=$$(date +%s); \
	NETLIST=$(ECO_NETLIST) STAGES=$(BUILD)/synth_stages WORK=$(ECO_BUILD)/equivalence \
	  $(EQUIVALENCE_RUN) > $(ECO_LOGS)/equivalence.log 2>&1 \
	  || { tail -25 $(ECO_LOGS)/equivalence.log; exit 1; }; \
	echo "equivalence $$(( $$(date +%s) - start )) s" >> $(ECO_LOGS)/times.txt
	@echo "eco-equivalence: proved"

# Sign-off of the ECO revision, its own checks and its equivalence before
# and after the mend
eco-signoff: fill-$(ECO_DESIGN) $(ECO_BUILD)/1_synth.v
	@rm -f $(ECO_BUILD)/signoff.failed
	@signoff run signoff/$(ECO_DESIGN).toml $(SIGNOFF_FLAGS) -D base=$(BUILD) -D eco=$(ECO_BUILD) --out $(ECO_SIGNOFF_OUT) -j $(THREADS) \
	  || touch $(ECO_BUILD)/signoff.failed
	@$(MAKE) --no-print-directory eco-checks || touch $(ECO_BUILD)/signoff.failed
	@$(MAKE) --no-print-directory eco-equivalence || touch $(ECO_BUILD)/signoff.failed
	@$(MAKE) --no-print-directory mend-equivalence-$(ECO_DESIGN) || touch $(ECO_BUILD)/signoff.failed
	@test ! -e $(ECO_BUILD)/signoff.failed
