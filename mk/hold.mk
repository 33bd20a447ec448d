# The hold endpoints that the flow's repair sees, set beside those that sign-off times: the final
# layout is timed with the flow's constraints at each corner (flow/hold_endpoints.tcl), and every
# endpoint that sign-off times for hold in each mode must be in that table with a slack no better
# than sign-off's by more than 1 ps (scripts/compare_hold.py). Sign-off's tables come from its
# last run of each speed bin's configuration in SIGNOFF_OUTS; the typical corner, where the flow
# repairs nothing, is not compared.
SIGNOFF_OUTS ?= build/signoff/alaotra_btb build/signoff/alaotra_btb_efficiency
HOLD_CORNERS := slow:SS fast:FF
HOLD_TABLES := $(foreach pair,$(HOLD_CORNERS),$(FLOW)/hold_flow_$(word 1,$(subst :, ,$(pair))).tsv)

$(FLOW)/hold_flow_%.tsv: $(FLOW)/final.odb $(FLOW)/final.spef flow/hold_endpoints.tcl flow/open_corner.tcl \
  flow/corner_libraries.tcl $(TCL_COMMON) $(SDC_FILES)
	IN=$(FLOW)/final.odb SPEF=$(FLOW)/final.spef SDC=$(FLOW_SDC) CORNER=$* OUT=$@.new $(OPENROAD) \
	  flow/hold_endpoints.tcl > $(FLOW)/hold_flow_$*.log 2>&1 || (tail -20 $(FLOW)/hold_flow_$*.log; false)
	mv $@.new $@

check-hold-coverage: $(HOLD_TABLES)
	status=0; for pair in $(HOLD_CORNERS); do corner=$${pair%%:*}; signoff_corner=$${pair##*:}; \
	  for out in $(SIGNOFF_OUTS); do for mode in $(FINAL_MODES); do \
	    echo "hold coverage, $$mode at $$signoff_corner, $$out:"; \
	    python3 scripts/compare_hold.py $(FLOW)/hold_flow_$$corner.tsv \
	      $$out/timing/$$mode/$$signoff_corner/sta.tsv || status=1; \
	  done; done; done; exit $$status

# the comparison, seen to fail: an endpoint missing from the flow's table, one that the flow reads
# better than sign-off, and a table that cannot be parsed
HOLD_CASES := tests/cases/compare_hold
test-compare-hold:
	python3 scripts/compare_hold.py $(HOLD_CASES)/flow_ok.tsv $(HOLD_CASES)/signoff.tsv
	! python3 scripts/compare_hold.py $(HOLD_CASES)/flow_missing.tsv $(HOLD_CASES)/signoff.tsv
	! python3 scripts/compare_hold.py $(HOLD_CASES)/flow_better.tsv $(HOLD_CASES)/signoff.tsv
	! python3 scripts/compare_hold.py $(HOLD_CASES)/flow_unparsed.tsv $(HOLD_CASES)/signoff.tsv
	! python3 scripts/compare_hold.py $(HOLD_CASES)/flow_ok.tsv $(HOLD_CASES)/missing.tsv

.PHONY: check-hold-coverage test-compare-hold

# hold buffers of the final layout by the kind of path that needed them
$(FLOW)/hold_buffers.rpt: $(FLOW)/final.odb scripts/hold_buffers.py
	openroad -no_init -exit -python scripts/hold_buffers.py $(FLOW)/final.odb $@.new > /dev/null \
	  || (cat $@.new; false)
	mv $@.new $@; cat $@
hold-buffers: $(FLOW)/hold_buffers.rpt

# the count, seen to fail: a hold buffer that drives nothing, and a database that does not exist
test-hold-buffers:
	openroad -no_init -exit -python tests/cases/hold_buffers/orphan.py $(FLOW)/cts.odb $(FLOW)/orphan.odb
	openroad -no_init -exit -python scripts/hold_buffers.py $(FLOW)/orphan.odb; test $$? -eq 1
	openroad -no_init -exit -python scripts/hold_buffers.py $(FLOW)/missing.odb; test $$? -eq 2

.PHONY: hold-buffers test-hold-buffers

# hold at every scan link at FF, on the tree before its repair (cts_tree.odb) and after it, with the
# placement estimate and the flow's constraints: whether the two registers share a leaf, their clock
# arrivals and the scan input's slack (scripts/scan_links.tcl)
SCAN_LINK_STAGES := cts_tree cts
$(FLOW)/scan_links_%.tsv: $(FLOW)/%.odb scripts/scan_links.tcl
	CORNER=fast IN=$< SDC=$(FLOW_SDC) OUT=$@.new FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow THREADS=4 \
	  openroad -no_init -exit scripts/scan_links.tcl > $(FLOW)/scan_links_$*.log 2>&1 \
	  || (tail -5 $(FLOW)/scan_links_$*.log; false)
	mv $@.new $@
	grep '^scan links' $(FLOW)/scan_links_$*.log
scan-links: $(foreach stage,$(SCAN_LINK_STAGES),$(FLOW)/scan_links_$(stage).tsv)
.PHONY: scan-links

# hold buffers on port inputs at the tree stage and at global route, on their wire estimates, and in the
# final layout, on its extraction, each with the setup slack at SS of the paths through it in func; one
# on a fetch or training input under 20 ps of setup fails. The target binds the final layout, which make
# signoff checks; the tree stage's table comes before the repairs at global route and in the ECO
PORT_HOLD_STAGES := cts grt final
$(FLOW)/port_hold_%.tsv: $(FLOW)/%.odb scripts/port_hold_buffers.tcl $(SDC_FILES)
	parasitics=$$(case $* in cts) echo ESTIMATE=placement;; grt) echo ESTIMATE=global_routing;; \
	  *) echo SPEF=$(FLOW)/$*.spef;; esac); \
	  env $$parasitics IN=$< SDC=$(CURDIR)/constraints/alaotra_btb_func.sdc OUT=$@ FLOW_HOME=$(FLOW_HOME) \
	  FLOW_DIR=$(CURDIR)/flow THREADS=$(THREADS) REPAIR_TNS=$(REPAIR_TNS) \
	  openroad -no_init -exit scripts/port_hold_buffers.tcl > $(FLOW)/port_hold_$*.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|port)' $(FLOW)/port_hold_$*.log; exit $$status
port-hold-buffers:
	rm -f $(foreach stage,$(PORT_HOLD_STAGES),$(FLOW)/port_hold_$(stage).tsv)
	$(MAKE) -k $(foreach stage,$(PORT_HOLD_STAGES),$(FLOW)/port_hold_$(stage).tsv)

# the report, seen to fail: a hold buffer put on the port net of fetch_addr[7], in front of the fetch
# stage's logic, and a database that does not exist. The added net has no route guide, so the case is
# timed on the placement estimate
PORT_HOLD_CASES := tests/cases/port_hold_buffers
test-port-hold-buffers:
	openroad -no_init -exit -python $(PORT_HOLD_CASES)/fetch_port_net.py $(FLOW)/grt.odb $(FLOW)/port_case.odb
	IN=$(FLOW)/port_case.odb SDC=$(CURDIR)/constraints/alaotra_btb_func.sdc ESTIMATE=placement \
	  OUT=$(FLOW)/port_case.tsv FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow THREADS=$(THREADS) REPAIR_TNS=$(REPAIR_TNS) \
	  openroad -no_init -exit scripts/port_hold_buffers.tcl > $(FLOW)/port_case.log 2>&1; test $$? -eq 1
	grep -E '^FAIL hold buffer hold_case_fetch_addr ' $(FLOW)/port_case.log
	IN=$(FLOW)/missing.odb SDC=$(CURDIR)/constraints/alaotra_btb_func.sdc OUT=$(FLOW)/missing.tsv \
	  FLOW_DIR=$(CURDIR)/flow openroad -no_init -exit scripts/port_hold_buffers.tcl; test $$? -eq 2

.PHONY: port-hold-buffers test-port-hold-buffers
