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

# each mode's constraints as written by a session at each corner, so that the port budgets stand
# against a named register and need no sign-off helper to read. Sign-off picks the register nearest
# the mean clock arrival at each corner alone, and the one picked at SS is early at FF, so one file
# resolved at SS read FF hold at the fetch and training inputs 6.5 ps worse than sign-off
VIEW_SDCS := $(foreach bin,$(BINS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(VIEWS)/alaotra_btb_$(bin)_$(mode)_$(corner).sdc)))
# each speed bin's constraints carry that bin's core period (bin, mode and corner from the name)
view_word = $(word $(1),$(subst _, ,$(2)))
$(VIEW_SDCS): $(VIEWS)/alaotra_btb_%.sdc: $(CORNER_SESSION) $(SDC_FILES)
	@mkdir -p $(@D)
	IN=$(FLOW)/final.odb SPEF=$(FLOW)/final.spef SDC=$(CURDIR)/constraints/alaotra_btb_$(call view_word,2,$*).sdc \
	  CORNER=$(call view_word,3,$*) OUT=$@ CORE_PERIOD_PS=$(PERIOD_PS_$(call view_word,1,$*)) \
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
  $(VIEW_SDCS)

# each view read back by its consumer, its ports against the netlist's and the interface's; the views
# are read where they lie and are never rebuilt here, so CHECK_VIEWS can name any folder of them
CHECK_VIEWS ?= $(VIEWS)
CHECK_OUT ?= $(FLOW)/views_check
READ_OPENROAD := FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit -threads 4 scripts/read_view.tcl
READ_STA := FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -exit -threads 4 scripts/read_view.tcl
VIEW_PORTS := python3 scripts/view_ports.py
VIEW_CHECKS := netlist netlist_power linked abstract $(foreach corner,$(VIEW_CORNERS),liberty_$(corner) \
  yosys_$(corner) spef_$(corner)) $(foreach bin,$(BINS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  sdc_$(bin)_$(mode)_$(corner))))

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
# a functional or BIST constraint file must give clk its bin's period; shift runs at the tester's
$(CHECK_OUT)/sdc_%.ok: $(CHECK_OUT)/sdc_%.log
	$(VIEW_PORTS) sdc $< $(if $(filter shift,$(call view_word,2,$*)),,--clock-period clk=$(PERIOD_PS_$(call view_word,1,$*))) \
	  && touch $@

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

# the worst port setup and hold of each port group, timed on the final layout with the mode's own
# constraints as sign-off times them, and on the delivered netlist, SPEF and SDC of that mode and
# corner, in each speed bin at its own period; one corner a session, and the two must agree within 1 ps
HANDOFF_OUT ?= $(FLOW)/handoff_timing
PORT_TIMING := FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow THREADS=4 openroad -no_init -exit scripts/port_timing.tcl
COMPARE_PORT_TIMING := python3 scripts/compare_port_timing.py
HANDOFF_CASES := $(foreach bin,$(BINS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(bin)_$(mode)_$(corner))))

$(HANDOFF_OUT)/design_%.tsv:
	@mkdir -p $(@D)
	STEP=design IN=$(FLOW)/final.odb SPEF=$(FLOW)/final.spef CORE_PERIOD_PS=$(PERIOD_PS_$(call view_word,1,$*)) \
	  SDC=$(CURDIR)/constraints/alaotra_btb_$(call view_word,2,$*).sdc CORNER=$(call view_word,3,$*) OUT=$@ \
	  $(PORT_TIMING) > $(@:.tsv=.log) 2>&1 || (tail -5 $(@:.tsv=.log); false)
$(HANDOFF_OUT)/view_%.tsv:
	@mkdir -p $(@D)
	STEP=view NETLIST=$(CHECK_VIEWS)/alaotra_btb.v SPEF=$(CHECK_VIEWS)/alaotra_btb_$(call view_word,3,$*).spef \
	  SDC=$(CHECK_VIEWS)/alaotra_btb_$*.sdc CORNER=$(call view_word,3,$*) OUT=$@ \
	  $(PORT_TIMING) > $(@:.tsv=.log) 2>&1 || (tail -5 $(@:.tsv=.log); false)
$(HANDOFF_OUT)/%.ok: $(HANDOFF_OUT)/design_%.tsv $(HANDOFF_OUT)/view_%.tsv
	$(COMPARE_PORT_TIMING) $^ > $(@:.ok=.txt) 2>&1; status=$$?; \
	  grep -E '^(FAIL|ERROR|port timing)' $(@:.ok=.txt) | sed 's/^/$* /'; test $$status -eq 0
	touch $@

# every session runs afresh, three at a time, and one that fails does not stop the others
.SECONDARY: $(foreach case,$(HANDOFF_CASES),$(HANDOFF_OUT)/design_$(case).tsv $(HANDOFF_OUT)/view_$(case).tsv)
check-handoff-timing:
	rm -rf $(HANDOFF_OUT)
	$(MAKE) -k -j3 $(foreach case,$(HANDOFF_CASES),$(HANDOFF_OUT)/$(case).ok)

# the comparison seen to fail: the design at FF against the functional SDC resolved at SS and timed
# at FF, whose input hold reads worse than sign-off's (exit 1), and against a table with one slack
# cut off (exit 2)
HANDOFF_TEST := $(FLOW)/handoff_timing_test
test-handoff-timing:
	rm -rf $(HANDOFF_TEST)
	mkdir -p $(HANDOFF_TEST)
	STEP=design IN=$(FLOW)/final.odb SPEF=$(FLOW)/final.spef SDC=$(CURDIR)/constraints/alaotra_btb_func.sdc \
	  CORNER=fast OUT=$(HANDOFF_TEST)/design.tsv $(PORT_TIMING) > $(HANDOFF_TEST)/design.log 2>&1
	STEP=view NETLIST=$(CHECK_VIEWS)/alaotra_btb.v SPEF=$(CHECK_VIEWS)/alaotra_btb_fast.spef \
	  SDC=$(CHECK_VIEWS)/alaotra_btb_performance_func_slow.sdc CORNER=fast OUT=$(HANDOFF_TEST)/view.tsv \
	  $(PORT_TIMING) > $(HANDOFF_TEST)/view.log 2>&1
	$(COMPARE_PORT_TIMING) $(HANDOFF_TEST)/design.tsv $(HANDOFF_TEST)/view.tsv > $(HANDOFF_TEST)/resolved_at_slow.txt; \
	  test $$? -eq 1
	grep '^FAIL fetch_inputs hold' $(HANDOFF_TEST)/resolved_at_slow.txt
	sed '3s/\t[^\t]*$$//' $(HANDOFF_TEST)/view.tsv > $(HANDOFF_TEST)/cut.tsv
	$(COMPARE_PORT_TIMING) $(HANDOFF_TEST)/design.tsv $(HANDOFF_TEST)/cut.tsv; test $$? -eq 2
.PHONY: check-handoff-timing test-handoff-timing
