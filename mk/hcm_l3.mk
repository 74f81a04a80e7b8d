# Three-lane derivative hcm_l3: the base's flow on its own sources, constraints
# and build folder. The released revisions run none of its files.

L3_DESIGN := hcm_l3
L3_BUILD ?= build/$(L3_DESIGN)
L3_LANES := 3
L3_SRC := $(L3_BUILD)/src

# RTL of the patched copy, the package first
L3_OWN_RTL := $(sort $(wildcard hcm_l3/rtl/*.sv))
L3_RTL_FILES := $(addprefix $(L3_SRC)/,rtl/hcm_defaults_pkg.sv \
  $(sort $(filter-out rtl/hcm_defaults_pkg.sv $(patsubst hcm_l3/rtl/%,rtl/%,$(L3_OWN_RTL)),$(wildcard rtl/*.sv)) $(L3_OWN_RTL)))
L3_SDC := constraints/hcm_l3/repair/hcm_func.sdc
L3_SDC_SOURCES := $(wildcard constraints/hcm_l3/*.sdc) $(wildcard constraints/*.sdc constraints/*.tcl)
L3_SIGNOFF_OUT ?= build/signoff/$(L3_DESIGN)

# The base's rules, run again on the derivative's settings
L3_MAKE = $(MAKE) --no-print-directory BUILD=$(L3_BUILD) LANES=$(L3_LANES) RTL_FILES="$(L3_RTL_FILES)" \
  SDC=$(L3_SDC) SDC_SOURCES="$(L3_SDC_SOURCES)" FLOORPLAN_SCRIPT=flow/hcm_l3/floorplan.tcl \
  ROUTE_SCRIPT=flow/hcm_l3/route.tcl

.PHONY: l3-synth l3-floorplan l3-place l3-route l3-gds l3-picture

l3-synth: $(L3_SRC)/design.json
	@$(L3_MAKE) synth
	@awk '/^ *sg13g2_[a-z0-9_]+ /{cells++; if ($$1 ~ /_s?dfr/) flops++} END {printf "l3-synth: %d cells, %d flip-flops\n", cells, flops}' \
	  $(L3_BUILD)/1_synth.v

l3-floorplan: $(L3_SRC)/design.json
	@$(L3_MAKE) floorplan

l3-place: $(L3_SRC)/design.json
	@$(L3_MAKE) place

l3-route: $(L3_SRC)/design.json
	@$(L3_MAKE) route

l3-gds: $(L3_SRC)/design.json
	@$(L3_MAKE) gds

l3-picture: $(L3_SRC)/design.json
	@$(L3_MAKE) picture

# Worst setup paths of a placed database, by unit
PATHS_DB ?= $(L3_BUILD)/3_place.odb
PATHS_SDC ?= $(L3_SDC)
PATHS_REPORT ?= $(L3_BUILD)/reports/worst_paths.txt
.PHONY: l3-paths
l3-paths:
	@mkdir -p $(dir $(PATHS_REPORT))
	@STAGE_IN=$(PATHS_DB) SDC=$(PATHS_SDC) DESIGN=hcm $(PNR_RUN) scripts/worst_paths.tcl > $(PATHS_REPORT).log 2>&1 \
	  || { tail -20 $(PATHS_REPORT).log; exit 1; }
	@grep -v '^\[' $(PATHS_REPORT).log > $(PATHS_REPORT)
	@cat $(PATHS_REPORT)

# Floorplan and scan targets of the placed derivative. The east share of the
# strips is the one that the floorplan derived from their cell area.
L3_STRIP_SHARE = $(shell sed -n 's/.*FLW-0008.*east share \([0-9.]*\).*/\1/p' $(L3_BUILD)/logs/2_1_floorplan.log)

.PHONY: l3-check-floorplan l3-ci-checks l3-own-checks
L3_LAYOUT_DEF ?= $(L3_BUILD)/3_place.def
l3-check-floorplan: l3-place
	@test -n "$(L3_STRIP_SHARE)" || { echo "l3-check-floorplan: no strip share in $(L3_BUILD)/logs/2_1_floorplan.log"; exit 1; }
	@$(L3_MAKE) check-floorplan STRIP_SHARE=$(L3_STRIP_SHARE) LAYOUT_DEF=$(L3_LAYOUT_DEF) FLOORPLAN_DEF=$(L3_BUILD)/2_2_scan.def

# Feed points of the static drop, from the derivative's routed outline
.PHONY: l3-power-sources l3-power-sources-check
l3-power-sources: l3-gds
	@$(L3_MAKE) power-sources POWER_SOURCES=signoff/hcm_l3_power.toml

l3-power-sources-check: l3-gds
	@$(L3_MAKE) power-sources-check POWER_SOURCES=signoff/hcm_l3_power.toml

# Checks of the routed derivative that sign-off does not make: floorplan,
# scan shift and capture, hold-buffer area, clock tree and the crosstalk
# table of the reset nets
L3_ROUTED = LAYOUT_DEF=$(L3_BUILD)/final/hcm.def NETLIST=$(L3_BUILD)/final/hcm.v
# The clock report reads the hand-off's extraction of the filled layout, before
# the rename, since the routed DEF names the block hcm.
L3_CLOCK = CLOCK_SDC=constraints/hcm_l3/hcm_func.sdc \
  SLOW_SPEF=$(L3_BUILD)/handoff/as_built/hcm_slow_1p08V_125C.spef FAST_SPEF=$(L3_BUILD)/handoff/as_built/hcm_fast_1p32V_m40C.spef

l3-own-checks: l3-gds
	@status=0; \
	$(MAKE) --no-print-directory l3-check-floorplan L3_LAYOUT_DEF=$(L3_BUILD)/final/hcm.def || status=1; \
	for check in scan-shift hold-area; do \
	  $(L3_MAKE) $$check $(L3_ROUTED) || status=1; \
	done; \
	for check in clock-report reset-crosstalk; do \
	  $(L3_MAKE) $$check $(L3_ROUTED) $(L3_CLOCK) || status=1; \
	done; \
	exit $$status

# Sign-off of the derivative and its own checks
.PHONY: l3-signoff
l3-signoff: l3-gds l3-source fill-hcm_l3
	@rm -f $(L3_BUILD)/signoff.failed
	@$(MAKE) --no-print-directory l3-power-sources-check || touch $(L3_BUILD)/signoff.failed
	@mkdir -p $(L3_BUILD)/logs
	@start=$$(date +%s); \
	signoff run signoff/$(L3_DESIGN).toml $(SIGNOFF_FLAGS) -D l3=$(L3_BUILD) --out $(L3_SIGNOFF_OUT) -j $(THREADS) \
	  > $(L3_BUILD)/logs/signoff.log 2>&1 || touch $(L3_BUILD)/signoff.failed; \
	echo "signoff $$(( $$(date +%s) - start )) s" >> $(L3_BUILD)/logs/times.txt
	@grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' $(L3_BUILD)/logs/signoff.log | sed 's/^/$(L3_DESIGN): /'
	@$(MAKE) --no-print-directory l3-views || touch $(L3_BUILD)/signoff.failed
	@$(MAKE) --no-print-directory l3-own-checks l3-four-state || touch $(L3_BUILD)/signoff.failed
	@test ! -e $(L3_BUILD)/signoff.failed

# Continuous integration of the derivative: its function, and its flow
# through placement with the equivalence check, sign-off's early checks, the
# floorplan targets and the feed points of the placed grid
.PHONY: l3-ci l3-equivalence l3-early
l3-equivalence: l3-place
	@$(L3_MAKE) equivalence

l3-early: l3-place l3-source
	signoff run signoff/$(L3_DESIGN).toml -D l3=$(L3_BUILD) --early $(L3_BUILD)/3_place.def --out build/signoff/l3-early -j 8

l3-ci: l3-function l3-place l3-equivalence l3-early l3-check-floorplan
	@$(L3_MAKE) power-sources-check POWER_SOURCES=signoff/hcm_l3_power.toml POWER_DEF=$(L3_BUILD)/3_place.def
