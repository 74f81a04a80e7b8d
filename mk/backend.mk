# Clock tree, routing, final views, GDS, sign-off and hand-off

# Fast and typical corners beside the slow one that synthesis and placement use
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
TYPICAL_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
SRAM_GDS := $(KIT)/sg13g2_sram/gds/$(SRAM).gds
PYTHON_EXE ?= python3
LAYOUT_HOOKS := tools/layout_hooks.tcl
export FAST_LIBS SRAM_GDS LAYOUT_HOOKS

BACKEND_INPUTS := $(INPUTS) $(patsubst /%,$(STAMPS)/kit/%.md5,$(FAST_LIBS))
BACKEND_SCRIPTS := flow/corners.tcl flow/checks.tcl flow/rc.tcl $(LAYOUT_HOOKS) $(LAYOUT_SOURCES)
FINAL := $(BUILD)/final
HANDOFF := $(BUILD)/handoff

.PHONY: reset cts route final gds signoff handoff

reset: $(BUILD)/3_2_reset.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.odb
gds: $(FINAL)/$(DESIGN).gds

# Reset trees from the synchronizers
$(BUILD)/3_2_reset.odb: $(BACKEND_INPUTS) $(call stamp,$(BUILD)/3_place.odb $(SDC_FILES) $(BACKEND_SCRIPTS) flow/reset.tcl)
	$(call layout_stage,$(BUILD)/3_place.odb,flow/reset.tcl)

# Clock trees and timing repair in every mode
CTS_SCRIPT ?= flow/cts.tcl
$(BUILD)/4_cts.odb: $(BACKEND_INPUTS) $(call stamp,$(BUILD)/3_2_reset.odb $(SDC_FILES) $(BACKEND_SCRIPTS) $(CTS_SCRIPT))
	$(call layout_stage,$(BUILD)/3_2_reset.odb,$(CTS_SCRIPT))

# Global and detailed routing, antennas, fill
ROUTE_SCRIPT ?= flow/route.tcl
$(BUILD)/5_route.odb: $(BACKEND_INPUTS) $(call stamp,$(BUILD)/4_cts.odb $(SDC_FILES) $(BACKEND_SCRIPTS) $(ROUTE_SCRIPT))
	$(call layout_stage,$(BUILD)/4_cts.odb,$(ROUTE_SCRIPT))

# Extracted timing, final DEF, netlist and constraints as written
FINAL_SCRIPT ?= flow/final.tcl
$(BUILD)/6_final.odb: $(BACKEND_INPUTS) $(call stamp,$(BUILD)/5_route.odb $(SDC_FILES) $(BACKEND_SCRIPTS) $(FINAL_SCRIPT))
	@mkdir -p $(FINAL)
	$(call layout_stage,$(BUILD)/5_route.odb,$(FINAL_SCRIPT),FINAL=$(FINAL))

$(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).v $(foreach mode,func shift capture,$(FINAL)/$(DESIGN)_$(mode).sdc): $(BUILD)/6_final.odb
	@test -f $@

# GDS from the final DEF and the kit's cell and SRAM layouts
$(FINAL)/$(DESIGN).gds: $(call stamp,$(FINAL)/$(DESIGN).def flow/gds.py)
	@echo "gds: $@"
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/gds.py $(FINAL)/$(DESIGN).def $@.tmp > $(LOGS)/gds.log 2>&1 \
	  || { tail -25 $(LOGS)/gds.log; exit 1; }; \
	mv $@.tmp $@; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt

# Sign-off of the six revisions, the project's own checks and the hand-off
# views. The base, the ECO revision, the metal fix, the stepping with the fix
# and the ECO figures, and the two derivatives are judged side by side, each
# whatever the others give, and any failure fails the target. The four
# revisions still to be taped out are judged filled, and each also by its
# density configuration. Sign-off writes to build/signoff/NAME of each.
#
# The patched sources are copied once, by one make, before makes run side by
# side. The base's chain of revisions and the two derivatives are then laid
# out side by side, the released layouts are compared with their release,
# and the filled layouts are timed on the project's own extraction after
# sign-off. Every own check is then seen to refuse its bad case. Three
# sign-off runs go side by side, since four of them at once can run out of
# memory on a 48 GB machine. Each step's time goes to
# $(BUILD)/logs/signoff_steps.txt. A release is make signoff
# SIGNOFF_FLAGS=--release from a clean checkout.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := $(BUILD)/logs/signoff_steps.txt

# $(1) step, $(2) targets and options; a failed step fails the target at its end
define signoff_step
	@start=$$(date +%s); 	$(MAKE) --no-print-directory $(2) || touch $(BUILD)/signoff.failed; 	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_STEPS)
endef

.PHONY: signoff-base check-tests layouts layouts-base
layouts-base: $(FINAL)/$(DESIGN).gds $(BUILD)/1_synth.v
	@$(MAKE) --no-print-directory eco fix stepping mend

layouts:
	@$(MAKE) --no-print-directory fix-source mend-sources l3-source sp-source
	@$(MAKE) --no-print-directory -j3 layouts-base l3-gds sp-gds

signoff:
	@mkdir -p $(BUILD)/logs
	@rm -f $(BUILD)/signoff.failed $(SIGNOFF_STEPS)
	@start=$$(date +%s); 	$(MAKE) --no-print-directory layouts; 	status=$$?; echo "layouts $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_STEPS); exit $$status
	@start=$$(date +%s); 	$(MAKE) --no-print-directory -j4 fill; 	status=$$?; echo "fill $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_STEPS); exit $$status
	$(call signoff_step,power-sources,power-sources-check)
	$(call signoff_step,masks,masks-check)
	$(call signoff_step,sign-off,-k -j3 signoff-base eco-signoff fix-signoff stepping-signoff l3-signoff sp-signoff \
	  $(ECO_DESIGN)-density $(STEP_DESIGN)-density hcm_l3-density hcm_sp-density)
	$(call signoff_step,fill-timing,fill-timing)
	$(call signoff_step,fill-band,fill-band-check)
	$(call signoff_step,density-report,density-report)
	$(call signoff_step,handoff,handoff)
	$(call signoff_step,handoff-derivatives,-k l3-handoff-check sp-handoff-check)
	$(call signoff_step,check-tests,check-tests)
	@test ! -e $(BUILD)/signoff.failed

check-tests:
	@status=0; \
	for check in masks-check-test eco-check-tests fix-check-tests stepping-check-tests mend-check-tests l3-handoff-check-test \
	    sp-handoff-check-test sp-check-floorplan-test sp-floorplan-floor-test sp-grid-band-test \
	    fill-band-check-test fill-timing-check-test fill-rules-test; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

signoff-base: $(FINAL)/$(DESIGN).gds $(BUILD)/1_synth.v
	@rm -f $(BUILD)/signoff-base.failed
	@start=$$(date +%s); \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) -j $(THREADS) > $(LOGS)/signoff.log 2>&1 || touch $(BUILD)/signoff-base.failed; \
	echo "signoff $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt
	@grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' $(LOGS)/signoff.log | sed 's/^/$(DESIGN): /'
	@$(MAKE) --no-print-directory own-checks four-state || touch $(BUILD)/signoff-base.failed
	@test ! -e $(BUILD)/signoff-base.failed
