# Continuous integration: function of the base, the fix and both
# derivatives, and for the base and the derivatives the flow through
# placement, equivalence, early constraint checks and the floorplan targets,
# and the checks' bad cases that need no routed layout. The three groups run
# side by side, at most three jobs at once.
SIGNOFF_CONFIG := signoff/hcm.toml
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-base ci-sp model-tests ci-function ci-early

model-tests:
	tests/run_model_tests.sh

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci-function -j 8

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def --out build/signoff/ci-early -j 8

ci-base: model-tests ci-function place equivalence ci-early ci-checks fix-function fill-rules-test fill-timing-check-test

ci-sp: sp-ci sp-floorplan-floor-test sp-grid-band-test sp-bank-other-test sp-one-port-test

ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j3 --output-sync=target ci-base l3-ci ci-sp; \
	status=$$?; echo "ci $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status
