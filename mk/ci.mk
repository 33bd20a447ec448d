FLOW ?= build/flow
THREADS ?= 8

SIGNOFF_CONFIG := signoff/alaotra_btb.toml
CI_CHECKS := lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-early ci-repeat test-core-period

# the function checks on the sources, the start-race bench, the flow through global placement, the early
# constraint check on the placed database, the floorplan and scan targets and the grid check's bad case,
# the repeat test of the stages through global placement and the tests of the project's comparison scripts
ci: test-core-period ci-function sim-start ci-early check-floorplan test-grid-check ci-repeat test-db-content test-compare-hold test-hold-estimate

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci -j $(THREADS)

# the early check at each speed bin's period
ci-early: $(FLOW)/gpl.odb
	$(foreach bin,$(BINS),signoff run $(SIGNOFF_CONFIG_$(bin)) --early $(FLOW)/gpl.odb -j $(THREADS) &&) true

ci-repeat: $(FLOW)/gpl.odb
	$(MAKE) repeat-test REPEAT_STAGES="floorplan scan grid gpl"

# the core period has no default: the functional constraints on the placed database stop without
# CORE_PERIOD_PS and with a value that is not a number, and give clk the bin's period when it is set
CORE_PERIOD_TEST := build/core_period_test
test-core-period: $(FLOW)/gpl.odb
	@mkdir -p $(CORE_PERIOD_TEST)
	for value in unset fast 937 1072; do \
	  if [ $$value = unset ]; then setting="-u CORE_PERIOD_PS"; else setting="CORE_PERIOD_PS=$$value"; fi; \
	  env $$setting IN=$(FLOW)/gpl.odb SDC=$(CURDIR)/constraints/alaotra_btb_func.sdc FLOW_DIR=$(CURDIR)/flow \
	    FLOW_HOME=$(FLOW_HOME) THREADS=1 openroad -no_init -exit -threads 1 tests/cases/core_period/read.tcl \
	    > $(CORE_PERIOD_TEST)/$$value.log 2>&1; echo "exit $$?" >> $(CORE_PERIOD_TEST)/$$value.log; done
	grep -q 'CORE_PERIOD_PS is not set to a number' $(CORE_PERIOD_TEST)/unset.log
	grep -qx 'exit 1' $(CORE_PERIOD_TEST)/unset.log
	grep -q 'CORE_PERIOD_PS is not set to a number' $(CORE_PERIOD_TEST)/fast.log
	grep -qx 'exit 1' $(CORE_PERIOD_TEST)/fast.log
	grep -qx 'clk period 937' $(CORE_PERIOD_TEST)/937.log
	grep -qx 'clk period 1072' $(CORE_PERIOD_TEST)/1072.log
	@echo "the constraints stop without a core period and follow the one given"
