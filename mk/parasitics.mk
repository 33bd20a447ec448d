# wire RC of the flow's estimates against the extraction of a routed build (FLOW=build/...)
PARASITICS_DIR ?= build/parasitics
PARASITICS_SPEF ?= $(FLOW)/fill.spef
PARASITICS_LAYER_RC ?= flow/layer_rc.tcl
PARASITICS_ENV := FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow THREADS=4 REPAIR_TNS=$(REPAIR_TNS) CORNER=slow \
  SDC=$(FLOW_SDC)

.PHONY: compare-parasitics parasitics-timing

compare-parasitics:
	@mkdir -p $(PARASITICS_DIR)
	$(PARASITICS_ENV) openroad -no_init -exit -python scripts/compare_parasitics.py $(FLOW)/grt.odb $(FLOW)/route.odb \
	  $(PARASITICS_SPEF) $(PARASITICS_DIR) $(PARASITICS_LAYER_RC) > $(PARASITICS_DIR)/compare.log 2>&1 \
	  || { tail -5 $(PARASITICS_DIR)/compare.log; exit 1; }
	@grep -q '^compare-parasitics: pass' $(PARASITICS_DIR)/compare.log || { tail -5 $(PARASITICS_DIR)/compare.log; exit 1; }
	cat $(PARASITICS_DIR)/compare_parasitics.rpt

# one-corner sessions at the slow corner: the routed and filled database on its extraction, then
# the globally routed database with the platform's wire RC and with PARASITICS_LAYER_RC (the flow's)
parasitics-timing:
	@mkdir -p $(PARASITICS_DIR)
	$(PARASITICS_ENV) IN=$(FLOW)/fill.odb SPEF=$(PARASITICS_SPEF) CLOCK_TREE=1 LABEL=extracted \
	  DUMP=$(PARASITICS_DIR)/extracted openroad -no_init -exit scripts/parasitics_timing.tcl \
	  > $(PARASITICS_DIR)/extracted.log 2>&1 || { tail -5 $(PARASITICS_DIR)/extracted.log; exit 1; }
	$(PARASITICS_ENV) IN=$(FLOW)/grt.odb ESTIMATE=global_routing CLOCK_TREE=1 LABEL=estimated \
	  LAYER_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  DUMP=$(PARASITICS_DIR)/estimated REFERENCE=$(PARASITICS_DIR)/extracted openroad -no_init -exit \
	  scripts/parasitics_timing.tcl > $(PARASITICS_DIR)/estimated.log 2>&1 || { tail -5 $(PARASITICS_DIR)/estimated.log; exit 1; }
	$(PARASITICS_ENV) IN=$(FLOW)/grt.odb ESTIMATE=global_routing CLOCK_TREE=1 LABEL=calibrated LAYER_RC=$(PARASITICS_LAYER_RC) \
	  DUMP=$(PARASITICS_DIR)/calibrated REFERENCE=$(PARASITICS_DIR)/extracted openroad -no_init -exit \
	  scripts/parasitics_timing.tcl > $(PARASITICS_DIR)/calibrated.log 2>&1 || { tail -5 $(PARASITICS_DIR)/calibrated.log; exit 1; }
	@grep -h '^timing\|^clock arrival' $(PARASITICS_DIR)/extracted.log $(PARASITICS_DIR)/estimated.log \
	  $(PARASITICS_DIR)/calibrated.log

# hold at the fast corner: the globally routed database on the flow's estimate against the routed
# one on its extraction, endpoint by endpoint, and what each repair margin would leave to the ECO
# (the basis of the hold margins in flow/clock_settings.tcl)
HOLD_ESTIMATE_DIR ?= $(PARASITICS_DIR)/hold_fast
HOLD_ESTIMATE_ENV := FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow THREADS=4 REPAIR_TNS=$(REPAIR_TNS) CORNER=fast \
  SDC=$(FLOW_SDC) CLOCK_TREE=1
hold-estimate:
	@mkdir -p $(HOLD_ESTIMATE_DIR)
	$(HOLD_ESTIMATE_ENV) IN=$(FLOW)/fill.odb SPEF=$(PARASITICS_SPEF) LABEL=extracted DUMP=$(HOLD_ESTIMATE_DIR)/extracted \
	  openroad -no_init -exit scripts/parasitics_timing.tcl > $(HOLD_ESTIMATE_DIR)/extracted.log 2>&1 \
	  || { tail -5 $(HOLD_ESTIMATE_DIR)/extracted.log; exit 1; }
	$(HOLD_ESTIMATE_ENV) IN=$(FLOW)/grt.odb ESTIMATE=global_routing LABEL=estimated DUMP=$(HOLD_ESTIMATE_DIR)/estimated \
	  openroad -no_init -exit scripts/parasitics_timing.tcl > $(HOLD_ESTIMATE_DIR)/estimated.log 2>&1 \
	  || { tail -5 $(HOLD_ESTIMATE_DIR)/estimated.log; exit 1; }
	python3 scripts/compare_hold_estimate.py $(HOLD_ESTIMATE_DIR)/estimated.hold $(HOLD_ESTIMATE_DIR)/extracted.hold \
	  --pile $(HOLD_ESTIMATE_PILE)
HOLD_ESTIMATE_PILE ?= 5
# the comparison seen to fail: a dump with an unparsed line, and one with an endpoint missing
test-hold-estimate:
	@mkdir -p $(HOLD_ESTIMATE_DIR)
	! python3 scripts/compare_hold_estimate.py tests/cases/hold_estimate/unparsed.hold tests/cases/hold_estimate/extracted.hold
	! python3 scripts/compare_hold_estimate.py tests/cases/hold_estimate/missing.hold tests/cases/hold_estimate/extracted.hold
	python3 scripts/compare_hold_estimate.py tests/cases/hold_estimate/estimated.hold tests/cases/hold_estimate/extracted.hold \
	  --pile 5 | grep -q '^repair margin 5, ECO margin 2: 1 of 2 '
.PHONY: hold-estimate test-hold-estimate
