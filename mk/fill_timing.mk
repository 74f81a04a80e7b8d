# Timing of the filled revisions on the project's own extraction

# Sign-off's extraction leaves DEF FILLS out, so each filled layout is
# extracted here with the fill floating (the router reads FILLS) and tied to
# VSS (a copy of the DEF), the two bounds of its load. OpenROAD, sign-off's
# engine, times the pre-fill layout and the grounded copy beside the router,
# which gives the gap between the two.
FILL_TIMING_THREADS := 4
FILL_SETUP_MARGIN := 0.83
FILL_HOLD_MARGIN := 0.0
FILL_TRANSITION_LIMIT := 0.75
FILL_STATES := router_prefill router_floating router_grounded openroad_prefill openroad_grounded

# One run of flow/fill_timing.tcl: $(1) the tool, $(2) the DEF, $(3) the
# constraints without the mode and .sdc
define fill_timing_run
	@rm -f $@ $(basename $@)_setup.tsv $(basename $@)_slew.tsv
	@echo "fill-timing: $(notdir $(basename $@)) on $(2)"
	@start=$$(date +%s); \
	DEF=$(2) REPORT=$@ FUNC_SDC=$(3)_func.sdc SHIFT_SDC=$(3)_shift.sdc CAPTURE_SDC=$(3)_capture.sdc \
	  $(1) flow/fill_timing.tcl > $(basename $@).log 2>&1 \
	  || { tail -25 $(basename $@).log; rm -f $(foreach part,. _slow. _fast.,$(basename $@)$(part)spef); exit 1; }; \
	echo "fill-timing: $(notdir $(basename $@)) $$(( $$(date +%s) - start )) s"
endef

# Rules of one revision: $(1) the revision, $(2) its build folder, $(3) the
# DEF's stem, $(4) its sign-off constraints without the mode and .sdc. The
# DEFs are taken as they are and never rebuilt from here.
define fill_timing_revision
FILL_PREFILL_$(1) ?= $(2)/final/$(3).def
FILL_FILLED_$(1) ?= $(2)/fill/$(3).def
FILL_TIMING_$(1) ?= $(2)/fill/timing
FILL_GROUNDED_$(1) := $$(FILL_TIMING_$(1))/$(3)_grounded.def
FILL_REPORTS_$(1) := $$(foreach state,$(FILL_STATES),$$(FILL_TIMING_$(1))/$$(state).rpt)

$$(FILL_REPORTS_$(1)): THREADS := $(FILL_TIMING_THREADS)

$$(FILL_GROUNDED_$(1)): FORCE
	@mkdir -p $$(@D)
	@$$(PYTHON_EXE) scripts/fill_grounded.py $$(FILL_FILLED_$(1)) $$@.tmp
	@mv $$@.tmp $$@

$$(FILL_TIMING_$(1))/router_prefill.rpt: FORCE
	@mkdir -p $$(@D)
	$$(call fill_timing_run,$$(PNR_RUN),$$(FILL_PREFILL_$(1)),$(4))

$$(FILL_TIMING_$(1))/router_floating.rpt: FORCE
	@mkdir -p $$(@D)
	$$(call fill_timing_run,$$(PNR_RUN),$$(FILL_FILLED_$(1)),$(4))

$$(FILL_TIMING_$(1))/router_grounded.rpt: $$(FILL_GROUNDED_$(1))
	$$(call fill_timing_run,$$(PNR_RUN),$$(FILL_GROUNDED_$(1)),$(4))

$$(FILL_TIMING_$(1))/openroad_prefill.rpt: FORCE
	@mkdir -p $$(@D)
	$$(call fill_timing_run,$$(VIEWER_RUN),$$(FILL_PREFILL_$(1)),$(4))

$$(FILL_TIMING_$(1))/openroad_grounded.rpt: $$(FILL_GROUNDED_$(1))
	$$(call fill_timing_run,$$(VIEWER_RUN),$$(FILL_GROUNDED_$(1)),$(4))

# At most two runs side by side, whatever -j the caller gave. A failed run
# leaves its report missing, and the check then fails on it.
.PHONY: fill-timing-$(1) fill-timing-check-$(1)
fill-timing-$(1):
	@test -f $$(FILL_FILLED_$(1)) || { echo "fill-timing-$(1): no filled layout $$(FILL_FILLED_$(1))"; exit 1; }
	@$$(MAKE) --no-print-directory -k -j2 $$(FILL_REPORTS_$(1)) || true
	@$$(MAKE) --no-print-directory fill-timing-check-$(1)

fill-timing-check-$(1):
	@$$(PYTHON_EXE) scripts/fill_timing_check.py --setup-margin $(FILL_SETUP_MARGIN) --hold-margin $(FILL_HOLD_MARGIN) \
	  --transition-limit $(FILL_TRANSITION_LIMIT) --table $$(FILL_TIMING_$(1))/table.txt \
	  $$(foreach state,$(FILL_STATES),$$(state)=$$(FILL_TIMING_$(1))/$$(state).rpt) \
	  2>&1 | tee $$(FILL_TIMING_$(1))/check.log
endef

FILL_PREFILL_hcm_eco ?= build/hcm_eco/mended/hcm_eco.def
FILL_PREFILL_hcm_fix_eco ?= build/hcm_fix_eco/mended/hcm_fix_eco.def
$(eval $(call fill_timing_revision,hcm_eco,build/hcm_eco,hcm_eco,constraints/eco/hcm_eco))
$(eval $(call fill_timing_revision,hcm_fix_eco,build/hcm_fix_eco,hcm_fix_eco,constraints/fix_eco/hcm_fix_eco))
$(eval $(call fill_timing_revision,hcm_l3,build/hcm_l3,hcm,constraints/hcm_l3/hcm))

# Every filled revision in turn, each whatever the others give
.PHONY: fill-timing fill-timing-check-test
fill-timing:
	@status=0; \
	for revision in hcm_eco hcm_fix_eco hcm_l3 hcm_sp; do \
	  $(MAKE) --no-print-directory fill-timing-$$revision || status=1; \
	done; \
	exit $$status

# The check against reports that it must refuse: a core net 1.2 ps over the
# transition limit with the fill grounded, and a state without its report
FILL_CHECK_TESTS = $(FILL_TIMING_hcm_eco)/check_tests
fill-timing-check-test:
	@mkdir -p $(FILL_CHECK_TESTS)
	@status=0; \
	$(PYTHON_EXE) scripts/fill_timing_check.py --setup-margin $(FILL_SETUP_MARGIN) --hold-margin $(FILL_HOLD_MARGIN) \
	  --transition-limit $(FILL_TRANSITION_LIMIT) --table $(FILL_CHECK_TESTS)/over.txt \
	  openroad_grounded=tests/cases/fill_timing_over.rpt > $(FILL_CHECK_TESTS)/over.log 2>&1 \
	  && { echo "fill-timing check passed a transition over the limit"; status=1; }; \
	grep -q 'openroad_grounded: transition 0.7512 ns at _55149_/A over' $(FILL_CHECK_TESTS)/over.log \
	  || { echo "fill-timing check did not name the transition over the limit"; status=1; }; \
	$(PYTHON_EXE) scripts/fill_timing_check.py --setup-margin $(FILL_SETUP_MARGIN) --hold-margin $(FILL_HOLD_MARGIN) \
	  --transition-limit $(FILL_TRANSITION_LIMIT) --table $(FILL_CHECK_TESTS)/missing.txt \
	  router_floating=$(FILL_CHECK_TESTS)/missing.rpt > $(FILL_CHECK_TESTS)/missing.log 2>&1 \
	  && { echo "fill-timing check passed a missing report"; status=1; }; \
	grep -q 'router_floating: .*missing.rpt is missing' $(FILL_CHECK_TESTS)/missing.log \
	  || { echo "fill-timing check did not name the missing report"; status=1; }; \
	test $$status = 0 && echo "fill-timing-check-test: the check refused both bad cases"; \
	exit $$status
