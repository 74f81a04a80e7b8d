# Released layouts: the four revisions of release 1.3 and the derivative of
# release 1.4 are rebuilt cell by cell and wire by wire

MASKS := signoff/masks.txt
MASKS_CHECKS := build/masks

.PHONY: masks-check masks-check-test

# Each routed DEF against the checksum of its release, the DATE line left out.
# A folder other than build/ can be named by MASKS_ROOT.
MASKS_ROOT ?= .
masks-check:
	@mkdir -p $(MASKS_CHECKS)
	@status=0; \
	while read -r revision path released; do \
	  case "$$revision" in ''|'#'*) continue ;; esac; \
	  file=$(MASKS_ROOT)/$$path; \
	  if [ ! -f "$$file" ]; then echo "masks-check: $$revision: $$file is missing"; status=1; continue; fi; \
	  built=$$(grep -v '^DATE ' "$$file" | md5sum | cut -d' ' -f1); \
	  if [ "$$built" = "$$released" ]; then \
	    echo "masks-check: $$revision: $$file is the released layout ($$built)"; \
	  else \
	    echo "masks-check: $$revision: $$file differs from the released layout ($$built, released $$released)"; status=1; \
	  fi; \
	done < $(MASKS); \
	exit $$status

# The check on a copy of the base's DEF with one wire point moved by one grid
# step, which it must refuse, beside unchanged copies of the other four
masks-check-test: $(BUILD)/final/$(DESIGN).def
	@rm -rf $(MASKS_CHECKS)/test
	@mkdir -p $(MASKS_CHECKS)/test/build/hcm/final $(MASKS_CHECKS)/test/build/hcm_fix/final \
	  $(MASKS_CHECKS)/test/build/hcm_eco/final $(MASKS_CHECKS)/test/build/hcm_fix_eco/final \
	  $(MASKS_CHECKS)/test/build/hcm_l3/final
	@awk -f tests/cases/mask_moved_wire.awk $(BUILD)/final/$(DESIGN).def > $(MASKS_CHECKS)/test/build/hcm/final/hcm.def
	@cp $(FIX_BUILD)/final/$(FIX_DESIGN).def $(MASKS_CHECKS)/test/build/hcm_fix/final/hcm_fix.def
	@cp $(ECO_BUILD)/final/$(ECO_DESIGN).def $(MASKS_CHECKS)/test/build/hcm_eco/final/hcm_eco.def
	@cp $(STEP_BUILD)/final/$(STEP_DESIGN).def $(MASKS_CHECKS)/test/build/hcm_fix_eco/final/hcm_fix_eco.def
	@cp $(L3_BUILD)/final/$(DESIGN).def $(MASKS_CHECKS)/test/build/hcm_l3/final/hcm.def
	@! $(MAKE) --no-print-directory masks-check MASKS_ROOT=$(MASKS_CHECKS)/test > $(MASKS_CHECKS)/test.log 2>&1 \
	  || { cat $(MASKS_CHECKS)/test.log; echo "masks-check-test: a moved wire passed"; exit 1; }
	@grep -q '^masks-check: hcm: .* differs' $(MASKS_CHECKS)/test.log
	@grep -q '^masks-check: hcm_fix: .* is the released layout' $(MASKS_CHECKS)/test.log
	@grep -q '^masks-check: hcm_eco: .* is the released layout' $(MASKS_CHECKS)/test.log
	@grep -q '^masks-check: hcm_fix_eco: .* is the released layout' $(MASKS_CHECKS)/test.log
	@grep -q '^masks-check: hcm_l3: .* is the released layout' $(MASKS_CHECKS)/test.log
	@echo "masks-check-test: the moved wire was found, the unchanged layouts passed"
