# Hand-off views of the revisions; the stepping's are in mk/stepping.mk
# Liberty is written one corner a session, since with several corners loaded
# the fast view takes the slow corner's clock-to-output and hides hold misses
# at the chip's top level; scripts/liberty_corners.py then holds each view to
# its corner. Each view is written with that corner's parasitics from
# sign-off's extraction, which runs on its own here into the hand-off
# folder so that it leaves a full sign-off run alone. Every view names the
# block hcm, whichever revision it comes from.
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift capture

corner_libs = $(if $(findstring slow,$(1)),$(SLOW_LIBS),$(if $(findstring fast,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))

# $(1) revision, $(2) hand-off folder, $(3) final views, $(4) routed database,
# $(5) sign-off configuration and its settings, $(6) functional constraints,
# $(7) logs
define handoff_views
handoff-$(1): $(2)/$(1).gds $(2)/$(1).lef $(2)/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(corner).lib $(2)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(2)/$(1)_$(mode).sdc)
	@mkdir -p $(7)
	@python3 scripts/liberty_corners.py $(2)/$(1)_fast_1p32V_m40C.lib $(2)/$(1)_typ_1p20V_25C.lib \
	  $(2)/$(1)_slow_1p08V_125C.lib > $(7)/handoff_corners.log 2>&1; \
	  status=$$$$?; sed 's/^/$(1): /' $(7)/handoff_corners.log; exit $$$$status

$(2)/$(1).gds: $(3)/$(1).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/$(1).v: $(3)/$(1).v
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/$(1)_%.sdc: $(3)/$(1)_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/extraction/report.json: $(3)/$(1).gds
	@mkdir -p $$(@D) $(7)
	signoff run $(5) --only parasitics --out $$(@D) -j $(THREADS) > $(7)/handoff_extraction.log 2>&1 \
	  || { tail -25 $(7)/handoff_extraction.log; exit 1; }

$(2)/$(1)_%.spef: $(2)/extraction/report.json
	cp $(2)/extraction/parasitics/$$*.spef $$@

$(2)/$(1)_%.lib: $(2)/$(1)_%.spef $(4) flow/views.tcl flow/rc.tcl
	$$(call layout_stage,$(4),flow/views.tcl,DESIGN=$(1) SDC=$(6) VIEW=liberty CORNER=$$* \
	  CORNER_LIBS="$$(call corner_libs,$$*)" SPEF=$$< HANDOFF=$(2))

$(2)/$(1).lef: $(4) flow/views.tcl
	@mkdir -p $$(@D)
	$$(call layout_stage,$(4),flow/views.tcl,DESIGN=$(1) SDC=$(6) VIEW=lef CORNER_LIBS="$(SLOW_LIBS)" HANDOFF=$(2))
endef

$(eval $(call handoff_views,$(DESIGN),$(HANDOFF),$(FINAL),$(BUILD)/6_final.odb,signoff/$(DESIGN).toml,$(SDC),$(LOGS)))
$(eval $(call handoff_views,$(ECO_DESIGN),$(ECO_BUILD)/handoff,$(ECO_FINAL),$(ECO_BUILD)/7_eco.odb,signoff/$(ECO_DESIGN).toml -D base=$(BUILD) -D eco=$(ECO_BUILD),$(ECO_SDC),$(ECO_LOGS)))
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
