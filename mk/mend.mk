# Register port mend of the two ECO revisions
# Each revision's sources are copied with the mend's patches on top, the
# copy is synthesized, and flow/mend.tcl puts the new logic into the routed
# database of its timing ECO, which stays as released under final/. The
# mended layout goes to mended/, and the fill and sign-off start from it.

MEND_PATCHES := $(sort $(wildcard eco/reg_port/*.patch))
MEND_SOURCES := design.json $(sort $(wildcard rtl/* model/* tb/*))
ECO_MEND_PATCHES := $(MEND_PATCHES)
STEP_MEND_PATCHES := $(sort $(wildcard eco/*.patch)) $(MEND_PATCHES)

.PHONY: mend-sources mend mend-equivalence

# $(1) revision, $(2) its build, $(3) patches in order, $(4) routed database
# of the timing ECO, $(5) functional constraints, $(6) settings of the stage
define mended_revision
$(2)/mend_stamps/kit/%.md5: /% FORCE
	@mkdir -p $$(@D)
	@md5sum < $$< > $$(STAMP_NEW)
	$$(update_if_changed)

$(2)/mend_stamps/%.md5: % FORCE
	@mkdir -p $$(@D)
	@md5sum < $$< > $$(STAMP_NEW)
	$$(update_if_changed)

$(2)/source_list: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $(MEND_SOURCES) $(3) > $$(STAMP_NEW)
	$$(update_if_changed)

$(2)/mend_settings: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' "DESIGN=$(DESIGN)" "LANES=$(LANES)" "RTL_FILES=$(addprefix $(2)/src/,$(RTL_FILES))" "SDC=$(5)" \
	  "SLOW_LIBS=$(SLOW_LIBS)" "FAST_LIBS=$(FAST_LIBS)" "TECH_LEF=$(TECH_LEF)" "CELL_LEF=$(CELL_LEF)" \
	  "SRAM_LEF=$(SRAM_LEF)" "START=$(4)" $(6) > $$(STAMP_NEW)
	$$(update_if_changed)

# Copy and patch, at fuzz 0 as for the fix
mend-sources: $(2)/src/design.json
$(2)/src/design.json: $(2)/source_list $(patsubst %,$(2)/mend_stamps/%.md5,$(MEND_SOURCES) $(3) scripts/fix_design.py)
	@echo "mend-source: copy in $(2)/src"
	@rm -rf $(2)/src $(2)/src.new
	@mkdir -p $(2)/src.new
	@cp -r rtl model tb design.json $(2)/src.new/
	@for patch in $(3); do \
	  echo "mend-source: $$$$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(2)/src.new < $$$$patch || exit 1; \
	done
	@mv $(2)/src.new $(2)/src
	@$(PYTHON_EXE) scripts/fix_design.py $$@

$(addprefix $(2)/src/,$(RTL_FILES)): $(2)/src/design.json
	@test -f $$@

# Synthesis of the mended RTL, with the base's script and settings
$(2)/1_synth.v: $(2)/mend_settings $(patsubst /%,$(2)/mend_stamps/kit/%.md5,$(KIT_FILES)) \
  $(patsubst %,$(2)/mend_stamps/%.md5,$(addprefix $(2)/src/,$(RTL_FILES)) $(SDC_FILES) tools/synth.tcl)
	@mkdir -p $(2)/logs
	@echo "1_synth: $(1), mended"
	@start=$$$$(date +%s); \
	RTL_FILES="$(addprefix $(2)/src/,$(RTL_FILES))" SYNTH_NETLIST=$$@.tmp SYNTH_STAGES=$(2)/synth_stages \
	  $$(SYNTH_RUN) > $(2)/logs/1_synth.log 2>&1 \
	  || { tail -25 $(2)/logs/1_synth.log; exit 1; }; \
	mv $$@.tmp $$@; \
	echo "1_synth $$$$(( $$$$(date +%s) - start )) s" >> $(2)/logs/times.txt

# The mend on the routed database of the timing ECO
mend: $(2)/mended/$(1).gds
$(2)/8_mend.odb: $(2)/mend_settings $(patsubst /%,$(2)/mend_stamps/kit/%.md5,$(KIT_FILES) $(FAST_LIBS)) \
  $(patsubst %,$(2)/mend_stamps/%.md5,$(4) $(wildcard $(dir $(5))*.sdc) $(wildcard constraints/*.sdc constraints/*.tcl) \
    $(BACKEND_SCRIPTS) flow/mend.tcl flow/eco_guides.tcl flow/extracted.tcl)
	@mkdir -p $(2)/logs $(2)/mended
	@echo "8_mend: flow/mend.tcl from $(4)"
	@start=$$$$(date +%s); \
	STAGE_IN=$(4) STAGE_OUT=$(2)/8_mend DESIGN=$(1) SDC=$(5) FINAL=$(2)/mended $(6) \
	  $$(PNR_RUN) flow/mend.tcl > $(2)/logs/8_mend.log 2>&1 \
	  || { tail -25 $(2)/logs/8_mend.log; exit 1; }; \
	echo "8_mend $$$$(( $$$$(date +%s) - start )) s" >> $(2)/logs/times.txt
	@grep -E 'FLW-(0701|1103|1105|1108|1110|1111|1112)' $(2)/logs/8_mend.log | sed 's/^\[[A-Z]* FLW-[0-9]*\] /8_mend: /'

$(2)/mended/$(1).def $(2)/mended/$(1).v $(2)/reports/setup_mend.tsv $(2)/reports/mend_changes.rpt: $(2)/8_mend.odb
	@test -f $$@

$(2)/mended/$(1).gds: $(patsubst %,$(2)/mend_stamps/%.md5,$(2)/mended/$(1).def flow/gds.py)
	@echo "gds: $$@"
	@$$(PYTHON_EXE) flow/gds.py $(2)/mended/$(1).def $$@.tmp > $(2)/logs/mend_gds.log 2>&1 \
	  || { tail -25 $(2)/logs/mend_gds.log; exit 1; }
	@mv $$@.tmp $$@

# The mended netlist against the mended RTL
.PHONY: mend-equivalence-$(1)
mend-equivalence: mend-equivalence-$(1)
mend-equivalence-$(1): $(2)/mended/$(1).v $(2)/1_synth.v
	@mkdir -p $(2)/logs $(2)/mend_equivalence
	@echo "mend-equivalence: $$(or $$(MEND_NETLIST),$(2)/mended/$(1).v) against the mended RTL"
	@RTL_FILES="$(addprefix $(2)/src/,$(RTL_FILES))" NETLIST=$$(or $$(MEND_NETLIST),$(2)/mended/$(1).v) \
	  STAGES=$(2)/synth_stages WORK=$(2)/mend_equivalence $$(EQUIVALENCE_RUN) > $(2)/logs/mend_equivalence.log 2>&1 \
	  || { tail -25 $(2)/logs/mend_equivalence.log; exit 1; }
	@echo "mend-equivalence: $(1) proved"
endef

$(eval $(call mended_revision,$(ECO_DESIGN),$(ECO_BUILD),$(ECO_MEND_PATCHES),$(ECO_BUILD)/7_eco.odb,$(ECO_SDC)))
$(eval $(call mended_revision,$(STEP_DESIGN),$(STEP_BUILD),$(STEP_MEND_PATCHES),$(STEP_BUILD)/7_eco.odb,constraints/fix_eco/$(STEP_DESIGN)_func.sdc,ECO_GUIDES=$(STEP_BUILD)/base.guide))

# Testbench, coverage and mutants of the mended copies
MEND_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: mend-function mend-test-unmended
mend-function: $(ECO_BUILD)/src/design.json $(STEP_BUILD)/src/design.json
	signoff run signoff/$(ECO_DESIGN).toml -D base=$(BUILD) -D eco=$(ECO_BUILD) --only $(MEND_FUNCTION_CHECKS) \
	  --out build/signoff/eco-function -j 4
	signoff run signoff/$(STEP_DESIGN).toml -D fix=$(FIX_BUILD) -D step=$(STEP_BUILD) --only $(MEND_FUNCTION_CHECKS) \
	  --out build/signoff/stepping-function -j 4

# The mend's test against each revision's copy without the mended port
# The copy of each of the four revisions that carry the mend gets the old
# port back, and its bench must fail in the resets run and in no other.
# $(1) revision, $(2) its copy, $(3) its sign-off configuration and
# settings, with the copy's folder as the last variable
define unmended_case
.PHONY: mend-test-unmended-$(1)
mend-test-unmended: mend-test-unmended-$(1)
mend-test-unmended-$(1): $(2)/src/design.json
	@rm -rf build/unmended/$(1) && mkdir -p build/unmended/$(1)
	@cp -r $(2)/src build/unmended/$(1)/src
	@patch -R -p1 --batch --fuzz=0 --no-backup-if-mismatch -d build/unmended/$(1)/src < eco/reg_port/rtl.patch > /dev/null
	@sed -i 's|$(2)/src/|build/unmended/$(1)/src/|' build/unmended/$(1)/src/design.json
	@signoff run $(3)build/unmended/$(1) --only design,bench --out build/unmended/$(1)/signoff -j 4 \
	  > build/unmended/$(1)/signoff.log 2>&1; echo "exit $$$$?" >> build/unmended/$(1)/signoff.log
	@$$(PYTHON_EXE) scripts/bench_failures.py build/unmended/$(1)/signoff/report.json test=resets \
	  | sed 's/^/mend-test-unmended: $(1): /'
endef

$(eval $(call unmended_case,$(ECO_DESIGN),$(ECO_BUILD),signoff/$(ECO_DESIGN).toml -D base=$(BUILD) -D eco=))
$(eval $(call unmended_case,$(STEP_DESIGN),$(STEP_BUILD),signoff/$(STEP_DESIGN).toml -D fix=$(FIX_BUILD) -D step=))
$(eval $(call unmended_case,hcm_l3,$(L3_BUILD),signoff/hcm_l3.toml -D l3=))
$(eval $(call unmended_case,hcm_sp,$(SP_BUILD),signoff/hcm_sp.toml -D sp=))

# Scan targets of the mended layouts: eight chains within 2% and every
# flip-flop in one. The floorplan check reads them, and only its scan lines
# are judged, since the stepping's fix has taken spares that its spare
# targets expect free.
MEND_SCAN_LOG ?=
define mend_scan_lines
	@test -s $(1) || { echo "mend-scan-targets: $(1) is missing"; exit 1; }
	@grep -E '^(ok|MISS) +(chain [0-9]+|chain balance|full scan) ' $(1) | tee $(1).scan
	@test $$(grep -c '' $(1).scan) -eq 10 || { echo "mend-scan-targets: $(1) lacks scan lines"; exit 1; }
	@! grep -q '^MISS' $(1).scan || { echo "mend-scan-targets: a scan target is missed"; exit 1; }
endef

.PHONY: mend-scan-targets-$(ECO_DESIGN) mend-scan-targets-$(STEP_DESIGN) mend-scan-targets-test
mend-scan-targets-$(ECO_DESIGN) mend-scan-targets-$(STEP_DESIGN): mend-scan-targets-%:
	@mkdir -p build/$*/checks/floorplan
	@-$(MAKE) --no-print-directory check-floorplan LAYOUT_DEF=build/$*/mended/$*.def CHECKS=build/$*/checks/floorplan \
	  > /dev/null 2>&1
	$(call mend_scan_lines,build/$*/checks/floorplan/floorplan.log)

mend-scan-targets-test:
	@mkdir -p build/mend_check_tests
	@cp tests/cases/floorplan_scan_miss.log build/mend_check_tests/floorplan.log
	@! $(MAKE) --no-print-directory mend-scan-lines MEND_SCAN_LOG=build/mend_check_tests/floorplan.log > /dev/null 2>&1 \
	  || { echo "mend-scan-targets passed a flip-flop without scan"; exit 1; }
	@echo "mend-scan-targets-test: the check refused a flip-flop without scan"

.PHONY: mend-scan-lines
mend-scan-lines:
	$(call mend_scan_lines,$(MEND_SCAN_LOG))

# Each own check of the mend against an input that it must refuse: the
# proof against the timing ECO's netlist before the mend, and the scan
# targets on a flip-flop without scan
.PHONY: mend-check-tests
mend-check-tests: $(ECO_FINAL)/$(ECO_DESIGN).v
	@status=0; \
	$(MAKE) --no-print-directory mend-equivalence-$(ECO_DESIGN) MEND_NETLIST=$(ECO_FINAL)/$(ECO_DESIGN).v \
	  > $(ECO_BUILD)/logs/mend_equivalence_test.log 2>&1 \
	  && { echo "mend-equivalence passed the netlist before the mend"; status=1; }; \
	$(MAKE) --no-print-directory mend-scan-targets-test || status=1; \
	test $$status = 0 && echo "mend-check-tests: every check refused its bad case"; \
	exit $$status
