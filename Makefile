# Krefeld-HCM implementation flow
SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

DESIGN := hcm
LANES ?= 2
PLACE_EAST_FENCE ?= 1
BUILD ?= build/$(DESIGN)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

# IHP SG13G2 views: technology, cells and Liberty as the sign-off reads them,
# from the kit's flow platform, and the SRAM from the kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM ?= RM_IHPSG13_2P_512x32_c2_bm_bist
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF := $(KIT)/sg13g2_sram/lef/$(SRAM).lef
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib

# Design sources, the package first
RTL_FILES ?= rtl/hcm_defaults_pkg.sv $(filter-out rtl/hcm_defaults_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC ?= constraints/hcm_func.sdc
SDC_SOURCES ?=
SDC_FILES := $(SDC) $(wildcard $(dir $(SDC))*.tcl) $(SDC_SOURCES)
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
PDN_SCRIPT ?= flow/pdn.tcl
PLACE_SCRIPTS ?= flow/place.tcl flow/spares.tcl flow/scan.tcl

export DESIGN LANES PLACE_EAST_FENCE SRAM TECH_LEF CELL_LEF SRAM_LEF SLOW_LIBS PLATFORM_DIR RTL_FILES SDC THREADS

# Content stamps: a stage runs again only when the content of an input
# changes, whatever the dates of the files. Kit files get stamps of their own,
# and the settings below are an input of every stage.
stamp = $(patsubst %,$(STAMPS)/%.md5,$(1))
KIT_FILES := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(SLOW_LIBS) $(PLATFORM_DIR)/setRC.tcl
INPUTS := $(BUILD)/settings $(patsubst /%,$(STAMPS)/kit/%.md5,$(KIT_FILES))

# Several makes can update one stamp at once (make signoff runs its steps side
# by side, and each step's make reaches the base's stamps). Each make writes
# a file named by its own process and renames it into place, which is atomic,
# so no make moves another's file away or reads half of one.
MAKE_PID := $(shell echo $$PPID)
STAMP_NEW = $@.$(MAKE_PID).new

define update_if_changed
	@if cmp -s $(STAMP_NEW) $@; then rm $(STAMP_NEW); else mv $(STAMP_NEW) $@; fi
endef

$(STAMPS)/kit/%.md5: /% FORCE
	@mkdir -p $(@D)
	@md5sum < $< > $(STAMP_NEW)
	$(update_if_changed)

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum < $< > $(STAMP_NEW)
	$(update_if_changed)

$(BUILD)/settings: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' "DESIGN=$(DESIGN)" "LANES=$(LANES)" "PLACE_EAST_FENCE=$(PLACE_EAST_FENCE)" "RTL_FILES=$(RTL_FILES)" "SDC=$(SDC)" \
	  "SLOW_LIBS=$(SLOW_LIBS)" "TECH_LEF=$(TECH_LEF)" "CELL_LEF=$(CELL_LEF)" "SRAM_LEF=$(SRAM_LEF)" > $(STAMP_NEW)
	$(update_if_changed)

FORCE:

# One layout stage: $(1) the checkpoint it starts from, $(2) its script
define layout_stage
	@mkdir -p $(LOGS)
	@echo "$(notdir $(basename $@)): $(2) from $(1)"
	@start=$$(date +%s); \
	STAGE_IN=$(1) STAGE_OUT=$(basename $@) $(3) $(PNR_RUN) $(2) > $(LOGS)/$(notdir $(basename $@)).log 2>&1 \
	  || { tail -25 $(LOGS)/$(notdir $(basename $@)).log; exit 1; }; \
	echo "$(notdir $(basename $@)) $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt
endef

# A revision's own scripts that its stages source count as inputs of every stage.
LAYOUT_SOURCES ?=
LAYOUT_SCRIPTS := flow/setup.tcl flow/checks.tcl flow/rc.tcl $(LAYOUT_SOURCES)

.PHONY: synth floorplan place picture equivalence lanes clean

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_3_pdn.odb
place: $(BUILD)/3_place.odb $(BUILD)/reports/place_report.rpt
picture: $(BUILD)/$(DESIGN).png
equivalence: $(BUILD)/equivalence/pass

# Synthesis
$(BUILD)/1_synth.v: $(INPUTS) $(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl)
	@mkdir -p $(LOGS)
	@echo "1_synth: LANES=$(LANES)"
	@start=$$(date +%s); \
	SYNTH_NETLIST=$@.tmp SYNTH_STAGES=$(BUILD)/synth_stages $(SYNTH_RUN) > $(LOGS)/1_synth.log 2>&1 \
	  || { tail -25 $(LOGS)/1_synth.log; exit 1; }; \
	mv $@.tmp $@; \
	echo "1_synth $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt

# Floorplan, scan flops, power grid
$(BUILD)/2_1_floorplan.odb: $(INPUTS) $(call stamp,$(BUILD)/1_synth.v $(SDC_FILES) $(LAYOUT_SCRIPTS) $(FLOORPLAN_SCRIPT))
	$(call layout_stage,$(BUILD)/1_synth.v,$(FLOORPLAN_SCRIPT))

$(BUILD)/2_2_scan.odb: $(INPUTS) $(call stamp,$(BUILD)/2_1_floorplan.odb $(SDC_FILES) $(LAYOUT_SCRIPTS) flow/scan.tcl)
	$(call layout_stage,$(BUILD)/2_1_floorplan.odb,flow/scan.tcl,SCAN_STEP=replace)

$(BUILD)/2_3_pdn.odb: $(INPUTS) $(call stamp,$(BUILD)/2_2_scan.odb $(SDC_FILES) $(LAYOUT_SCRIPTS) $(PDN_SCRIPT))
	$(call layout_stage,$(BUILD)/2_2_scan.odb,$(PDN_SCRIPT))

# Global placement, spare cells, scan chains, detailed placement
$(BUILD)/3_place.odb: $(INPUTS) $(call stamp,$(BUILD)/2_3_pdn.odb $(SDC_FILES) $(LAYOUT_SCRIPTS) $(PLACE_SCRIPTS))
	$(call layout_stage,$(BUILD)/2_3_pdn.odb,$(firstword $(PLACE_SCRIPTS)),SCAN_STEP=stitch)

$(BUILD)/reports/place_report.rpt: $(INPUTS) $(call stamp,$(BUILD)/3_place.odb $(SDC_FILES) $(LAYOUT_SCRIPTS) flow/report.tcl)
	@mkdir -p $(@D)
	$(call layout_stage,$(BUILD)/3_place.odb,flow/report.tcl,REPORT=$@)

# Layout picture
$(BUILD)/$(DESIGN).png: $(INPUTS) $(call stamp,$(BUILD)/3_place.odb flow/picture.tcl)
	@echo "picture: $@"
	@STAGE_IN=$(BUILD)/3_place.def PICTURE=$@ PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  $(VIEWER_RUN) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -25 $(LOGS)/picture.log; exit 1; }

# Equivalence of the placed netlist with the RTL
$(BUILD)/equivalence/pass: $(INPUTS) $(call stamp,$(BUILD)/3_place.odb $(RTL_FILES) $(EQUIVALENCE_SCRIPT))
	@mkdir -p $(@D)
	@echo "equivalence: $(BUILD)/3_place.v against the RTL"
	@start=$$(date +%s); \
	NETLIST=$(BUILD)/3_place.v STAGES=$(BUILD)/synth_stages WORK=$(@D) $(EQUIVALENCE_RUN) > $(LOGS)/equivalence.log 2>&1 \
	  || { tail -25 $(LOGS)/equivalence.log; exit 1; }; \
	echo "equivalence $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt
	@touch $@

# Cell counts at the allowed lane counts
lanes: $(BUILD)/lanes/cells.txt

$(BUILD)/lanes/%/1_synth.v: $(INPUTS) $(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl)
	@mkdir -p $(@D)
	@echo "lanes: synthesis at LANES=$*"
	@LANES=$* SYNTH_NETLIST=$@.tmp SYNTH_STAGES=$(@D)/synth_stages $(SYNTH_RUN) > $(@D)/synth.log 2>&1 \
	  || { tail -25 $(@D)/synth.log; exit 1; }
	@mv $@.tmp $@

$(BUILD)/lanes/cells.txt: $(BUILD)/lanes/2/1_synth.v $(BUILD)/lanes/3/1_synth.v $(BUILD)/lanes/6/1_synth.v
	@for lanes in 2 3 6; do \
	  awk -v lanes=$$lanes '/^ *sg13g2_[a-z0-9_]+ /{cells++; if ($$1 ~ /_s?dfr/) flops++} END {printf "LANES=%d cells %d flip-flops %d\n", lanes, cells, flops}' \
	    $(BUILD)/lanes/$$lanes/1_synth.v; \
	done | tee $@

# Later stages, own checks and continuous integration
include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)
