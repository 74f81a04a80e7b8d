# Released layouts: the four revisions of release 1.3 and the derivatives of
# releases 1.4 and 1.6 are rebuilt cell by cell and wire by wire, and the
# filled revisions keep their fill shape by shape

MASKS ?= signoff/masks.txt
MASKS_CHECKS ?= build/masks

.PHONY: masks-check masks-check-test

# Each listed file against the checksum of its release: a routed DEF with its
# DATE line left out, a GDS stream as it is. A folder other than build/ can be
# named by MASKS_ROOT.
MASKS_ROOT ?= .
masks-check:
	@mkdir -p $(MASKS_CHECKS)
	@status=0; entries=0; \
	while read -r revision path released; do \
	  case "$$revision" in ''|'#'*) continue ;; esac; \
	  entries=$$((entries + 1)); \
	  file=$(MASKS_ROOT)/$$path; \
	  if [ ! -f "$$file" ]; then echo "masks-check: $$revision: $$file is missing"; status=1; continue; fi; \
	  case "$$path" in \
	    *.def) built=$$(grep -v '^DATE ' "$$file" | md5sum | cut -d' ' -f1) ;; \
	    *.gds) built=$$(md5sum < "$$file" | cut -d' ' -f1) ;; \
	    *) echo "masks-check: $$revision: $$file is neither a DEF nor a GDS stream"; status=1; continue ;; \
	  esac; \
	  if ! [[ "$$released" =~ ^[0-9a-f]{32}$$ ]]; then \
	    echo "masks-check: $$revision: $$file has no released checksum yet ($$built, listed '$$released')"; status=1; \
	  elif [ "$$built" = "$$released" ]; then \
	    echo "masks-check: $$revision: $$file is the released layout ($$built)"; \
	  else \
	    echo "masks-check: $$revision: $$file differs from the released layout ($$built, released $$released)"; status=1; \
	  fi; \
	done < $(MASKS); \
	if [ $$entries = 0 ]; then echo "masks-check: $(MASKS) lists no layout"; status=1; fi; \
	exit $$status

# The check on copies of every listed file, two of them changed by one grid
# step, which it must refuse: a wire point in the base's DEF and a fill box in
# the stepping's filled GDS. The unchanged copies are links and must pass.
# MASKS_TEST_SOURCE names a folder other than the checkout that holds the
# listed files.
MASKS_TEST_SOURCE ?= .
MASKS_MOVED_FILL = $(STEP_DESIGN)_fill_Metal2
masks-check-test: $(BUILD)/final/$(DESIGN).def
	@rm -rf $(MASKS_CHECKS)/test && mkdir -p $(MASKS_CHECKS)/test
	@while read -r revision path released; do \
	  case "$$revision" in ''|'#'*) continue ;; esac; \
	  source=$(MASKS_TEST_SOURCE)/$$path; copy=$(MASKS_CHECKS)/test/$$path; \
	  mkdir -p $$(dirname $$copy); \
	  case "$$revision:$$path" in \
	    $(DESIGN):*.def) awk -f tests/cases/mask_moved_wire.awk $$source > $$copy ;; \
	    $(STEP_DESIGN):*.gds) $(PYTHON_EXE) tests/cases/gds_move_fill.py $$source $$copy $(MASKS_MOVED_FILL) ;; \
	    *) test -f $$source && ln -s $$(realpath $$source) $$copy ;; \
	  esac || { echo "masks-check-test: no copy of $$source"; exit 1; }; \
	done < $(MASKS)
	@! $(MAKE) --no-print-directory masks-check MASKS_ROOT=$(MASKS_CHECKS)/test > $(MASKS_CHECKS)/test.log 2>&1 \
	  || { cat $(MASKS_CHECKS)/test.log; echo "masks-check-test: a moved wire and a moved fill box passed"; exit 1; }
	@entries=$$(grep -cv '^[[:space:]]*\(#\|$$\)' $(MASKS)); \
	passed=$$(grep -c '^masks-check: .* is the released layout' $(MASKS_CHECKS)/test.log); \
	grep -q '^masks-check: $(DESIGN): .*\.def differs' $(MASKS_CHECKS)/test.log \
	  || { cat $(MASKS_CHECKS)/test.log; echo "masks-check-test: the moved wire in $(DESIGN)'s DEF was not found"; exit 1; }; \
	grep -q '^masks-check: $(STEP_DESIGN): .*\.gds differs' $(MASKS_CHECKS)/test.log \
	  || { cat $(MASKS_CHECKS)/test.log; echo "masks-check-test: the moved fill box in $(STEP_DESIGN)'s GDS was not found"; exit 1; }; \
	test $$passed -eq $$((entries - 2)) \
	  || { cat $(MASKS_CHECKS)/test.log; echo "masks-check-test: $$passed of $$((entries - 2)) unchanged layouts passed"; exit 1; }; \
	echo "masks-check-test: the moved wire and the moved fill box were found, the $$passed unchanged layouts passed"
