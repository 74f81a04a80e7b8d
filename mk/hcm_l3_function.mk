# Function of the three-lane derivative: its bench and model patches, then the
# register port's patches, on a copy of the frozen sources, then testbench,
# coverage and mutants

L3_BUILD ?= build/hcm_l3
L3_SRC_STAMPS := $(L3_BUILD)/source_stamps
L3_PATCHES := $(sort $(wildcard hcm_l3/*.patch)) $(sort $(wildcard eco/reg_port/*.patch))
L3_SOURCES := hcm_l3/design.json $(sort $(wildcard rtl/* model/* tb/* hcm_l3/rtl/*))
L3_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
L3_FUNCTION_OUT ?= build/signoff/l3-function
L3_FOUR_STATE_DIR := $(L3_BUILD)/checks-function

l3_source_stamp = $(patsubst %,$(L3_SRC_STAMPS)/%.md5,$(1))

$(L3_SRC_STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum < $< > $(STAMP_NEW)
	$(update_if_changed)

# The lists of sources and patches, so that an added or removed file counts
# as a change
$(L3_BUILD)/source_list: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(L3_SOURCES) $(L3_PATCHES) > $(STAMP_NEW)
	$(update_if_changed)

.PHONY: l3-source l3-function l3-four-state

l3-source: $(L3_SRC)/design.json

# Copy and patch
# The patches must apply exactly, as the fix's do, so a frozen file that
# moves under them stops the build rather than take a fuzzy hunk.
$(L3_SRC)/design.json: $(L3_BUILD)/source_list $(call l3_source_stamp,$(L3_SOURCES) $(L3_PATCHES) scripts/fix_design.py)
	@echo "l3-source: copy in $(L3_SRC)"
	@rm -rf $(L3_SRC) $(L3_SRC).new
	@mkdir -p $(L3_SRC).new/hcm_l3
	@cp -r rtl model tb $(L3_SRC).new/
	@cp -r hcm_l3/rtl $(L3_SRC).new/hcm_l3/
	@cp hcm_l3/design.json $(L3_SRC).new/design.json
	@for patch in $(L3_PATCHES); do \
	  echo "l3-source: $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(L3_SRC).new < $$patch || exit 1; \
	done
	@mv $(L3_SRC).new $(L3_SRC)
	@$(PYTHON_EXE) scripts/fix_design.py $@

$(L3_RTL_FILES): $(L3_SRC)/design.json
	@test -f $@

# Testbench, coverage and mutants of the derivative
l3-function: $(L3_SRC)/design.json
	signoff run signoff/hcm_l3.toml -D l3=$(L3_BUILD) --only $(L3_FUNCTION_CHECKS) --out $(L3_FUNCTION_OUT) -j 8

# Four-state runs of the derivative's RTL and of the netlist that its layout
# flow synthesized, with the patched bench, whose register run expects
# revision 1 in CONFIG. The netlist is read as the flow left it and never
# rebuilt here.
l3-four-state: CHECKS := $(L3_FOUR_STATE_DIR)
l3-four-state: FOUR_STATE_BENCH := $(addprefix $(L3_SRC)/,model/hcm_model_pkg.sv tb/hcm_tb_pkg.sv tb/hcm_reg_master.sv tb/hcm_tb.sv) \
  tests/four_state_monitor.sv
l3-four-state: $(L3_SRC)/design.json
	@test -n "$(L3_RTL_FILES)" || { echo "l3-four-state: no RTL list for the derivative"; exit 1; }
	@test -f $(L3_BUILD)/1_synth.v || { echo "l3-four-state: $(L3_BUILD)/1_synth.v is missing"; exit 1; }
	@mkdir -p $(CHECKS)
	$(call four_state_run,rtl,$(L3_RTL_FILES))
	$(call four_state_run,netlist,rtl/hcm_defaults_pkg.sv $(L3_BUILD)/1_synth.v)
