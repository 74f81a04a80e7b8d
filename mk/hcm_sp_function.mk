# Function of the single-port derivative: hcm_l3's bench and model patches,
# its own bench patch, then the register port's patches, on a copy of the
# frozen sources, then testbench, coverage and mutants

SP_BUILD ?= build/hcm_sp
SP_SRC_STAMPS := $(SP_BUILD)/source_stamps
SP_PATCHES := $(sort $(wildcard hcm_l3/*.patch)) $(sort $(wildcard hcm_sp/*.patch)) $(sort $(wildcard eco/reg_port/*.patch))
SP_SOURCES := hcm_sp/design.json $(sort $(wildcard rtl/* model/* tb/* hcm_l3/rtl/* hcm_sp/rtl/*))
SP_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
SP_FUNCTION_OUT ?= build/signoff/sp-function
SP_FOUR_STATE_DIR := $(SP_BUILD)/checks-function
SP_BENCH = $(addprefix $(SP_SRC)/,model/hcm_model_pkg.sv tb/hcm_tb_pkg.sv tb/hcm_reg_master.sv tb/hcm_tb.sv)

sp_source_stamp = $(patsubst %,$(SP_SRC_STAMPS)/%.md5,$(1))

$(SP_SRC_STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum < $< > $(STAMP_NEW)
	$(update_if_changed)

# The lists of sources and patches, so that an added or removed file counts
# as a change
$(SP_BUILD)/source_list: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SP_SOURCES) $(SP_PATCHES) > $(STAMP_NEW)
	$(update_if_changed)

.PHONY: sp-source sp-function sp-four-state sp-bank-other-test sp-one-port-test

sp-source: $(SP_SRC)/design.json

# Copy and patch
# hcm_l3's patches go first, exactly as that derivative applies them, and
# hcm_sp's own patch is made against their result. The register port's
# patches come last, as in hcm_l3. No hunk may take fuzz.
$(SP_SRC)/design.json: $(SP_BUILD)/source_list $(call sp_source_stamp,$(SP_SOURCES) $(SP_PATCHES) scripts/fix_design.py)
	@echo "sp-source: copy in $(SP_SRC)"
	@rm -rf $(SP_SRC) $(SP_SRC).new
	@mkdir -p $(SP_SRC).new/hcm_l3 $(SP_SRC).new/hcm_sp
	@cp -r rtl model tb $(SP_SRC).new/
	@cp -r hcm_l3/rtl $(SP_SRC).new/hcm_l3/
	@cp -r hcm_sp/rtl $(SP_SRC).new/hcm_sp/
	@cp hcm_sp/design.json $(SP_SRC).new/design.json
	@for patch in $(SP_PATCHES); do \
	  echo "sp-source: $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(SP_SRC).new < $$patch || exit 1; \
	done
	@mv $(SP_SRC).new $(SP_SRC)
	@$(PYTHON_EXE) scripts/fix_design.py $@

$(SP_RTL_FILES): $(SP_SRC)/design.json
	@test -f $@

# Testbench, coverage and mutants of the derivative
sp-function: $(SP_SRC)/design.json
	signoff run signoff/hcm_sp.toml -D sp=$(SP_BUILD) --only $(SP_FUNCTION_CHECKS) --out $(SP_FUNCTION_OUT) -j 8

# Four-state runs of the derivative's RTL and of the netlist that its layout
# flow synthesized, with the patched bench. The RTL runs first, so that it is
# judged before the layout flow has written a netlist, and a missing netlist
# still fails the target. The netlist is read as the flow left it and never
# rebuilt here.
sp-four-state: CHECKS := $(SP_FOUR_STATE_DIR)
sp-four-state: SRAM := $(SP_SRAM)
sp-four-state: FOUR_STATE_BENCH := $(SP_BENCH) tests/four_state_monitor.sv
sp-four-state: $(SP_SRC)/design.json
	@test -n "$(SP_RTL_FILES)" -a -n "$(SP_SRAM)" || { echo "sp-four-state: no RTL list or SRAM for the derivative"; exit 1; }
	@mkdir -p $(CHECKS)
	$(call four_state_run,rtl,$(SP_RTL_FILES))
	@test -f $(SP_BUILD)/1_synth.v || { echo "sp-four-state: $(SP_BUILD)/1_synth.v is missing"; exit 1; }
	$(call four_state_run,netlist,rtl/hcm_defaults_pkg.sv $(SP_BUILD)/1_synth.v)

# Bad cases of the bank. Each runs the turns test of the patched bench, which
# holds the one-port schedule's limit on every macro, on the RTL with a faulty
# copy of the bank in place of the derivative's. A case passes only when the
# run ends and shows the fault.
SP_TESTS := build/sp_tests
SP_OTHER_BANK ?= tests/cases/hcm_sp_bank_other.sv
SP_LATE_BANK ?= tests/cases/hcm_sp_bank_late_read.sv

# $(1) case name, $(2) bank copy
define sp_bank_case
	@test -n "$(SP_RTL_FILES)" -a -n "$(SP_SRAM)" || { echo "$@: no RTL list or SRAM for the derivative"; exit 1; }
	@test -f $(2) || { echo "$@: $(2) is missing"; exit 1; }
	@mkdir -p $(SP_TESTS)
	@echo "$@: $(2) in place of the bank, +test=turns"
	@SRAM=$(SP_SRAM) $(SIM_RUN) hcm_tb -- $(filter-out $(SP_SRC)/hcm_sp/rtl/hcm_bank.sv,$(SP_RTL_FILES)) $(2) $(SP_BENCH) \
	  +test=turns > $(SP_TESTS)/$(1).log 2>&1; echo "exit $$?" >> $(SP_TESTS)/$(1).log
	@grep -E '^run turns:|^BENCH (PASS|FAIL)|^exit ' $(SP_TESTS)/$(1).log | sed 's/^/$@: /'
	@grep -q '^run turns:' $(SP_TESTS)/$(1).log || { echo "$@: the run did not finish"; exit 1; }
endef

# The read macro taken as the other of the write port's: the merge of an
# event that an empty one of the other parity follows reads the wrong macro,
# and the bench must see wrong words.
sp-bank-other-test: $(SP_SRC)/design.json
	$(call sp_bank_case,bank_other,$(SP_OTHER_BANK))
	@grep -q '^BENCH FAIL' $(SP_TESTS)/bank_other.log || { echo "$@: the bench passed the faulty bank"; exit 1; }
	@grep -q ', expected valid=' $(SP_TESTS)/bank_other.log || { echo "$@: no word differs from the model"; exit 1; }
	@echo "$@: $$(grep -c ', expected valid=' $(SP_TESTS)/bank_other.log) words differ from the model, the first:"
	@grep -m 1 ', expected valid=' $(SP_TESTS)/bank_other.log | sed 's/^/$@: /'

# Reads held back six cycles: event N's last read meets event N+2's first
# write on one macro, and one_port must fire.
sp-one-port-test: $(SP_SRC)/design.json
	$(call sp_bank_case,one_port,$(SP_LATE_BANK))
	@grep -q 'Scope: .*one_port' $(SP_TESTS)/one_port.log || { echo "$@: one_port never fired"; exit 1; }
	@echo "$@: one_port fired $$(grep -c 'Scope: .*one_port' $(SP_TESTS)/one_port.log) times, the first:"
	@grep -m 1 -B 1 'Scope: .*one_port' $(SP_TESTS)/one_port.log | sed 's/^/$@: /'
