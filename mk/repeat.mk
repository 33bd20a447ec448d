# Repeat test: each stage runs twice from the build's own saved input, at the build's thread count,
# into a folder of its own, and the two outputs are compared by content (scripts/db_content.py:
# netlist, placement, wires and global-route guides; not bytes or dates). A stage that gives two
# different databases from one input fails the test. REPEAT_FROM names the build folder whose
# saved databases are the inputs, REPEAT_STAGES the stages; the default is the stages up to global
# route, which take minutes each (the routes take an hour and more, and are left to full builds).
# Synthesis runs from the sources, not from a saved input.
REPEAT_FROM ?= $(FLOW)
REPEAT := build/repeat
REPEAT_STAGES ?= synth floorplan scan grid gpl place cts grt
repeat_input_floorplan := synth.v
repeat_input_scan := floorplan.odb
repeat_input_grid := scan.odb
repeat_input_gpl := grid.odb
repeat_input_place := gpl.odb
repeat_input_cts := place.odb
repeat_input_grt := cts.odb

# one run of a stage: $(1) stage, $(2) run number
define repeat_run
$(REPEAT)/$(1)_$(2).odb: $(REPEAT_FROM)/$(repeat_input_$(1)) $(wildcard flow/*.tcl) $(SDC_FILES)
	@mkdir -p $(REPEAT)/$(1)_$(2)
	IN=$(REPEAT_FROM)/$(repeat_input_$(1)) NETLIST=$(REPEAT_FROM)/$(repeat_input_$(1)) SDC=$(FLOW_SDC) \
	  OUT=$$@ REPORTS=$(CURDIR)/$(REPEAT)/$(1)_$(2) $(OPENROAD) flow/$(1).tcl > $(REPEAT)/$(1)_$(2).log 2>&1 \
	  || (tail -20 $(REPEAT)/$(1)_$(2).log; false)
endef
$(foreach stage,$(filter-out synth,$(REPEAT_STAGES)),$(eval $(call repeat_run,$(stage),1))$(eval $(call repeat_run,$(stage),2)))

# synthesis twice in work folders of its own; the netlists are compared without their source
# attributes, which name the checkout's path
define repeat_synth
$(REPEAT)/synth_$(1).v: $(RTL_FILES) flow/config.mk constraints/alaotra_btb.sdc
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_ROOT=$(CURDIR) \
	  WORK_HOME=$(CURDIR)/$(REPEAT)/synth_$(1) RTL_FILES="$(addprefix $(CURDIR)/,$(RTL_FILES))" NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" ABC_CLOCK_PERIOD_IN_PS=$(CORE_PERIOD_PS) synth > $(REPEAT)/synth_$(1).log 2>&1 || (tail -20 $(REPEAT)/synth_$(1).log; false)
	cp $(REPEAT)/synth_$(1)/results/asap7/alaotra_btb/base/1_2_yosys.v $$@
endef
$(eval $(call repeat_synth,1))$(eval $(call repeat_synth,2))
$(REPEAT)/synth.rpt: $(REPEAT)/synth_1.v $(REPEAT)/synth_2.v
	grep -v 'src = ' $(REPEAT)/synth_1.v > $(REPEAT)/synth_1.text
	grep -v 'src = ' $(REPEAT)/synth_2.v > $(REPEAT)/synth_2.text
	{ echo "A $(REPEAT)/synth_1.v"; echo "B $(REPEAT)/synth_2.v"; \
	  if cmp -s $(REPEAT)/synth_1.text $(REPEAT)/synth_2.text; then echo "netlist-content: SAME"; \
	  else echo "netlist-content: DIFFERENT"; fi; } > $@.log
	cat $@.log; grep -q SAME $@.log && cp $@.log $@

$(REPEAT)/%.rpt: $(REPEAT)/%_1.odb $(REPEAT)/%_2.odb scripts/db_content.py
	openroad -no_init -exit -python scripts/db_content.py $(REPEAT)/$*_1.odb $(REPEAT)/$*_2.odb $@.new \
	  > /dev/null; status=$$?; mv $@.new $@.log; cat $@.log; [ $$status -eq 0 ] && cp $@.log $@

# every stage is tested, and the target fails at the end if any stage differs
repeat-test:
	status=0; for stage in $(REPEAT_STAGES); do \
	  $(MAKE) --no-print-directory $(REPEAT)/$$stage.rpt || status=1; done; exit $$status

# the comparison itself, seen to fail: a database against one with a single cell moved by one site
test-db-content: $(FLOW)/gpl.odb
	@mkdir -p $(REPEAT)
	openroad -no_init -exit -python tests/cases/db_content/move_one.py $(FLOW)/gpl.odb $(REPEAT)/moved.odb
	openroad -no_init -exit -python scripts/db_content.py $(FLOW)/gpl.odb $(FLOW)/gpl.odb
	openroad -no_init -exit -python scripts/db_content.py $(FLOW)/gpl.odb $(REPEAT)/moved.odb; test $$? -eq 1
	openroad -no_init -exit -python scripts/db_content.py $(FLOW)/gpl.odb $(REPEAT)/missing.odb; test $$? -eq 2

clean::
	rm -rf $(REPEAT)

.PHONY: repeat-test test-db-content
