# Fill stage of the revisions still to be taped out: hcm_eco, hcm_fix_eco and
# hcm_l3. It runs on each routed database after its ECO, mend or final stage,
# which keep working on the database without fill. hcm and hcm_fix stay
# unfilled.

STEP_DESIGN ?= hcm_fix_eco
FIX_BUILD ?= build/hcm_fix
STEP_BUILD ?= build/$(STEP_DESIGN)
L3_BUILD ?= build/hcm_l3
ECO_FILL ?= $(ECO_BUILD)/fill
STEP_FILL ?= $(STEP_BUILD)/fill
L3_FILL ?= $(L3_BUILD)/fill
ECO_MENDED ?= $(ECO_BUILD)/mended
STEP_MENDED ?= $(STEP_BUILD)/mended

# Nets on paths with less setup slack than this, or with more transition,
# keep the wider clearance
FILL_SETUP_BELOW := 1.08
FILL_SLEW_ABOVE := 0.65
export FILL_SETUP_BELOW FILL_SLEW_ABOVE

# The fill's settings; a revision may name its own
FILL_SETTINGS ?= flow/fill.settings

FILL_STAMPS := build/fill_stamps
fill_stamp = $(patsubst %,$(FILL_STAMPS)/%.md5,$(1))

$(FILL_STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum < $< > $(STAMP_NEW)
	$(update_if_changed)

FILL_KIT := $(patsubst /%,$(FILL_STAMPS)/kit/%.md5,$(KIT_FILES) $(FAST_LIBS))

$(FILL_STAMPS)/kit/%.md5: /% FORCE
	@mkdir -p $(@D)
	@md5sum < $< > $(STAMP_NEW)
	$(update_if_changed)

.PHONY: fill

# $(1) revision, $(2) fill folder, $(3) file stem, $(4) routed database,
# $(5) design name of the constraints, $(6) functional constraints,
# $(7) final folder, $(8) the target that builds the routed database where
# this make has no rule for it
define fill_stage
.PHONY: fill-$(1)
fill: fill-$(1)
fill-$(1):
	$(if $(8),@$$(MAKE) --no-print-directory $(8))
	@$$(MAKE) --no-print-directory $(2)/$(3).gds $(2)/$(3).def

# Clock nets, and nets with little setup or transition margin
$(2)/nets.txt: $(FILL_KIT) $(call fill_stamp,$(4) $(wildcard $(dir $(6))*.sdc constraints/*.tcl) $(BACKEND_SCRIPTS) \
  flow/extracted.tcl flow/fill_nets.tcl mk/fill.mk)
	@mkdir -p $(2)/logs
	@echo "fill-$(1): nets from $(4)"
	@STAGE_IN=$(4) STAGE_OUT=$(2)/nets DESIGN=$(5) SDC=$(6) FILL_NETS=$(2)/nets.tmp \
	  $(PNR_RUN) flow/fill_nets.tcl > $(2)/logs/nets.log 2>&1 || { tail -25 $(2)/logs/nets.log; exit 1; }
	@mv $(2)/nets.tmp $$@
	@grep 'FLW-0920' $(2)/logs/nets.log | sed 's/^\[INFO FLW-0920\] /fill-$(1): /'

# Decap exchange, Activ and metal fill
$(2)/$(3).def $(2)/$(3)_cells.def $(2)/fill.gds &: $(call fill_stamp,$(7)/$(3).def $(7)/$(3).gds $(2)/nets.txt flow/fill.py $(FILL_SETTINGS))
	@echo "fill-$(1): fill of $(7)/$(3).def"
	@start=$$$$(date +%s); \
	$(PYTHON_EXE) flow/fill.py $(1) $(7)/$(3).def $(7)/$(3).gds $(2)/nets.txt $(FILL_SETTINGS) $(2) > $(2)/logs/fill.log 2>&1 \
	  || { tail -25 $(2)/logs/fill.log; exit 1; }; \
	echo "fill $$$$(( $$$$(date +%s) - start )) s" >> $(2)/logs/times.txt
	@grep -E '^(Activ|decap|Metal|TopMetal)' $(2)/fill.rpt | sed 's/^/fill-$(1): /'

# The database with its exchanged cells, streamed as the final GDS is, and
# the fill structures beside it
$(2)/$(3)_cells.gds: $(call fill_stamp,$(2)/$(3)_cells.def flow/gds.py)
	$(PYTHON_EXE) flow/gds.py $(2)/$(3)_cells.def $$@.tmp > $(2)/logs/gds.log 2>&1 || { tail -25 $(2)/logs/gds.log; exit 1; }
	@mv $$@.tmp $$@

$(2)/$(3).gds: $(call fill_stamp,$(2)/$(3)_cells.gds $(2)/fill.gds flow/fill_merge.py)
	$(PYTHON_EXE) flow/fill_merge.py $(2)/$(3)_cells.gds $(2)/fill.gds $$@.tmp > $(2)/logs/merge.log 2>&1 \
	  || { tail -25 $(2)/logs/merge.log; exit 1; }
	@mv $$@.tmp $$@
endef

$(eval $(call fill_stage,$(ECO_DESIGN),$(ECO_FILL),$(ECO_DESIGN),$(ECO_BUILD)/8_mend.odb,$(ECO_DESIGN),$(ECO_SDC),$(ECO_MENDED)))
$(eval $(call fill_stage,$(STEP_DESIGN),$(STEP_FILL),$(STEP_DESIGN),$(STEP_BUILD)/8_mend.odb,$(STEP_DESIGN),constraints/fix_eco/$(STEP_DESIGN)_func.sdc,$(STEP_MENDED)))
$(eval $(call fill_stage,hcm_l3,$(L3_FILL),$(DESIGN),$(L3_BUILD)/6_final.odb,$(DESIGN),constraints/hcm_l3/$(DESIGN)_func.sdc,$(L3_BUILD)/final,l3-gds))

# Density of each filled revision: sign-off's DRC with the kit's density
# rules, run alone into a folder of its own and without the release bars.
# $(1) revision, $(2) its settings for sign-off, $(3) fill folder
define density_signoff
.PHONY: $(1)-density
density-signoff: $(1)-density
$(1)-density: fill-$(1)
	@mkdir -p $(3)/logs
	@start=$$$$(date +%s); \
	signoff run signoff/$(1)_density.toml $(2) --only drc --out build/signoff/$(1)_density -j $(THREADS) \
	  > $(3)/logs/density_signoff.log 2>&1; \
	status=$$$$?; \
	echo "density signoff $$$$(( $$$$(date +%s) - start )) s" >> $(3)/logs/times.txt; \
	grep -E '^(PASS|FAIL|OPEN|ERROR|SIGNOFF)|^ +(fail|open) ' $(3)/logs/density_signoff.log | sed 's/^/$(1)_density: /'; \
	exit $$$$status
endef

.PHONY: density-signoff density-report
$(eval $(call density_signoff,$(ECO_DESIGN),-D base=$(BUILD) -D eco=$(ECO_BUILD),$(ECO_FILL)))
$(eval $(call density_signoff,$(STEP_DESIGN),-D fix=$(FIX_BUILD) -D step=$(STEP_BUILD),$(STEP_FILL)))
$(eval $(call density_signoff,hcm_l3,-D l3=$(L3_BUILD),$(L3_FILL)))

# Global and window densities of all five revisions, with their margins to
# the kit's bounds: the released layouts as they are, the others filled
DENSITY_REPORTS := build/density
density-report: fill
	@mkdir -p $(DENSITY_REPORTS)
	@for entry in hcm:$(FINAL)/$(DESIGN) hcm_fix:$(FIX_FINAL)/$(FIX_DESIGN) $(ECO_DESIGN):$(ECO_FILL)/$(ECO_DESIGN) \
	    $(STEP_DESIGN):$(STEP_FILL)/$(STEP_DESIGN) hcm_l3:$(L3_FILL)/$(DESIGN) hcm_sp:$(SP_FILL)/$(DESIGN); do \
	  revision=$${entry%%:*}; layout=$${entry#*:}; \
	  $(PYTHON_EXE) scripts/density_windows.py $$layout.gds $$layout.def $(DENSITY_REPORTS)/$$revision.txt || exit 1; \
	  echo "density-report: $$revision: $$(tail -1 $(DENSITY_REPORTS)/$$revision.txt)"; \
	done

# The own fill deck against a layout that breaks each of its rules once
FILL_RULES_TESTS := build/fill_rules
.PHONY: fill-rules-test
fill-rules-test:
	@mkdir -p $(FILL_RULES_TESTS)
	@$(PYTHON_EXE) tests/cases/fill_rules_case.py $(FILL_RULES_TESTS)/case.gds
	@klayout -b -r signoff/rules/fill.drc -rd input=$(abspath $(FILL_RULES_TESTS))/case.gds -rd top_cell=hcm \
	  -rd report=$(abspath $(FILL_RULES_TESTS))/case.lyrdb > $(FILL_RULES_TESTS)/case.log 2>&1 \
	  || { cat $(FILL_RULES_TESTS)/case.log; echo "fill-rules-test: the deck did not run"; exit 1; }
	@for rule in M3Fil.space M2Fil.width AFil.wide; do \
	  grep -q "<category>'$$rule'</category>" $(FILL_RULES_TESTS)/case.lyrdb \
	    || { echo "fill-rules-test: $$rule was not found"; exit 1; }; \
	done
	@echo "fill-rules-test: the deck found the three broken rules"
