FLOW ?= build/flow
THREADS ?= 8

SIGNOFF_CONFIG := signoff/alaotra_btb.toml
CI_CHECKS := lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-early ci-repeat

# the function checks on the sources, the flow through global placement, the early
# constraint check on the placed database, the floorplan and scan targets, the repeat test of the
# stages through global placement and the tests of the project's comparison scripts
ci: ci-function ci-early check-floorplan ci-repeat test-db-content test-compare-hold test-hold-estimate

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci -j $(THREADS)

# the early check at each speed bin's period
ci-early: $(FLOW)/gpl.odb
	$(foreach bin,$(BINS),signoff run $(SIGNOFF_CONFIG_$(bin)) --early $(FLOW)/gpl.odb -j $(THREADS) &&) true

ci-repeat: $(FLOW)/gpl.odb
	$(MAKE) repeat-test REPEAT_STAGES="floorplan scan grid gpl"
