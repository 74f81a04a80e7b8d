# Equivalence of two netlists with the same registers and scan chains

# A routed netlist against the one that its timing ECO started from:
#   make netlist-equivalence REFERENCE=build/hcm/final/hcm.v NETLIST=build/hcm_eco/final/hcm_eco.v
NETLIST_PROOF_WORK ?= $(BUILD)/netlist_equivalence
NETLIST_PROOF_WALL ?= 900

.PHONY: netlist-equivalence netlist-equivalence-test

# The folder gets status, with 0 for a proof, 1 for a difference with its
# counterexample and 2 for no answer.
netlist-equivalence:
	@test -n "$(REFERENCE)" || { echo "netlist-equivalence: name REFERENCE= and NETLIST="; exit 1; }
	@mkdir -p $(NETLIST_PROOF_WORK)
	@echo "netlist-equivalence: $(NETLIST) against $(REFERENCE)"
	@start=$$(date +%s); status=0; \
	REFERENCE=$(REFERENCE) NETLIST=$(NETLIST) WORK=$(NETLIST_PROOF_WORK) WALL_SECONDS=$(NETLIST_PROOF_WALL) \
	  $(NETLIST_EQUIVALENCE_RUN) > $(NETLIST_PROOF_WORK)/proof.log 2>&1 || status=$$?; \
	echo $$status > $(NETLIST_PROOF_WORK)/status; \
	grep '^netlist proof:' $(NETLIST_PROOF_WORK)/proof.log; \
	echo "netlist-equivalence: $$(( $$(date +%s) - start )) s"; \
	case $$status in \
	  0) echo "netlist-equivalence: proved" ;; \
	  1) echo "netlist-equivalence: the netlists differ, see $(NETLIST_PROOF_WORK)/proof.log" ;; \
	  *) tail -25 $(NETLIST_PROOF_WORK)/proof.log; echo "netlist-equivalence: no proof" ;; \
	esac; \
	exit $$status

# Two copies of the ECO netlist against the base. With ECO-style resizing,
# buffers and delay cells the proof must pass. With one NAND2 made a NOR2 it
# must end with a counterexample, not a time-out or a refusal.
NETLIST_TEST_REFERENCE ?= $(BUILD)/final/$(DESIGN).v
NETLIST_TEST_SOURCE ?= $(ECO_FINAL)/$(ECO_DESIGN).v
NETLIST_TEST := $(BUILD)/netlist_equivalence_test

netlist-equivalence-test:
	@mkdir -p $(NETLIST_TEST)
	@$(PYTHON_EXE) tests/cases/netlist_resize_buffer.py $(NETLIST_TEST_SOURCE) $(NETLIST_TEST)/resized.v
	@$(MAKE) --no-print-directory netlist-equivalence REFERENCE=$(NETLIST_TEST_REFERENCE) \
	  NETLIST=$(NETLIST_TEST)/resized.v NETLIST_PROOF_WORK=$(NETLIST_TEST)/resized
	@awk -f tests/cases/netlist_one_gate.awk $(NETLIST_TEST_SOURCE) > $(NETLIST_TEST)/one_gate.v
	@! $(MAKE) --no-print-directory netlist-equivalence REFERENCE=$(NETLIST_TEST_REFERENCE) \
	  NETLIST=$(NETLIST_TEST)/one_gate.v NETLIST_PROOF_WORK=$(NETLIST_TEST)/one_gate
	@test "$$(cat $(NETLIST_TEST)/one_gate/status)" = 1 \
	  || { echo "netlist-equivalence-test: the changed gate gave no counterexample"; exit 1; }
	@echo "netlist-equivalence-test: proved with the ECO edits, and the changed gate found"
