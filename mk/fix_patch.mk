# Functional revision hcm_fix: the patches in eco/ on a copy of the frozen sources

FIX_DESIGN := hcm_fix
FIX_BUILD ?= build/$(FIX_DESIGN)
FIX_SRC := $(FIX_BUILD)/src
FIX_STAMPS := $(FIX_BUILD)/stamps
FIX_LOGS := $(FIX_BUILD)/logs
FIX_PATCHES := $(sort $(wildcard eco/*.patch))
FIX_SOURCES := design.json $(sort $(wildcard rtl/* model/* tb/*))
FIX_RTL_FILES := $(addprefix $(FIX_SRC)/,$(RTL_FILES))
FIX_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
FIX_FUNCTION_OUT ?= build/signoff/fix-function

# Content stamps of its own, as for the timing ECO
fix_stamp = $(patsubst %,$(FIX_STAMPS)/%.md5,$(1))
FIX_KIT := $(patsubst /%,$(FIX_STAMPS)/kit/%.md5,$(KIT_FILES))

$(FIX_STAMPS)/kit/%.md5: /% FORCE
	@mkdir -p $(@D)
	@md5sum < $< > $(STAMP_NEW)
	$(update_if_changed)

$(FIX_STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum < $< > $(STAMP_NEW)
	$(update_if_changed)

# The lists of sources and patches, so that an added or removed file counts
# as a change
$(FIX_BUILD)/sources: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(FIX_SOURCES) $(FIX_PATCHES) > $(STAMP_NEW)
	$(update_if_changed)

$(FIX_BUILD)/settings: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' "DESIGN=$(DESIGN)" "LANES=$(LANES)" "RTL_FILES=$(FIX_RTL_FILES)" "SDC=$(SDC)" \
	  "SLOW_LIBS=$(SLOW_LIBS)" "TECH_LEF=$(TECH_LEF)" "CELL_LEF=$(CELL_LEF)" "SRAM_LEF=$(SRAM_LEF)" > $(STAMP_NEW)
	$(update_if_changed)

.PHONY: fix-source fix-synth fix-equivalence fix-function

fix-source: $(FIX_SRC)/design.json
fix-synth: $(FIX_BUILD)/1_synth.v
fix-equivalence: $(FIX_BUILD)/equivalence/pass

# Copy and patch
# A patch must apply exactly, so a frozen file that moves under it stops the
# build rather than take a fuzzy hunk.
$(FIX_SRC)/design.json: $(FIX_BUILD)/sources $(call fix_stamp,$(FIX_SOURCES) $(FIX_PATCHES) scripts/fix_design.py)
	@echo "fix-source: copy in $(FIX_SRC)"
	@rm -rf $(FIX_SRC) $(FIX_SRC).new
	@mkdir -p $(FIX_SRC).new
	@cp -r rtl model tb design.json $(FIX_SRC).new/
	@for patch in $(FIX_PATCHES); do \
	  echo "fix-source: $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(FIX_SRC).new < $$patch || exit 1; \
	done
	@mv $(FIX_SRC).new $(FIX_SRC)
	@$(PYTHON_EXE) scripts/fix_design.py $@

$(FIX_RTL_FILES): $(FIX_SRC)/design.json
	@test -f $@

# Synthesis of the patched RTL, with the base's script and settings
$(FIX_BUILD)/1_synth.v: $(FIX_BUILD)/settings $(FIX_KIT) $(call fix_stamp,$(FIX_RTL_FILES) $(SDC_FILES) tools/synth.tcl)
	@mkdir -p $(FIX_LOGS)
	@echo "1_synth: $(FIX_DESIGN), LANES=$(LANES)"
	@start=$$(date +%s); \
	RTL_FILES="$(FIX_RTL_FILES)" SYNTH_NETLIST=$@.tmp SYNTH_STAGES=$(FIX_BUILD)/synth_stages \
	  $(SYNTH_RUN) > $(FIX_LOGS)/1_synth.log 2>&1 \
	  || { tail -25 $(FIX_LOGS)/1_synth.log; exit 1; }; \
	mv $@.tmp $@; \
	echo "1_synth $$(( $$(date +%s) - start )) s" >> $(FIX_LOGS)/times.txt
	@awk '/^ *sg13g2_[a-z0-9_]+ /{cells++; if ($$1 ~ /_s?dfr/) flops++} END {printf "1_synth: %d cells, %d flip-flops\n", cells, flops}' $@

# Equivalence of the patched synthesis with the patched RTL
$(FIX_BUILD)/equivalence/pass: $(FIX_BUILD)/settings $(call fix_stamp,$(FIX_BUILD)/1_synth.v $(FIX_RTL_FILES) $(EQUIVALENCE_SCRIPT))
	@mkdir -p $(@D) $(FIX_LOGS)
	@echo "fix-equivalence: $(FIX_BUILD)/1_synth.v against the patched RTL"
	@start=$$(date +%s); \
	RTL_FILES="$(FIX_RTL_FILES)" NETLIST=$(FIX_BUILD)/1_synth.v STAGES=$(FIX_BUILD)/synth_stages WORK=$(@D) \
	  $(EQUIVALENCE_RUN) > $(FIX_LOGS)/equivalence.log 2>&1 \
	  || { tail -25 $(FIX_LOGS)/equivalence.log; exit 1; }; \
	echo "equivalence $$(( $$(date +%s) - start )) s" >> $(FIX_LOGS)/times.txt
	@touch $@

# Testbench, coverage and mutants of the patched design
fix-function: $(FIX_SRC)/design.json
	signoff run signoff/$(FIX_DESIGN).toml -D base=$(BUILD) -D fix=$(FIX_BUILD) --only $(FIX_FUNCTION_CHECKS) \
	  --out $(FIX_FUNCTION_OUT) -j 4
