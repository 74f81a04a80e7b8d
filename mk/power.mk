# Feed points of the static drop, from the supply straps of the routed layout

POWER_SOURCES ?= signoff/$(DESIGN)_power.toml
POWER_DEF ?= $(BUILD)/final/$(DESIGN).def
POWER_CHECK := $(BUILD)/power
GEN_POWER_SOURCES := python3 scripts/gen_power_sources.py

.PHONY: power-sources power-sources-check power-report power-report-test

power-sources:
	$(GEN_POWER_SOURCES) $(POWER_DEF) -o $(POWER_SOURCES)

# The committed feed points must be the ones that the routed layout gives,
# so a moved outline or strap pitch fails here before sign-off.
power-sources-check:
	@mkdir -p $(POWER_CHECK)
	@echo "power-sources-check: $(POWER_SOURCES) against $(POWER_DEF)"
	@$(GEN_POWER_SOURCES) $(POWER_DEF) -o $(POWER_CHECK)/$(notdir $(POWER_SOURCES))
	@diff -u $(POWER_SOURCES) $(POWER_CHECK)/$(notdir $(POWER_SOURCES)) > $(POWER_CHECK)/sources.diff \
	  || { cut -c 1-150 $(POWER_CHECK)/sources.diff | head -20; \
	       echo "power-sources-check: $(POWER_SOURCES) is out of date, run make power-sources"; exit 1; }
	@echo "power-sources-check: $(POWER_SOURCES) matches"

# Workload power of the base revision's sign-off run by class, unit and
# register group, from sign-off's own instance power and pin activity
POWER_RUN ?= build/signoff/$(DESIGN)
POWER_REPORT ?= $(POWER_CHECK)/power_report.rst

power-report:
	@mkdir -p $(dir $(POWER_REPORT))
	@$(PYTHON_EXE) scripts/power_report.py $(POWER_RUN) --macro-cell $(SRAM) -o $(POWER_REPORT)

# The report must refuse a power table with a malformed row
power-report-test:
	@mkdir -p $(POWER_CHECK)
	@$(PYTHON_EXE) scripts/power_report.py tests/cases/power_bad_row --macro-cell $(SRAM) \
	  -o $(POWER_CHECK)/bad_row.rst > $(POWER_CHECK)/bad_row.log 2>&1 \
	  && { echo "power-report-test: the report passed a malformed power row"; exit 1; }; \
	grep -q 'instances.tsv:7: unread line' $(POWER_CHECK)/bad_row.log \
	  || { cat $(POWER_CHECK)/bad_row.log; echo "power-report-test: refused for another reason"; exit 1; }
	@echo "power-report-test: refused $$(cat $(POWER_CHECK)/bad_row.log)"
