# Continuous integration: function of the base, the fix, both ECO
# revisions with the register port mend and both derivatives, the mend's
# test against each mended revision's copy with the old port, and for the
# base and the derivatives the flow through placement, equivalence, early
# constraint checks and the floorplan targets, and the checks' bad cases that
# need no routed layout. The four groups run side by side, at most four jobs
# at once.
SIGNOFF_CONFIG := signoff/hcm.toml
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-base ci-sp ci-mend model-tests ci-function ci-early

model-tests:
	tests/run_model_tests.sh

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci-function -j 8

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def --out build/signoff/ci-early -j 8

ci-base: model-tests ci-function place equivalence ci-early ci-checks fix-function fill-rules-test fill-timing-check-test

ci-sp: sp-ci sp-floorplan-floor-test sp-grid-band-test sp-bank-other-test sp-one-port-test

ci-mend: mend-function mend-test-unmended mend-scan-targets-test

ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j4 --output-sync=target ci-base l3-ci ci-sp ci-mend; \
	status=$$?; echo "ci $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status
