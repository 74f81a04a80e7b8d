# Fill of the filled revisions kept off a band inside the outline, where a
# chip wire at minimum spacing may run beside the block's edge, and off
# TopMetal2, which belongs to the chip. The band is TopMetal1's fill-to-metal
# spacing, the largest of the owned layers, and is used on every layer.
FILL_BAND_UM := 3.0
FILL_BAND_CHECKS ?= build/fill_band

# Fill folders of the filled revisions, each holding <stem>.def and <stem>.gds
ECO_FILL ?= $(ECO_BUILD)/fill
STEP_FILL ?= $(STEP_BUILD)/fill
L3_FILL ?= $(L3_BUILD)/fill
SP_FILL ?= build/hcm_sp/fill
FILLED_LAYOUTS = $(ECO_DESIGN):$(ECO_FILL)/$(ECO_DESIGN) $(STEP_DESIGN):$(STEP_FILL)/$(STEP_DESIGN) \
  $(L3_DESIGN):$(L3_FILL)/$(DESIGN) hcm_sp:$(SP_FILL)/$(DESIGN)

.PHONY: fill-band-check fill-band-check-test

# Each filled GDS against the die of its filled DEF
fill-band-check:
	@mkdir -p $(FILL_BAND_CHECKS)
	@status=0; \
	for entry in $(FILLED_LAYOUTS); do \
	  revision=$${entry%%:*}; layout=$${entry#*:}; \
	  $(PYTHON_EXE) scripts/check_fill_band.py --band $(FILL_BAND_UM) $$layout.gds $$layout.def \
	    > $(FILL_BAND_CHECKS)/$$revision.log 2>&1 || status=1; \
	  sed "s|^|fill-band-check: $$revision: |" $(FILL_BAND_CHECKS)/$$revision.log; \
	done; \
	exit $$status

# Copies of one filled GDS that the check must refuse: a fill box inside the
# band at the west edge, a fill box on TopMetal2 well inside the die, and
# the same revision's GDS before the fill
FILL_BAND_TEST_REVISION ?= $(ECO_DESIGN)
FILL_BAND_TEST_LAYOUT ?= $(ECO_FILL)/$(ECO_DESIGN)
FILL_BAND_TEST_UNFILLED ?= $(ECO_FINAL)/$(ECO_DESIGN).gds
FILL_BAND_TESTS := $(FILL_BAND_CHECKS)/check_tests

# $(1) case, $(2) the reason that it must fail for
fill_band_refused = $(PYTHON_EXE) scripts/check_fill_band.py --band $(FILL_BAND_UM) $(FILL_BAND_TESTS)/$(1).gds \
  $(FILL_BAND_TEST_LAYOUT).def > $(FILL_BAND_TESTS)/$(1).log 2>&1; \
  test $$? = 1 && grep -q '$(2)' $(FILL_BAND_TESTS)/$(1).log \
  || { cat $(FILL_BAND_TESTS)/$(1).log; echo "fill-band-check-test: $(1) was not refused for its fill"; exit 1; }; \
  echo "fill-band-check-test: $(1) refused: $$(grep -m1 '$(2)' $(FILL_BAND_TESTS)/$(1).log)"

fill-band-check-test:
	@rm -rf $(FILL_BAND_TESTS) && mkdir -p $(FILL_BAND_TESTS)
	@$(PYTHON_EXE) scripts/check_fill_band.py --band $(FILL_BAND_UM) $(FILL_BAND_TEST_LAYOUT).gds $(FILL_BAND_TEST_LAYOUT).def \
	  > $(FILL_BAND_TESTS)/good.log 2>&1 || { cat $(FILL_BAND_TESTS)/good.log; echo "fill-band-check-test: the good copy failed"; exit 1; }
	@$(PYTHON_EXE) tests/cases/gds_add_fill.py $(FILL_BAND_TEST_LAYOUT).gds $(FILL_BAND_TESTS)/band.gds \
	  $(FILL_BAND_TEST_REVISION)_fill_Metal2 10/22 1.0 500.0 2.5 501.5 > /dev/null
	@$(call fill_band_refused,band,FAIL Metal2: 1 fill shapes within)
	@$(PYTHON_EXE) tests/cases/gds_add_fill.py $(FILL_BAND_TEST_LAYOUT).gds $(FILL_BAND_TESTS)/top_metal2.gds \
	  $(FILL_BAND_TEST_REVISION)_fill_TopMetal2 134/22 1000.0 500.0 1010.0 510.0 > /dev/null
	@$(call fill_band_refused,top_metal2,FAIL TopMetal2: 1 fill shapes on a layer that belongs to the chip)
	@ln -sfn $(abspath $(FILL_BAND_TEST_UNFILLED)) $(FILL_BAND_TESTS)/unfilled.gds
	@$(call fill_band_refused,unfilled,FAIL .*: no fill on datatype 22)
