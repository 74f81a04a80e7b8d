# Hand-off, feed points, own checks, sign-off and continuous integration of
# the single-port derivative hcm_sp

SP_FINAL ?= $(SP_BUILD)/final
SP_FILL ?= $(SP_BUILD)/fill
SP_CONSTRAINTS ?= constraints/$(SP_DESIGN)
SP_CHECKS ?= $(SP_BUILD)/checks

# Kit views of the single-port macro. Only SP_MAKE sets SRAM, so the
# targets here that run in this make name the macro's views themselves.
SP_SRAM_LEF := $(KIT)/sg13g2_sram/lef/$(SP_SRAM).lef
sp_corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(KIT)/sg13g2_sram/lib/$(SP_SRAM)_$(subst m40C,m55C,$(1)).lib

# Hand-off views
# The layout keeps the RTL top's name hcm, as hcm_l3's does. The views are
# written under that name into as_built/ and then renamed to hcm_sp: the GDS
# of the filled layout, SPEF and Liberty from the router's extraction of the
# filled DEF, and LEF, netlist and SDC from the routed design.
SP_HANDOFF ?= $(SP_BUILD)/handoff
SP_AS_BUILT ?= $(SP_HANDOFF)/as_built
SP_HANDOFF_CHECKS ?= $(SP_HANDOFF)/checks
SP_VIEWS = $(SP_HANDOFF)/$(SP_DESIGN).gds $(SP_HANDOFF)/$(SP_DESIGN).lef $(SP_HANDOFF)/$(SP_DESIGN).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(SP_HANDOFF)/$(SP_DESIGN)_$(corner).lib $(SP_HANDOFF)/$(SP_DESIGN)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(SP_HANDOFF)/$(SP_DESIGN)_$(mode).sdc)

# The single-port macro's layout shares 36 structure names with the two-port
# macro's (the macro's own small cells, a via and resistors), drawn alike but
# with labels justified otherwise, so a chip that carries hcm_sp beside
# another revision would hold two structures of one name. Only the kit's
# standard cells keep their names, and the macro takes the block's prefix
# with the rest of the layout.
SP_KIT_LAYOUTS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds

$(SP_HANDOFF)/%: LOGS = $(SP_HANDOFF)/logs

$(SP_AS_BUILT)/$(DESIGN).gds: $(SP_FILL)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

$(SP_AS_BUILT)/$(DESIGN).v: $(SP_FINAL)/$(DESIGN).v
	@mkdir -p $(@D)
	cp $< $@

# Parasitics of the filled layout, with the fill as floating metal, and one
# Liberty view a corner, each timed in a session of its own on the database
# that was extracted
$(SP_AS_BUILT)/filled/$(DESIGN)_filled.odb: $(SP_FILL)/$(DESIGN).def flow/filled_parasitics.tcl flow/rc.tcl
	@mkdir -p $(@D)
	$(call layout_stage,$<,flow/filled_parasitics.tcl,SRAM_LEF=$(SP_SRAM_LEF))

$(SP_AS_BUILT)/$(DESIGN)_%.spef: $(SP_AS_BUILT)/filled/$(DESIGN)_filled.odb
	cp $(SP_AS_BUILT)/filled/$*.spef $@

$(SP_AS_BUILT)/$(DESIGN)_%.lib: $(SP_AS_BUILT)/$(DESIGN)_%.spef $(SP_AS_BUILT)/filled/$(DESIGN)_filled.odb flow/views.tcl flow/rc.tcl
	$(call layout_stage,$(SP_AS_BUILT)/filled/$(DESIGN)_filled.odb,flow/views.tcl,DESIGN=$(DESIGN) \
	  SDC=$(SP_CONSTRAINTS)/$(DESIGN)_func.sdc VIEW=liberty CORNER=$* CORNER_LIBS="$(call sp_corner_libs,$*)" \
	  SPEF=$< HANDOFF=$(SP_AS_BUILT))

$(SP_AS_BUILT)/$(DESIGN).lef: $(SP_BUILD)/6_final.odb flow/views.tcl
	@mkdir -p $(@D)
	$(call layout_stage,$<,flow/views.tcl,DESIGN=$(DESIGN) SDC=$(SP_CONSTRAINTS)/$(DESIGN)_func.sdc VIEW=lef \
	  CORNER_LIBS="$(call sp_corner_libs,slow_1p08V_125C)" HANDOFF=$(SP_AS_BUILT))

# Constraints from sign-off's files, not the final stage's, which hold the
# tighter transition target that the layout stages repair to
SP_AS_BUILT_SDC := $(foreach mode,$(HANDOFF_MODES),$(SP_AS_BUILT)/$(DESIGN)_$(mode).sdc)
$(SP_AS_BUILT_SDC): $(SP_AS_BUILT)/$(DESIGN)_%.sdc: $(SP_BUILD)/6_final.odb $(SP_CONSTRAINTS)/$(DESIGN)_%.sdc \
  $(wildcard constraints/*.sdc constraints/*.tcl) scripts/handoff_sdc.tcl
	@mkdir -p $(@D)
	$(call layout_stage,$<,scripts/handoff_sdc.tcl,MODE_SDC=$(SP_CONSTRAINTS)/$(DESIGN)_$*.sdc \
	  CORNER_LIBS="$(call sp_corner_libs,slow_1p08V_125C) $(call sp_corner_libs,fast_1p32V_m40C)")

SP_AS_BUILT_VIEWS = $(patsubst $(SP_HANDOFF)/$(SP_DESIGN)%,$(SP_AS_BUILT)/$(DESIGN)%,$(SP_VIEWS))

.PHONY: sp-views sp-handoff sp-handoff-check sp-handoff-names sp-handoff-merge sp-handoff-corners sp-handoff-lef \
  sp-handoff-gds sp-handoff-check-test

# The renamed views are made in the top make alone. A make of the
# derivative's settings (SP_MAKE) builds in SP_BUILD, so there the base's
# hand-off rules would take the names in the derivative's hand-off folder.
ifneq ($(BUILD),$(SP_BUILD))
$(SP_HANDOFF)/$(SP_DESIGN)%: $(SP_AS_BUILT)/$(DESIGN)% scripts/handoff_rename.py
	$(PYTHON_EXE) scripts/handoff_rename.py $(DESIGN) $(SP_DESIGN) $< $@ $(SP_KIT_LAYOUTS)

# The views alone, which the derivative's sign-off writes before its own
# checks. The as-built views stay beside them, for the clock report and the
# checks' bad cases.
sp-views: $(SP_AS_BUILT_VIEWS) $(SP_VIEWS)
else
sp-views:
	@echo "sp-views: run in the top make, not with the derivative's settings"; exit 1
endif

sp-handoff: sp-views
	@$(MAKE) --no-print-directory sp-handoff-check

sp-handoff-check:
	@status=0; \
	for check in names merge corners lef gds; do \
	  $(MAKE) --no-print-directory sp-handoff-$$check || status=1; \
	done; \
	exit $$status

# $(1) log, $(2) command
sp_handoff_check = @mkdir -p $(SP_HANDOFF_CHECKS); \
  $(2) > $(SP_HANDOFF_CHECKS)/$(1).log 2>&1; status=$$?; sed 's/^/$@: /' $(SP_HANDOFF_CHECKS)/$(1).log; exit $$status

sp-handoff-names:
	$(call sp_handoff_check,names,$(PYTHON_EXE) scripts/handoff_names.py $(SP_DESIGN) $(DESIGN) $(SP_VIEWS))

# A chip may carry the derivative beside the base, the filled stepping or the
# filled three-lane derivative, and merges the two GDS files.
SP_MERGE_PARTNERS = $(HANDOFF)/$(DESIGN).gds $(STEP_HANDOFF)/$(STEP_DESIGN).gds $(L3_HANDOFF)/$(L3_DESIGN).gds

sp-handoff-merge: $(SP_MERGE_PARTNERS)
	$(call sp_handoff_check,merge,( status=0; \
	  for partner in $(SP_MERGE_PARTNERS); do \
	    $(PYTHON_EXE) scripts/gds_compare.py merge $(SP_HANDOFF)/$(SP_DESIGN).gds $$partner || status=1; \
	  done; \
	  exit $$status ))

sp-handoff-corners:
	$(call sp_handoff_check,corners,python3 scripts/liberty_corners.py $(SP_HANDOFF)/$(SP_DESIGN)_fast_1p32V_m40C.lib \
	  $(SP_HANDOFF)/$(SP_DESIGN)_typ_1p20V_25C.lib $(SP_HANDOFF)/$(SP_DESIGN)_slow_1p08V_125C.lib)

sp-handoff-lef:
	$(call sp_handoff_check,lef,python3 scripts/abstract_layout.py $(SP_HANDOFF)/$(SP_DESIGN).lef $(SP_FINAL)/$(DESIGN).def)

# The renamed GDS against the filled one that sign-off judged
sp-handoff-gds:
	$(call sp_handoff_check,gds,$(PYTHON_EXE) scripts/gds_compare.py same $(SP_HANDOFF)/$(SP_DESIGN).gds $(SP_FILL)/$(DESIGN).gds \
	  --top $(SP_DESIGN)=$(DESIGN) --prefix $(SP_DESIGN)_)

# The checks on the derivative's own views, then on bad copies: each case is
# a folder of links to the good views with one or more replaced, and must
# fail its check for the reason given.
SP_HANDOFF_TESTS ?= $(SP_HANDOFF)/check_tests
sp_handoff_case = rm -rf $(SP_HANDOFF_TESTS)/$(1) && mkdir -p $(SP_HANDOFF_TESTS)/$(1) && \
  for view in $(notdir $(SP_VIEWS)); do ln -s $(abspath $(SP_HANDOFF))/$$view $(SP_HANDOFF_TESTS)/$(1)/$$view; done
sp_handoff_fails = ! $(MAKE) --no-print-directory sp-handoff-$(1) SP_HANDOFF=$(SP_HANDOFF_TESTS)/$(2) \
  > $(SP_HANDOFF_TESTS)/$(2).log 2>&1 || { cat $(SP_HANDOFF_TESTS)/$(2).log; echo "sp-handoff-check-test: $(2) passed"; exit 1; }; \
  grep -q '$(3)' $(SP_HANDOFF_TESTS)/$(2).log || { cat $(SP_HANDOFF_TESTS)/$(2).log; echo "sp-handoff-check-test: $(2) failed for another reason"; exit 1; }; \
  echo "sp-handoff-check-test: $(2) refused: $$(grep -m1 '$(3)' $(SP_HANDOFF_TESTS)/$(2).log | cut -c1-160)"

sp-handoff-check-test:
	@echo "sp-handoff-check-test: the good views pass; views named $(DESIGN), a kit cell drawn otherwise, a fast view" \
	  "with slow delays, a LEF with four faults, a changed top cell and the macro's structures under the kit's names must each fail"
	@mkdir -p $(SP_HANDOFF_TESTS)
	@$(MAKE) --no-print-directory sp-handoff-check > $(SP_HANDOFF_TESTS)/good.log 2>&1 \
	  || { cat $(SP_HANDOFF_TESTS)/good.log; echo "sp-handoff-check-test: the good views failed"; exit 1; }

	@$(call sp_handoff_case,old_names); \
	for view in $(notdir $(SP_VIEWS)); do \
	  ln -sf $(abspath $(SP_AS_BUILT))/$(DESIGN)$${view#$(SP_DESIGN)} $(SP_HANDOFF_TESTS)/old_names/$$view; \
	done; \
	$(call sp_handoff_fails,names,old_names,FAIL [0-9]* of [0-9]* views do not name)
	@test $$(grep -c 'FAIL .*: names the block $(DESIGN),' $(SP_HANDOFF_TESTS)/old_names.log) -eq $(words $(SP_VIEWS)) \
	  || { echo "sp-handoff-check-test: old_names refused without every view naming $(DESIGN)"; exit 1; }

	@$(call sp_handoff_case,kit_cell); \
	rm $(SP_HANDOFF_TESTS)/kit_cell/$(SP_DESIGN).gds; \
	$(PYTHON_EXE) tests/cases/gds_grow_shape.py $(SP_HANDOFF)/$(SP_DESIGN).gds $(SP_HANDOFF_TESTS)/kit_cell/$(SP_DESIGN).gds sg13g2_inv_1; \
	$(call sp_handoff_fails,merge,kit_cell,FAIL sg13g2_inv_1: two different structures of one name)
	@test $$(grep -c 'FAIL sg13g2_inv_1: two different structures of one name' $(SP_HANDOFF_TESTS)/kit_cell.log) \
	  -eq $(words $(SP_MERGE_PARTNERS)) || { echo "sp-handoff-check-test: kit_cell refused by fewer than every partner"; exit 1; }

	@$(call sp_handoff_case,fast_slow); \
	rm $(SP_HANDOFF_TESTS)/fast_slow/$(SP_DESIGN)_fast_1p32V_m40C.lib; \
	sed -e 's/$(SP_DESIGN)_slow_1p08V_125C/$(SP_DESIGN)_fast_1p32V_m40C/' -e 's/nom_temperature : 125.0/nom_temperature : -40.0/' \
	  -e 's/nom_voltage : 1.08/nom_voltage : 1.32/' $(SP_HANDOFF)/$(SP_DESIGN)_slow_1p08V_125C.lib \
	  > $(SP_HANDOFF_TESTS)/fast_slow/$(SP_DESIGN)_fast_1p32V_m40C.lib; \
	$(call sp_handoff_fails,corners,fast_slow,FAIL [0-9]* arc delays not growing)

	@$(call sp_handoff_case,lef_faults); \
	rm $(SP_HANDOFF_TESTS)/lef_faults/$(SP_DESIGN).lef; \
	awk -f tests/cases/lef_four_faults.awk $(SP_HANDOFF)/$(SP_DESIGN).lef > $(SP_HANDOFF_TESTS)/lef_faults/$(SP_DESIGN).lef; \
	$(call sp_handoff_fails,lef,lef_faults,FAIL outline: SIZE)
	@grep -q 'FAIL pin .*: direction INPUT in the DEF, OUTPUT in the LEF' $(SP_HANDOFF_TESTS)/lef_faults.log \
	  && grep -q 'FAIL pin .* of the DEF not in the LEF' $(SP_HANDOFF_TESTS)/lef_faults.log \
	  && grep -q 'FAIL pin .*: missing from the LEF' $(SP_HANDOFF_TESTS)/lef_faults.log \
	  || { echo "sp-handoff-check-test: lef_faults refused without each of its four faults"; exit 1; }

	@$(call sp_handoff_case,top_changed); \
	rm $(SP_HANDOFF_TESTS)/top_changed/$(SP_DESIGN).gds; \
	$(PYTHON_EXE) tests/cases/gds_grow_shape.py $(SP_HANDOFF)/$(SP_DESIGN).gds $(SP_HANDOFF_TESTS)/top_changed/$(SP_DESIGN).gds $(SP_DESIGN); \
	$(call sp_handoff_fails,gds,top_changed,FAIL $(SP_DESIGN): differs from $(DESIGN))

	@$(call sp_handoff_case,macro_names); \
	rm $(SP_HANDOFF_TESTS)/macro_names/$(SP_DESIGN).gds; \
	$(PYTHON_EXE) scripts/handoff_rename.py $(DESIGN) $(SP_DESIGN) $(SP_AS_BUILT)/$(DESIGN).gds \
	  $(SP_HANDOFF_TESTS)/macro_names/$(SP_DESIGN).gds $(SP_KIT_LAYOUTS) $(KIT)/sg13g2_sram/gds/$(SP_SRAM).gds; \
	$(call sp_handoff_fails,merge,macro_names,FAIL RSC_IHPSG13_[A-Z0-9_]*: two different structures of one name)

# Feed points of the static drop, from the derivative's routed outline
SP_POWER_SOURCES := signoff/$(SP_DESIGN)_power.toml

.PHONY: sp-power-sources sp-power-sources-check
sp-power-sources: sp-gds
	@$(SP_MAKE) power-sources POWER_SOURCES=$(SP_POWER_SOURCES)

sp-power-sources-check: sp-gds
	@$(SP_MAKE) power-sources-check POWER_SOURCES=$(SP_POWER_SOURCES)

# Floorplan and scan targets of the column. The east share of the strips is
# the one that the floorplan derived from their cell area.
SP_STRIP_SHARE = $(shell sed -n 's/.*FLW-0008.*east share \([0-9.]*\).*/\1/p' $(SP_BUILD)/logs/2_1_floorplan.log)
SP_LAYOUT_DEF ?= $(SP_BUILD)/3_place.def
SP_FLOW_SCRIPTS := $(wildcard flow/hcm_sp/*.tcl) $(addprefix flow/,setup.tcl checks.tcl corners.tcl scan.tcl reset.tcl)

# $(1) DEF, $(2) log
sp_check_column = test -n "$(SP_STRIP_SHARE)" || { echo "$@: no strip share in $(SP_BUILD)/logs/2_1_floorplan.log"; exit 1; }; \
  DEF=$(1) FLOORPLAN_DEF=$(SP_BUILD)/2_2_scan.def STRIP_SHARE=$(SP_STRIP_SHARE) SRAM=$(SP_SRAM) SRAM_LEF=$(SP_SRAM_LEF) \
  FLOW_SCRIPTS="$(SP_FLOW_SCRIPTS)" $(CHECK_RUN) scripts/check_column.tcl > $(2) 2>&1

.PHONY: sp-check-floorplan sp-check-floorplan-test sp-own-checks
sp-check-floorplan: sp-place
	@mkdir -p $(SP_CHECKS)
	@echo "sp-check-floorplan: $(SP_LAYOUT_DEF)"
	@$(call sp_check_column,$(SP_LAYOUT_DEF),$(SP_CHECKS)/floorplan.log); \
	status=$$?; $(SHOW) $(SP_CHECKS)/floorplan.log; exit $$status

# The check on copies of the placed layout with one macro of the column
# mirrored, and one moved off the column's x, which must miss exactly the
# targets given
SP_FLOORPLAN_TESTS ?= $(SP_CHECKS)/floorplan_tests

# $(1) case, $(2) fault, $(3) targets that must miss, joined by /
define sp_floorplan_case
	@awk $(2) -f tests/cases/column_macro_fault.awk $(SP_BUILD)/3_place.def > $(SP_FLOORPLAN_TESTS)/$(1).def
	@$(call sp_check_column,$(SP_FLOORPLAN_TESTS)/$(1).def,$(SP_FLOORPLAN_TESTS)/$(1).log) \
	  && { $(SHOW) $(SP_FLOORPLAN_TESTS)/$(1).log; echo "$@: $(1) passed"; exit 1; }; \
	missed=$$(sed -n 's/^MISS  \(.\{22\}\).*/\1/p' $(SP_FLOORPLAN_TESTS)/$(1).log | sed 's/ *$$//' | paste -sd/); \
	test "$$missed" = "$(3)" || { $(SHOW) $(SP_FLOORPLAN_TESTS)/$(1).log; echo "$@: $(1) missed '$$missed', not '$(3)'"; exit 1; }
	@grep '^MISS' $(SP_FLOORPLAN_TESTS)/$(1).log | sed 's/^/$@: $(1): /'
	@rm $(SP_FLOORPLAN_TESTS)/$(1).def
endef

sp-check-floorplan-test: sp-place
	@mkdir -p $(SP_FLOORPLAN_TESTS)
	@echo "sp-check-floorplan-test: $(SP_BUILD)/3_place.def with bank 2's half[0] mirrored, then bank 1's half[1] 10 um east"
	$(call sp_floorplan_case,mirrored,-v bank=2 -v half=0 -v fault=flip,bank 2)
	$(call sp_floorplan_case,moved,-v bank=1 -v half=1 -v fault=east -v east=10,column/supply gaps/macro halo)

# Checks of the routed derivative that sign-off does not make: floorplan,
# scan shift and capture, hold-buffer area, clock tree and the crosstalk
# table of the reset nets
SP_ROUTED = LAYOUT_DEF=$(SP_FINAL)/$(DESIGN).def NETLIST=$(SP_FINAL)/$(DESIGN).v
# The clock report reads the hand-off's extraction of the filled layout,
# before the rename, since the routed DEF names the block hcm.
SP_CLOCK = CLOCK_SDC=$(SP_CONSTRAINTS)/$(DESIGN)_func.sdc SLOW_SPEF=$(SP_AS_BUILT)/$(DESIGN)_slow_1p08V_125C.spef \
  FAST_SPEF=$(SP_AS_BUILT)/$(DESIGN)_fast_1p32V_m40C.spef

sp-own-checks: sp-gds
	@status=0; \
	$(MAKE) --no-print-directory sp-check-floorplan SP_LAYOUT_DEF=$(SP_FINAL)/$(DESIGN).def || status=1; \
	for check in scan-shift hold-area; do \
	  $(SP_MAKE) $$check $(SP_ROUTED) || status=1; \
	done; \
	for check in clock-report reset-crosstalk; do \
	  $(SP_MAKE) $$check $(SP_ROUTED) $(SP_CLOCK) || status=1; \
	done; \
	exit $$status

# Sign-off of the derivative and its own checks
.PHONY: sp-signoff
sp-signoff: sp-gds sp-source fill-$(SP_DESIGN)
	@rm -f $(SP_BUILD)/signoff.failed
	@$(MAKE) --no-print-directory sp-power-sources-check || touch $(SP_BUILD)/signoff.failed
	@mkdir -p $(SP_BUILD)/logs
	@start=$$(date +%s); \
	signoff run signoff/$(SP_DESIGN).toml $(SIGNOFF_FLAGS) -D sp=$(SP_BUILD) --out $(SP_SIGNOFF_OUT) -j $(THREADS) \
	  > $(SP_BUILD)/logs/signoff.log 2>&1 || touch $(SP_BUILD)/signoff.failed; \
	echo "signoff $$(( $$(date +%s) - start )) s" >> $(SP_BUILD)/logs/times.txt
	@grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' $(SP_BUILD)/logs/signoff.log | sed 's/^/$(SP_DESIGN): /'
	@$(MAKE) --no-print-directory sp-views || touch $(SP_BUILD)/signoff.failed
	@$(MAKE) --no-print-directory sp-own-checks sp-four-state || touch $(SP_BUILD)/signoff.failed
	@test ! -e $(SP_BUILD)/signoff.failed

# Continuous integration of the derivative: its function, and its flow
# through placement with the equivalence check, sign-off's early checks, the
# floorplan targets with their bad cases and the feed points of the placed
# grid
.PHONY: sp-ci sp-equivalence sp-early
sp-equivalence: sp-place
	@$(SP_MAKE) equivalence

sp-early: sp-place sp-source
	signoff run signoff/$(SP_DESIGN).toml -D sp=$(SP_BUILD) --early $(SP_BUILD)/3_place.def --out build/signoff/sp-early -j $(THREADS)

sp-ci: sp-function sp-place sp-equivalence sp-early sp-check-floorplan sp-check-floorplan-test
	@$(SP_MAKE) power-sources-check POWER_SOURCES=$(SP_POWER_SOURCES) POWER_DEF=$(SP_BUILD)/3_place.def
