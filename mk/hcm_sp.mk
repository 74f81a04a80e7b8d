# Single-port derivative hcm_sp: the three-lane function with a bank of two
# single-port macros, on the base's stages where they serve and on its own
# floorplan, grid, placement, clock tree, routing and final scripts where the
# column of macros needs them. The released revisions run none of its files.

SP_DESIGN := hcm_sp
SP_BUILD ?= build/$(SP_DESIGN)
SP_LANES := 3
SP_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
SP_SRC := $(SP_BUILD)/src

# RTL of the patched copy, the package first
SP_OWN_RTL := $(sort $(wildcard hcm_sp/rtl/*.sv))
SP_L3_RTL := $(sort $(wildcard hcm_l3/rtl/*.sv))
SP_RTL_FILES := $(addprefix $(SP_SRC)/,rtl/hcm_defaults_pkg.sv \
  $(sort $(filter-out rtl/hcm_defaults_pkg.sv rtl/hcm_sram_2p.sv $(patsubst hcm_l3/rtl/%,rtl/%,$(SP_L3_RTL)) \
    $(patsubst hcm_sp/rtl/%,rtl/%,$(SP_OWN_RTL)),$(wildcard rtl/*.sv)) $(SP_L3_RTL) $(SP_OWN_RTL)))
SP_SDC := constraints/hcm_sp/repair/hcm_func.sdc
SP_SDC_SOURCES := $(wildcard constraints/hcm_sp/*.sdc) $(wildcard constraints/*.sdc constraints/*.tcl)
SP_SIGNOFF_OUT ?= build/signoff/$(SP_DESIGN)

# The base's rules, run again on the derivative's settings
SP_MAKE = $(MAKE) --no-print-directory BUILD=$(SP_BUILD) LANES=$(SP_LANES) SRAM=$(SP_SRAM) RTL_FILES="$(SP_RTL_FILES)" \
  SDC=$(SP_SDC) SDC_SOURCES="$(SP_SDC_SOURCES)" FLOORPLAN_SCRIPT=flow/hcm_sp/floorplan.tcl PDN_SCRIPT=flow/hcm_sp/pdn.tcl \
  PLACE_SCRIPTS="flow/hcm_sp/place.tcl flow/hcm_sp/spares.tcl flow/scan.tcl" CTS_SCRIPT=flow/hcm_sp/cts.tcl \
  ROUTE_SCRIPT=flow/hcm_sp/route.tcl FINAL_SCRIPT=flow/hcm_sp/final.tcl LAYOUT_SOURCES=flow/hcm_sp/strips.tcl \
  FILL_SETTINGS=flow/hcm_sp/fill.settings

.PHONY: sp-synth sp-floorplan sp-place sp-route sp-gds sp-picture sp-paths

sp-synth: $(SP_SRC)/design.json
	@$(SP_MAKE) synth
	@awk '/^ *sg13g2_[a-z0-9_]+ /{cells++; if ($$1 ~ /_s?dfr/) flops++} END {printf "sp-synth: %d cells, %d flip-flops\n", cells, flops}' \
	  $(SP_BUILD)/1_synth.v

sp-floorplan: $(SP_SRC)/design.json
	@$(SP_MAKE) floorplan

sp-place: $(SP_SRC)/design.json
	@$(SP_MAKE) place

sp-route: $(SP_SRC)/design.json
	@$(SP_MAKE) route

sp-gds: $(SP_SRC)/design.json
	@$(SP_MAKE) gds

sp-picture: $(SP_SRC)/design.json
	@$(SP_MAKE) picture

sp-paths:
	@$(MAKE) --no-print-directory l3-paths PATHS_DB=$(SP_BUILD)/3_place.odb PATHS_SDC=$(SP_SDC) \
	  PATHS_REPORT=$(SP_BUILD)/reports/worst_paths.txt SLOW_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/sg13g2_sram/lib/$(SP_SRAM)_slow_1p08V_125C.lib"

# Fill, timing with fill and density
# The fill stage's nets and the timing with fill read the macros' Liberty, so
# they run in a make of the derivative's own settings. The top make hands
# each of them over.
SP_FILL ?= $(SP_BUILD)/fill
ifeq ($(SRAM),$(SP_SRAM))
$(eval $(call fill_stage,$(SP_DESIGN),$(SP_FILL),$(DESIGN),$(SP_BUILD)/6_final.odb,$(DESIGN),constraints/hcm_sp/$(DESIGN)_func.sdc,$(SP_BUILD)/final,gds))
$(eval $(call fill_timing_revision,$(SP_DESIGN),$(SP_BUILD),$(DESIGN),constraints/hcm_sp/$(DESIGN)))
else
.PHONY: fill-$(SP_DESIGN) fill-timing-$(SP_DESIGN)
fill: fill-$(SP_DESIGN)
fill-$(SP_DESIGN):
	@$(SP_MAKE) fill-$(SP_DESIGN)

fill-timing-$(SP_DESIGN):
	@$(SP_MAKE) fill-timing-$(SP_DESIGN)
endif
$(eval $(call density_signoff,$(SP_DESIGN),-D sp=$(SP_BUILD),$(SP_FILL)))

# The floorplan refuses channels under their floor: a core 1,352.40 um high
# leaves four channels of 86.94 um beside the column.
SP_FLOOR_TEST := build/sp_tests/floor
.PHONY: sp-floorplan-floor-test sp-floorplan-floor-run
sp-floorplan-floor-test: sp-place
	@$(SP_MAKE) sp-floorplan-floor-run

sp-floorplan-floor-run: $(BUILD)/1_synth.v
	@rm -rf $(SP_FLOOR_TEST) && mkdir -p $(SP_FLOOR_TEST)
	@STAGE_IN=$(BUILD)/1_synth.v STAGE_OUT=$(SP_FLOOR_TEST)/2_1_floorplan FLOORPLAN_CORE="2147.04 1352.40" \
	  $(PNR_RUN) flow/hcm_sp/floorplan.tcl > $(SP_FLOOR_TEST)/floorplan.log 2>&1; \
	  test $$? -ne 0 && grep -q 'FLW-0006' $(SP_FLOOR_TEST)/floorplan.log \
	  || { tail -5 $(SP_FLOOR_TEST)/floorplan.log; echo "sp-floorplan-floor-test: the squeezed core was not refused"; exit 1; }
	@echo "sp-floorplan-floor-test: refused: $$(grep -m1 'FLW-0006' $(SP_FLOOR_TEST)/floorplan.log)"

# The derivative's picture for the README and the integration notes, from its
# routed layout, drawn with the single-port macro's views
.PHONY: sp-picture-doc sp-picture-doc-run
sp-picture-doc:
	@$(SP_MAKE) sp-picture-doc-run

sp-picture-doc-run:
	@test -f $(BUILD)/final/$(DESIGN).def || { echo "no layout to draw: $(BUILD)/final/$(DESIGN).def"; exit 1; }
	@mkdir -p $(LOGS)
	@echo "sp-picture-doc: doc/hcm_sp_layout.png from $(BUILD)/final/$(DESIGN).def"
	@STAGE_IN=$(BUILD)/final/$(DESIGN).def PICTURE=doc/hcm_sp_layout.png PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  $(VIEWER_RUN) flow/picture.tcl > $(LOGS)/picture_doc.log 2>&1 || { tail -25 $(LOGS)/picture_doc.log; exit 1; }

# The grid stage refuses a supply band crossed by fewer than two stripes of
# its net: with the VDD stripes from 20.58 um, the short VDD band of the R0
# macros (y 0 to 38.825 um) holds one.
SP_GRID_TEST := build/sp_tests/grid
.PHONY: sp-grid-band-test sp-grid-band-run
sp-grid-band-test: sp-place
	@$(SP_MAKE) sp-grid-band-run

sp-grid-band-run:
	@rm -rf $(SP_GRID_TEST) && mkdir -p $(SP_GRID_TEST)
	@STAGE_IN=$(BUILD)/2_2_scan.odb STAGE_OUT=$(SP_GRID_TEST)/2_3_pdn GRID_OFFSET=20.58 \
	  $(PNR_RUN) $(PDN_SCRIPT) > $(SP_GRID_TEST)/pdn.log 2>&1; \
	  test $$? -ne 0 && grep -q 'FLW-0234' $(SP_GRID_TEST)/pdn.log \
	  || { tail -5 $(SP_GRID_TEST)/pdn.log; echo "sp-grid-band-test: the short band was not refused"; exit 1; }
	@echo "sp-grid-band-test: refused: $$(grep -m1 'FLW-0234' $(SP_GRID_TEST)/pdn.log | cut -c1-160)"
