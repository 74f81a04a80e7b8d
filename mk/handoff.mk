# Hand-off views of the revisions; the stepping's are in mk/stepping.mk
# Liberty is written one corner a session, since with several corners loaded
# the fast view takes the slow corner's clock-to-output and hides hold misses
# at the chip's top level; scripts/liberty_corners.py then holds each view to
# its corner. Each view is written with that corner's parasitics from
# sign-off's extraction, which runs on its own here into the hand-off
# folder so that it leaves a full sign-off run alone. The filled revisions
# (hcm_eco, hcm_fix_eco and hcm_l3) hand off their filled GDS instead, with
# parasitics and Liberty from the router's extraction of the filled DEF. Every
# view of the two-lane revisions names the block hcm, whichever revision it
# comes from.
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift capture

corner_libs = $(if $(findstring slow,$(1)),$(SLOW_LIBS),$(if $(findstring fast,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))

# $(1) revision, $(2) hand-off folder, $(3) final views, $(4) routed database,
# $(5) sign-off configuration and its settings, $(6) functional constraints,
# $(7) logs, $(8) name of the target where it is not the revision's, $(9) fill
# folder of a filled revision
define handoff_views
handoff-$(or $(8),$(1)): $(2)/$(1).gds $(2)/$(1).lef $(2)/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(corner).lib $(2)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(2)/$(1)_$(mode).sdc)
	@mkdir -p $(7)
	@python3 scripts/liberty_corners.py $(2)/$(1)_fast_1p32V_m40C.lib $(2)/$(1)_typ_1p20V_25C.lib \
	  $(2)/$(1)_slow_1p08V_125C.lib > $(7)/handoff_corners.log 2>&1; \
	  status=$$$$?; sed 's/^/$(or $(8),$(1)): /' $(7)/handoff_corners.log; exit $$$$status

$(2)/$(1).gds: $(or $(9),$(3))/$(1).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/$(1).v: $(3)/$(1).v
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/$(1)_%.sdc: $(3)/$(1)_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(if $(9),$(call filled_parasitics,$(1),$(2),$(9)),$(call signoff_parasitics,$(1),$(2),$(3),$(5),$(7)))

$(2)/$(1)_%.lib: $(2)/$(1)_%.spef $(if $(9),$(2)/filled/$(1)_filled.odb,$(4)) flow/views.tcl flow/rc.tcl
	$$(call layout_stage,$(if $(9),$(2)/filled/$(1)_filled.odb,$(4)),flow/views.tcl,DESIGN=$(1) SDC=$(6) VIEW=liberty \
	  CORNER=$$* CORNER_LIBS="$$(call corner_libs,$$*)" SPEF=$$< HANDOFF=$(2))

$(2)/$(1).lef: $(4) flow/views.tcl
	@mkdir -p $$(@D)
	$$(call layout_stage,$(4),flow/views.tcl,DESIGN=$(1) SDC=$(6) VIEW=lef CORNER_LIBS="$(SLOW_LIBS)" HANDOFF=$(2))
endef

# Parasitics from sign-off's extraction of the routed layout: $(1) revision,
# $(2) hand-off folder, $(3) final views, $(4) sign-off configuration and its
# settings, $(5) logs
define signoff_parasitics
$(2)/extraction/report.json: $(3)/$(1).gds
	@mkdir -p $$(@D) $(5)
	signoff run $(4) --only parasitics --out $$(@D) -j $(THREADS) > $(5)/handoff_extraction.log 2>&1 \
	  || { tail -25 $(5)/handoff_extraction.log; exit 1; }

$(2)/$(1)_%.spef: $(2)/extraction/report.json
	cp $(2)/extraction/parasitics/$$*.spef $$@
endef

# Parasitics of a filled revision: sign-off's extraction leaves the fill in the
# DEF out, so the router extracts the filled DEF, with the fill as floating
# metal, and the Liberty views are timed on the database that it read. $(1)
# revision, $(2) hand-off folder, $(3) fill folder
define filled_parasitics
$(2)/filled/$(1)_filled.odb: $(3)/$(1).def flow/filled_parasitics.tcl flow/rc.tcl
	@mkdir -p $$(@D)
	$$(call layout_stage,$(3)/$(1).def,flow/filled_parasitics.tcl)

$(2)/$(1)_%.spef: $(2)/filled/$(1)_filled.odb
	cp $(2)/filled/$$*.spef $$@
endef

# Hand-off folders. The stepping's views are made in mk/stepping.mk, which is
# read after this file, but the derivative's merge below reads its GDS.
ECO_HANDOFF ?= $(ECO_BUILD)/handoff
STEP_DESIGN ?= hcm_fix_eco
STEP_BUILD ?= build/$(STEP_DESIGN)
STEP_HANDOFF ?= $(STEP_BUILD)/handoff

$(eval $(call handoff_views,$(DESIGN),$(HANDOFF),$(FINAL),$(BUILD)/6_final.odb,signoff/$(DESIGN).toml,$(SDC),$(LOGS)))
$(eval $(call handoff_views,$(ECO_DESIGN),$(ECO_HANDOFF),$(ECO_MENDED),$(ECO_BUILD)/8_mend.odb,signoff/$(ECO_DESIGN).toml -D base=$(BUILD) -D eco=$(ECO_BUILD),$(ECO_SDC),$(ECO_LOGS),,$(ECO_FILL)))
$(eval $(call handoff_views,$(FIX_DESIGN),$(FIX_BUILD)/handoff,$(FIX_FINAL),$(FIX_BUILD)/7_fix.odb,signoff/$(FIX_DESIGN).toml -D base=$(BUILD) -D fix=$(FIX_BUILD),$(FIX_SDC),$(FIX_LOGS)))

.PHONY: handoff handoff-$(DESIGN) handoff-$(ECO_DESIGN) handoff-$(FIX_DESIGN)
handoff: handoff-$(DESIGN) handoff-$(ECO_DESIGN) handoff-$(FIX_DESIGN)

# The corner check of the views on small cases: three good views pass; a fast
# view that carries the slow view's delays under the fast corner's name, and a
# missing view, must each fail.
HANDOFF_CASES := tests/cases/liberty
.PHONY: handoff-corners-test
handoff-corners-test:
	@mkdir -p $(CHECKS)
	@echo "handoff-corners-test: good views pass, slow delays in the fast view and a missing view fail"
	@python3 scripts/liberty_corners.py $(HANDOFF_CASES)/case_fast_1p32V_m40C.lib \
	  $(HANDOFF_CASES)/case_typ_1p20V_25C.lib $(HANDOFF_CASES)/case_slow_1p08V_125C.lib > $(CHECKS)/handoff_corners_good.log
	@mkdir -p $(CHECKS)/handoff_corners_bad
	@sed -e 's/case_slow_1p08V_125C/case_fast_1p32V_m40C/' -e 's/nom_temperature : 125.0/nom_temperature : -40.0/' \
	  -e 's/nom_voltage : 1.08/nom_voltage : 1.32/' $(HANDOFF_CASES)/case_slow_1p08V_125C.lib \
	  > $(CHECKS)/handoff_corners_bad/case_fast_1p32V_m40C.lib
	@python3 scripts/liberty_corners.py $(CHECKS)/handoff_corners_bad/case_fast_1p32V_m40C.lib \
	  $(HANDOFF_CASES)/case_typ_1p20V_25C.lib $(HANDOFF_CASES)/case_slow_1p08V_125C.lib \
	  > $(CHECKS)/handoff_corners_bad.log; test $$? -eq 1
	@grep -q '^FAIL 4 arc delays not growing' $(CHECKS)/handoff_corners_bad.log
	@python3 scripts/liberty_corners.py $(CHECKS)/handoff_corners_bad/missing_fast_1p32V_m40C.lib \
	  $(HANDOFF_CASES)/case_typ_1p20V_25C.lib $(HANDOFF_CASES)/case_slow_1p08V_125C.lib \
	  > $(CHECKS)/handoff_corners_missing.log; test $$? -eq 2
	@cat $(CHECKS)/handoff_corners_good.log $(CHECKS)/handoff_corners_bad.log $(CHECKS)/handoff_corners_missing.log

# Three-lane derivative
# Its layout keeps the RTL top's name hcm, because the testbench instantiates
# hcm and sign-off simulates it on the final netlist. The views are written
# under that name into as_built/ as for the other revisions, and then renamed
# to hcm_l3, so that a chip can carry both blocks. The derivative's own make
# file is read after this one.
L3_DESIGN ?= hcm_l3
L3_BUILD ?= build/$(L3_DESIGN)
L3_FINAL ?= $(L3_BUILD)/final
L3_CONSTRAINTS ?= constraints/$(L3_DESIGN)
L3_HANDOFF ?= $(L3_BUILD)/handoff
L3_AS_BUILT ?= $(L3_HANDOFF)/as_built
L3_CHECKS ?= $(L3_HANDOFF)/checks
L3_VIEWS = $(L3_HANDOFF)/$(L3_DESIGN).gds $(L3_HANDOFF)/$(L3_DESIGN).lef $(L3_HANDOFF)/$(L3_DESIGN).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(L3_HANDOFF)/$(L3_DESIGN)_$(corner).lib $(L3_HANDOFF)/$(L3_DESIGN)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(L3_HANDOFF)/$(L3_DESIGN)_$(mode).sdc)
KIT_LAYOUTS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)

# Stage logs of these views go to the hand-off folder, not to the base's
$(L3_HANDOFF)/%: LOGS = $(L3_HANDOFF)/logs

$(eval $(call handoff_views,$(DESIGN),$(L3_AS_BUILT),$(L3_FINAL),$(L3_BUILD)/6_final.odb,signoff/$(L3_DESIGN).toml -D l3=$(L3_BUILD),$(L3_CONSTRAINTS)/$(DESIGN)_func.sdc,$(L3_HANDOFF)/logs,$(L3_DESIGN)-as-built,$(L3_FILL)))

# The final stage writes its constraints with the tighter transition target
# that the layout stages repair to, so the views are written again from
# sign-off's constraints, which hold the limit that the chip must see.
L3_AS_BUILT_SDC := $(foreach mode,$(HANDOFF_MODES),$(L3_AS_BUILT)/$(DESIGN)_$(mode).sdc)
$(L3_AS_BUILT_SDC): $(L3_AS_BUILT)/$(DESIGN)_%.sdc: $(L3_BUILD)/6_final.odb $(L3_CONSTRAINTS)/$(DESIGN)_%.sdc \
  $(wildcard constraints/*.sdc constraints/*.tcl) scripts/handoff_sdc.tcl
	@mkdir -p $(@D)
	$(call layout_stage,$<,scripts/handoff_sdc.tcl,MODE_SDC=$(L3_CONSTRAINTS)/$(DESIGN)_$*.sdc CORNER_LIBS="$(SLOW_LIBS) $(FAST_LIBS)")

$(L3_HANDOFF)/$(L3_DESIGN)%: $(L3_AS_BUILT)/$(DESIGN)% scripts/handoff_rename.py
	$(PYTHON_EXE) scripts/handoff_rename.py $(DESIGN) $(L3_DESIGN) $< $@ $(KIT_LAYOUTS)

.PHONY: l3-handoff l3-handoff-check l3-handoff-names l3-handoff-merge l3-handoff-corners l3-handoff-lef \
  l3-handoff-gds l3-handoff-check-test
l3-handoff: l3-views
	@$(MAKE) --no-print-directory l3-handoff-check

# The views alone, which the derivative's sign-off writes before its own
# checks; make signoff checks them once the base's views exist.
.PHONY: l3-views
l3-views: $(L3_VIEWS)

l3-handoff-check:
	@status=0; \
	for check in names merge corners lef gds; do \
	  $(MAKE) --no-print-directory l3-handoff-$$check || status=1; \
	done; \
	exit $$status

# $(1) log, $(2) command
l3_handoff_check = @mkdir -p $(L3_CHECKS); \
  $(2) > $(L3_CHECKS)/$(1).log 2>&1; status=$$?; sed 's/^/$@: /' $(L3_CHECKS)/$(1).log; exit $$status

l3-handoff-names:
	$(call l3_handoff_check,names,$(PYTHON_EXE) scripts/handoff_names.py $(L3_DESIGN) $(DESIGN) $(L3_VIEWS))

# A chip that carries both blocks merges both GDS files. The derivative may sit
# beside the base or beside the stepping, whose filled GDS holds fill
# structures of its own.
l3-handoff-merge: $(HANDOFF)/$(DESIGN).gds $(STEP_HANDOFF)/$(STEP_DESIGN).gds
	$(call l3_handoff_check,merge,( status=0; \
	  $(PYTHON_EXE) scripts/gds_compare.py merge $(L3_HANDOFF)/$(L3_DESIGN).gds $(HANDOFF)/$(DESIGN).gds || status=1; \
	  $(PYTHON_EXE) scripts/gds_compare.py merge $(L3_HANDOFF)/$(L3_DESIGN).gds $(STEP_HANDOFF)/$(STEP_DESIGN).gds || status=1; \
	  exit $$status ))

l3-handoff-corners:
	$(call l3_handoff_check,corners,python3 scripts/liberty_corners.py $(L3_HANDOFF)/$(L3_DESIGN)_fast_1p32V_m40C.lib \
	  $(L3_HANDOFF)/$(L3_DESIGN)_typ_1p20V_25C.lib $(L3_HANDOFF)/$(L3_DESIGN)_slow_1p08V_125C.lib)

l3-handoff-lef:
	$(call l3_handoff_check,lef,python3 scripts/abstract_layout.py $(L3_HANDOFF)/$(L3_DESIGN).lef $(L3_FINAL)/$(DESIGN).def)

# The renamed GDS against the filled one
l3-handoff-gds:
	$(call l3_handoff_check,gds,$(PYTHON_EXE) scripts/gds_compare.py same $(L3_HANDOFF)/$(L3_DESIGN).gds $(L3_FILL)/$(DESIGN).gds \
	  --top $(L3_DESIGN)=$(DESIGN) --prefix $(L3_DESIGN)_)

# The derivative's checks on its own views, then on bad copies: each case is a
# folder of links to the good views with one or more replaced, and must fail
# its check for the reason given.
L3_HANDOFF_TESTS ?= $(L3_HANDOFF)/check_tests
l3_handoff_case = rm -rf $(L3_HANDOFF_TESTS)/$(1) && mkdir -p $(L3_HANDOFF_TESTS)/$(1) && \
  for view in $(notdir $(L3_VIEWS)); do ln -s $(abspath $(L3_HANDOFF))/$$view $(L3_HANDOFF_TESTS)/$(1)/$$view; done
l3_handoff_fails = ! $(MAKE) --no-print-directory l3-handoff-$(1) L3_HANDOFF=$(L3_HANDOFF_TESTS)/$(2) \
  > $(L3_HANDOFF_TESTS)/$(2).log 2>&1 || { cat $(L3_HANDOFF_TESTS)/$(2).log; echo "l3-handoff-check-test: $(2) passed"; exit 1; }; \
  grep -q '$(3)' $(L3_HANDOFF_TESTS)/$(2).log || { cat $(L3_HANDOFF_TESTS)/$(2).log; echo "l3-handoff-check-test: $(2) failed for another reason"; exit 1; }; \
  echo "l3-handoff-check-test: $(2) refused: $$(grep -m1 '$(3)' $(L3_HANDOFF_TESTS)/$(2).log | cut -c1-160)"

l3-handoff-check-test:
	@echo "l3-handoff-check-test: the good views pass; views named $(DESIGN), a kit cell drawn otherwise, a fast view" \
	  "with slow delays, a LEF with four faults and a changed top cell must each fail"
	@mkdir -p $(L3_HANDOFF_TESTS)
	@$(MAKE) --no-print-directory l3-handoff-check > $(L3_HANDOFF_TESTS)/good.log 2>&1 \
	  || { cat $(L3_HANDOFF_TESTS)/good.log; echo "l3-handoff-check-test: the good views failed"; exit 1; }

	@$(call l3_handoff_case,old_names); \
	for view in $(notdir $(L3_VIEWS)); do \
	  ln -sf $(abspath $(L3_AS_BUILT))/$(DESIGN)$${view#$(L3_DESIGN)} $(L3_HANDOFF_TESTS)/old_names/$$view; \
	done; \
	$(call l3_handoff_fails,names,old_names,FAIL [0-9]* of [0-9]* views do not name)
	@test $$(grep -c 'FAIL .*: names the block $(DESIGN),' $(L3_HANDOFF_TESTS)/old_names.log) -eq $(words $(L3_VIEWS)) \
	  || { echo "l3-handoff-check-test: old_names refused without every view naming $(DESIGN)"; exit 1; }

	@$(call l3_handoff_case,kit_cell); \
	rm $(L3_HANDOFF_TESTS)/kit_cell/$(L3_DESIGN).gds; \
	$(PYTHON_EXE) tests/cases/gds_grow_shape.py $(L3_HANDOFF)/$(L3_DESIGN).gds $(L3_HANDOFF_TESTS)/kit_cell/$(L3_DESIGN).gds sg13g2_inv_1; \
	$(call l3_handoff_fails,merge,kit_cell,FAIL sg13g2_inv_1: two different structures of one name)

	@$(call l3_handoff_case,fast_slow); \
	rm $(L3_HANDOFF_TESTS)/fast_slow/$(L3_DESIGN)_fast_1p32V_m40C.lib; \
	sed -e 's/$(L3_DESIGN)_slow_1p08V_125C/$(L3_DESIGN)_fast_1p32V_m40C/' -e 's/nom_temperature : 125.0/nom_temperature : -40.0/' \
	  -e 's/nom_voltage : 1.08/nom_voltage : 1.32/' $(L3_HANDOFF)/$(L3_DESIGN)_slow_1p08V_125C.lib \
	  > $(L3_HANDOFF_TESTS)/fast_slow/$(L3_DESIGN)_fast_1p32V_m40C.lib; \
	$(call l3_handoff_fails,corners,fast_slow,FAIL [0-9]* arc delays not growing)

	@$(call l3_handoff_case,lef_faults); \
	rm $(L3_HANDOFF_TESTS)/lef_faults/$(L3_DESIGN).lef; \
	awk -f tests/cases/lef_four_faults.awk $(L3_HANDOFF)/$(L3_DESIGN).lef > $(L3_HANDOFF_TESTS)/lef_faults/$(L3_DESIGN).lef; \
	$(call l3_handoff_fails,lef,lef_faults,FAIL outline: SIZE)
	@grep -q 'FAIL pin .*: direction INPUT in the DEF, OUTPUT in the LEF' $(L3_HANDOFF_TESTS)/lef_faults.log \
	  && grep -q 'FAIL pin .* of the DEF not in the LEF' $(L3_HANDOFF_TESTS)/lef_faults.log \
	  && grep -q 'FAIL pin .*: missing from the LEF' $(L3_HANDOFF_TESTS)/lef_faults.log \
	  || { echo "l3-handoff-check-test: lef_faults refused without each of its four faults"; exit 1; }

	@$(call l3_handoff_case,top_changed); \
	rm $(L3_HANDOFF_TESTS)/top_changed/$(L3_DESIGN).gds; \
	$(PYTHON_EXE) tests/cases/gds_grow_shape.py $(L3_HANDOFF)/$(L3_DESIGN).gds $(L3_HANDOFF_TESTS)/top_changed/$(L3_DESIGN).gds $(L3_DESIGN); \
	$(call l3_handoff_fails,gds,top_changed,FAIL $(L3_DESIGN): differs from $(DESIGN))
