# Continuous integration: function of the base, the fix and the three-lane
# derivative, and for the base and the derivative the flow through
# placement, equivalence, early constraint checks and the floorplan targets,
# and the fill checks that need no layout
SIGNOFF_CONFIG := signoff/hcm.toml
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci model-tests ci-function ci-early

model-tests:
	tests/run_model_tests.sh

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci-function -j 8

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def --out build/signoff/ci-early -j 8

ci: model-tests ci-function place equivalence ci-early ci-checks fix-function l3-ci fill-rules-test fill-timing-check-test
