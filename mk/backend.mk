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
BACKEND_SCRIPTS := flow/corners.tcl flow/checks.tcl flow/rc.tcl $(LAYOUT_HOOKS)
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
$(BUILD)/4_cts.odb: $(BACKEND_INPUTS) $(call stamp,$(BUILD)/3_2_reset.odb $(SDC_FILES) $(BACKEND_SCRIPTS) flow/cts.tcl)
	$(call layout_stage,$(BUILD)/3_2_reset.odb,flow/cts.tcl)

# Global and detailed routing, antennas, fill
ROUTE_SCRIPT ?= flow/route.tcl
$(BUILD)/5_route.odb: $(BACKEND_INPUTS) $(call stamp,$(BUILD)/4_cts.odb $(SDC_FILES) $(BACKEND_SCRIPTS) $(ROUTE_SCRIPT))
	$(call layout_stage,$(BUILD)/4_cts.odb,$(ROUTE_SCRIPT))

# Extracted timing, final DEF, netlist and constraints as written
$(BUILD)/6_final.odb: $(BACKEND_INPUTS) $(call stamp,$(BUILD)/5_route.odb $(SDC_FILES) $(BACKEND_SCRIPTS) flow/final.tcl)
	@mkdir -p $(FINAL)
	$(call layout_stage,$(BUILD)/5_route.odb,flow/final.tcl,FINAL=$(FINAL))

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

# Sign-off of the five revisions, the project's own checks and the hand-off
# views. The base, the ECO revision, the metal fix, the stepping with the fix
# and the ECO figures, and the three-lane derivative are judged side by side,
# each whatever the others give, and any failure fails the target. The three
# revisions still to be taped out are judged filled, and each also by its
# density configuration. Sign-off writes to build/signoff/NAME of each. The
# released layouts are compared with their release first, the filled
# layouts are timed on the project's own extraction after sign-off, and
# every own check is then seen to refuse its bad case. Three sign-off runs
# go side by side, since four of them at once can run out of memory on a
# 48 GB machine. A release is make signoff SIGNOFF_FLAGS=--release from a
# clean checkout.
SIGNOFF_FLAGS ?=
.PHONY: signoff-base check-tests
signoff: $(FINAL)/$(DESIGN).gds $(BUILD)/1_synth.v
	@rm -f $(BUILD)/signoff.failed
	@$(MAKE) --no-print-directory power-sources-check
	@$(MAKE) --no-print-directory eco fix stepping l3-gds
	@$(MAKE) --no-print-directory -j3 fill
	@$(MAKE) --no-print-directory masks-check || touch $(BUILD)/signoff.failed
	@$(MAKE) --no-print-directory -k -j3 signoff-base eco-signoff fix-signoff stepping-signoff l3-signoff \
	  $(ECO_DESIGN)-density $(STEP_DESIGN)-density hcm_l3-density || touch $(BUILD)/signoff.failed
	@$(MAKE) --no-print-directory fill-timing || touch $(BUILD)/signoff.failed
	@$(MAKE) --no-print-directory fill-band-check || touch $(BUILD)/signoff.failed
	@$(MAKE) --no-print-directory density-report || touch $(BUILD)/signoff.failed
	@$(MAKE) --no-print-directory handoff || touch $(BUILD)/signoff.failed
	@$(MAKE) --no-print-directory l3-handoff-check || touch $(BUILD)/signoff.failed
	@$(MAKE) --no-print-directory check-tests || touch $(BUILD)/signoff.failed
	@test ! -e $(BUILD)/signoff.failed

check-tests:
	@status=0; \
	for check in masks-check-test eco-check-tests fix-check-tests stepping-check-tests l3-handoff-check-test \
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
