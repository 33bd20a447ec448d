# hand-off views: the timing views come from the functional constraints without port drivers,
# which write_timing_model would otherwise count into every arc
VIEWS := $(FLOW)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func bist shift
CORNER_SESSION := $(FLOW)/final.odb $(FLOW)/final.spef flow/timing_view.tcl flow/corner_libraries.tcl \
  flow/open_corner.tcl flow/settings.tcl
$(VIEWS)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@
$(VIEWS)/alaotra_btb_%.lib: $(CORNER_SESSION) $(patsubst constraints/%,$(VIEWS)/sdc/%,$(SDC_FILES))
	IN=$(FLOW)/final.odb SPEF=$(FLOW)/final.spef SDC=$(VIEWS)/sdc/alaotra_btb_func.sdc CORNER=$* OUT=$@ \
	  $(OPENROAD) flow/timing_view.tcl > $(VIEWS)/timing_view_$*.log 2>&1 || (tail -20 $(VIEWS)/timing_view_$*.log; false)

# each mode's constraints as written by a slow-corner session, so that the port budgets stand
# against a named register and need no sign-off helper to read
$(VIEWS)/alaotra_btb_%.sdc: $(CORNER_SESSION) $(SDC_FILES)
	@mkdir -p $(@D)
	IN=$(FLOW)/final.odb SPEF=$(FLOW)/final.spef SDC=$(CURDIR)/constraints/alaotra_btb_$*.sdc CORNER=slow OUT=$@ \
	  $(OPENROAD) flow/timing_view.tcl > $(VIEWS)/sdc_$*.log 2>&1 || (tail -20 $(VIEWS)/sdc_$*.log; false)

# the abstract session also writes the final netlist, with and without supply pins
$(VIEWS)/alaotra_btb.lef $(VIEWS)/alaotra_btb.v $(VIEWS)/alaotra_btb_power.v &: $(FLOW)/final.odb flow/abstract.tcl
	@mkdir -p $(@D)
	IN=$< VIEWS=$(VIEWS) $(OPENROAD) flow/abstract.tcl > $(VIEWS)/abstract.log 2>&1 || (tail -20 $(VIEWS)/abstract.log; false)
$(VIEWS)/alaotra_btb.gds: $(FLOW)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# the kit has one set of extraction rules, so each corner's file is a copy of the one extraction
$(VIEWS)/alaotra_btb_%.spef: $(FLOW)/final.spef
	@mkdir -p $(@D)
	cp $< $@

views: $(VIEWS)/alaotra_btb.gds $(VIEWS)/alaotra_btb.lef $(VIEWS)/alaotra_btb.v $(VIEWS)/alaotra_btb_power.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/alaotra_btb_$(corner).lib $(VIEWS)/alaotra_btb_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/alaotra_btb_$(mode).sdc)

# each view read back by its consumer, its ports against the netlist's and the interface's; the views
# are read where they lie and are never rebuilt here, so CHECK_VIEWS can name any folder of them
CHECK_VIEWS ?= $(VIEWS)
CHECK_OUT ?= $(FLOW)/views_check
READ_OPENROAD := FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit -threads 4 scripts/read_view.tcl
READ_STA := FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -exit -threads 4 scripts/read_view.tcl
VIEW_PORTS := python3 scripts/view_ports.py
VIEW_CHECKS := netlist netlist_power linked abstract $(foreach corner,$(VIEW_CORNERS),liberty_$(corner) \
  yosys_$(corner) spef_$(corner)) $(foreach mode,$(VIEW_MODES),sdc_$(mode))

$(CHECK_OUT)/chip_top.v: doc/interface.rst scripts/interface_plan.py scripts/view_ports.py
	@mkdir -p $(@D)
	$(VIEW_PORTS) top $@

# the tools' reads
$(CHECK_OUT)/netlist.log: $(CHECK_OUT)/chip_top.v
	STEP=netlist VIEW=$(CHECK_VIEWS)/alaotra_btb.v $(READ_OPENROAD) > $@.new 2>&1 || (tail -5 $@.new; false)
	mv $@.new $@
$(CHECK_OUT)/netlist_power.log: $(CHECK_OUT)/chip_top.v
	STEP=netlist VIEW=$(CHECK_VIEWS)/alaotra_btb_power.v $(READ_OPENROAD) > $@.new 2>&1 || (tail -5 $@.new; false)
	mv $@.new $@
$(CHECK_OUT)/linked.log: $(CHECK_OUT)/chip_top.v
	STEP=netlist_top VIEW=$(CHECK_VIEWS)/alaotra_btb.v TOP=$< $(READ_OPENROAD) > $@.new 2>&1 || (tail -5 $@.new; false)
	mv $@.new $@
$(CHECK_OUT)/abstract.log: $(CHECK_OUT)/chip_top.v
	STEP=abstract VIEW=$(CHECK_VIEWS)/alaotra_btb.lef TOP=$< $(READ_OPENROAD) > $@.new 2>&1 || (tail -5 $@.new; false)
	mv $@.new $@
$(CHECK_OUT)/liberty_%.log: $(CHECK_OUT)/chip_top.v
	STEP=liberty VIEW=$(CHECK_VIEWS)/alaotra_btb_$*.lib TOP=$< $(READ_STA) > $@.new 2>&1 || (tail -5 $@.new; false)
	mv $@.new $@
YOSYS_VIEW = read_liberty -lib $(CHECK_VIEWS)/alaotra_btb_$*.lib; read_verilog $<; hierarchy -check -top chip_top; \
  synth -top chip_top; write_json $@.new
$(CHECK_OUT)/yosys_%.json: $(CHECK_OUT)/chip_top.v
	yosys -q -l $(CHECK_OUT)/yosys_$*.log -p '$(YOSYS_VIEW)' > /dev/null || (tail -5 $(CHECK_OUT)/yosys_$*.log; false)
	mv $@.new $@
$(CHECK_OUT)/spef_%.log: $(CHECK_OUT)/chip_top.v
	STEP=spef VIEW=$(CHECK_VIEWS)/alaotra_btb_$*.spef NETLIST=$(CHECK_VIEWS)/alaotra_btb.v CORNER=$* $(READ_STA) \
	  > $@.new 2>&1 || (tail -5 $@.new; false)
	mv $@.new $@
$(CHECK_OUT)/sdc_%.log: $(CHECK_OUT)/chip_top.v
	STEP=sdc VIEW=$(CHECK_VIEWS)/alaotra_btb_$*.sdc NETLIST=$(CHECK_VIEWS)/alaotra_btb.v $(READ_STA) \
	  > $@.new 2>&1 || (tail -5 $@.new; false)
	mv $@.new $@

# the comparisons
$(CHECK_OUT)/netlist.ok: $(CHECK_OUT)/netlist.log
	$(VIEW_PORTS) netlist $< && touch $@
$(CHECK_OUT)/netlist_power.ok: $(CHECK_OUT)/netlist_power.log $(CHECK_OUT)/netlist.log
	$(VIEW_PORTS) netlist $< --netlist $(CHECK_OUT)/netlist.log && touch $@
$(CHECK_OUT)/linked.ok: $(CHECK_OUT)/linked.log $(CHECK_OUT)/netlist.log
	$(VIEW_PORTS) linked $< --netlist $(CHECK_OUT)/netlist.log && touch $@
$(CHECK_OUT)/abstract.ok: $(CHECK_OUT)/abstract.log $(CHECK_OUT)/netlist.log
	$(VIEW_PORTS) abstract $< --netlist $(CHECK_OUT)/netlist.log && touch $@
$(CHECK_OUT)/liberty_%.ok: $(CHECK_OUT)/liberty_%.log $(CHECK_OUT)/netlist.log
	$(VIEW_PORTS) liberty $< --netlist $(CHECK_OUT)/netlist.log && touch $@
$(CHECK_OUT)/yosys_%.ok: $(CHECK_OUT)/yosys_%.json $(CHECK_OUT)/netlist.log
	$(VIEW_PORTS) yosys $< --netlist $(CHECK_OUT)/netlist.log && touch $@
$(CHECK_OUT)/spef_%.ok: $(CHECK_OUT)/spef_%.log $(CHECK_OUT)/netlist.log
	$(VIEW_PORTS) spef $(CHECK_VIEWS)/alaotra_btb_$*.spef $< --netlist $(CHECK_OUT)/netlist.log && touch $@
$(CHECK_OUT)/sdc_%.ok: $(CHECK_OUT)/sdc_%.log
	$(VIEW_PORTS) sdc $< && touch $@

# every read runs afresh, and one that fails does not stop the others; the reads' own logs are kept
.SECONDARY: $(foreach check,$(VIEW_CHECKS),$(CHECK_OUT)/$(check).log) \
  $(foreach corner,$(VIEW_CORNERS),$(CHECK_OUT)/yosys_$(corner).json)
check-views:
	rm -rf $(CHECK_OUT)
	$(MAKE) -k $(foreach check,$(VIEW_CHECKS),$(CHECK_OUT)/$(check).ok)

# pin order of the final DEF: the document, and the order against the interface's
PIN_ORDER_DEF ?= $(FLOW)/final.def
pin-order:
	@test -n "$(RUN)" || { echo "RUN must name the run whose DEF is read"; exit 1; }
	python3 scripts/pin_order.py write $(PIN_ORDER_DEF) --run $(RUN) --out doc/pin_order.rst
check-pin-order:
	python3 scripts/pin_order.py check $(PIN_ORDER_DEF)

# the order check on small cases: the good one passes and the bad one must fail
PIN_ORDER_CASES := tests/cases/pin_order
test-pin-order:
	python3 scripts/pin_order.py check $(PIN_ORDER_CASES)/good.def --plan $(PIN_ORDER_CASES)/interface.rst
	! python3 scripts/pin_order.py check $(PIN_ORDER_CASES)/bad.def --plan $(PIN_ORDER_CASES)/interface.rst

.PHONY: views check-views pin-order check-pin-order test-pin-order

# the abstract's check on two bad copies of the real abstract, made here: one pin removed and one
# moved to the top edge; each must fail, naming the pin
test-check-views:
	rm -rf $(CHECK_OUT)/bad_*
	for case in remove:hwdata[5] move:fetch_valid; do \
	  action=$${case%%:*}; pin=$${case#*:}; views=$(CHECK_OUT)/bad_$$action; \
	  mkdir -p $$views/check && ln -sf $(abspath $(CHECK_VIEWS))/* $$views/ && rm $$views/alaotra_btb.lef && \
	  $(VIEW_PORTS) mutate $(CHECK_VIEWS)/alaotra_btb.lef $$views/alaotra_btb.lef $$pin $$action || exit 1; \
	  $(MAKE) -k CHECK_VIEWS=$$views CHECK_OUT=$$views/check $$views/check/abstract.ok > $$views/check.log 2>&1 \
	    && { echo "the abstract without $$pin passed"; exit 1; }; \
	  grep '^FAIL' $$views/check.log | tee /dev/stderr | grep -qF "$$pin" || exit 1; \
	done
.PHONY: test-check-views
