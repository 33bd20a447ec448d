FLOW ?= build/flow
THREADS ?= 8

SIGNOFF_CONFIG := signoff/alaotra_btb.toml
CI_CHECKS := lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-early

# the function checks on the sources, the flow through global placement, the early
# constraint check on the placed database and the floorplan and scan targets
ci: ci-function ci-early check-floorplan

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci -j $(THREADS)

ci-early: $(FLOW)/gpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/gpl.odb -j $(THREADS)
