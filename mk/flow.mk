FLOW_HOME ?= /opt/orfs/flow
THREADS := 8
FLOW := build/flow
RTL_FILES := $(sort $(wildcard rtl/*.sv))

# the platform's own list, with DFFHQx4 added, since it has no scan twin; synthesis maps to LVT
# and RVT only, and timing repair brings in SLVT where a path needs it
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_ROOT=$(CURDIR) \
  WORK_HOME=$(CURDIR)/$(FLOW)/orfs RTL_FILES="$(addprefix $(CURDIR)/,$(RTL_FILES))" NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(SYNTH_DONT_USE)"
ORFS_RESULTS := $(FLOW)/orfs/results/asap7/alaotra_btb/base
ORFS_REPORTS := $(FLOW)/orfs/reports/asap7/alaotra_btb/base
OPENROAD := FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow THREADS=$(THREADS) openroad -no_init -exit
FLOW_SDC := $(CURDIR)/constraints/alaotra_btb.sdc
TCL_COMMON := flow/libraries.tcl flow/settings.tcl

# A stage runs again only when the content of its inputs changes: each stage's .inputs file holds
# their digests and is rewritten only when one of them differs.
define content
$(FLOW)/$(1).inputs: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE synth floorplan gpl place check-floorplan check-slvt
FORCE:

# synthesis in ORFS
$(eval $(call content,synth,$(RTL_FILES) flow/config.mk constraints/alaotra_btb.sdc,$(SYNTH_DONT_USE)))
$(FLOW)/synth.v: $(FLOW)/synth.inputs
	$(ORFS) clean_synth
	$(ORFS) synth > $(FLOW)/synth.log 2>&1 || (tail -20 $(FLOW)/synth.log; false)
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
synth: $(FLOW)/synth.v

# floorplan, scan flops and power grid
$(eval $(call content,floorplan,$(FLOW)/synth.v flow/floorplan.tcl $(TCL_COMMON) constraints/alaotra_btb.sdc))
$(FLOW)/floorplan.odb: $(FLOW)/floorplan.inputs
	NETLIST=$(FLOW)/synth.v SDC=$(FLOW_SDC) OUT=$@ $(OPENROAD) flow/floorplan.tcl > $(FLOW)/floorplan.log 2>&1 \
	  || (tail -20 $(FLOW)/floorplan.log; false)

$(eval $(call content,scan,$(FLOW)/floorplan.odb flow/scan.tcl))
$(FLOW)/scan.odb: $(FLOW)/scan.inputs
	IN=$(FLOW)/floorplan.odb OUT=$@ $(OPENROAD) flow/scan.tcl > $(FLOW)/scan.log 2>&1 \
	  || (tail -20 $(FLOW)/scan.log; false)

$(eval $(call content,grid,$(FLOW)/scan.odb flow/grid.tcl))
$(FLOW)/grid.odb: $(FLOW)/grid.inputs
	IN=$(FLOW)/scan.odb OUT=$@ $(OPENROAD) flow/grid.tcl > $(FLOW)/grid.log 2>&1 \
	  || (tail -20 $(FLOW)/grid.log; false)
floorplan: $(FLOW)/grid.odb

# global placement and scan stitching
$(eval $(call content,gpl,$(FLOW)/grid.odb flow/gpl.tcl flow/stitch.tcl $(TCL_COMMON) constraints/alaotra_btb.sdc))
$(FLOW)/gpl.odb: $(FLOW)/gpl.inputs
	IN=$(FLOW)/grid.odb SDC=$(FLOW_SDC) OUT=$@ $(OPENROAD) flow/gpl.tcl > $(FLOW)/gpl.log 2>&1 \
	  || (tail -20 $(FLOW)/gpl.log; false)
gpl: $(FLOW)/gpl.odb

# timing repair and detailed placement
$(eval $(call content,place,$(FLOW)/gpl.odb flow/place.tcl $(TCL_COMMON) constraints/alaotra_btb.sdc))
$(FLOW)/place.odb: $(FLOW)/place.inputs
	IN=$(FLOW)/gpl.odb SDC=$(FLOW_SDC) OUT=$@ $(OPENROAD) flow/place.tcl > $(FLOW)/place.log 2>&1 \
	  || (tail -20 $(FLOW)/place.log; false)

MODES := func bist
$(foreach mode,$(MODES),$(eval $(call content,place_$(mode),$(FLOW)/place.odb flow/report.tcl $(TCL_COMMON) \
  constraints/alaotra_btb.sdc constraints/alaotra_btb_$(mode).sdc)))
$(FLOW)/place_%.rpt: $(FLOW)/place_%.inputs
	IN=$(FLOW)/place.odb SDC=$(CURDIR)/constraints/alaotra_btb_$*.sdc MODE=$* $(OPENROAD) flow/report.tcl > $@ 2>&1 \
	  || (tail -20 $@; false)

$(eval $(call content,place_route,$(FLOW)/place.odb flow/congestion.tcl $(TCL_COMMON)))
$(FLOW)/place_route.rpt: $(FLOW)/place_route.inputs
	IN=$(FLOW)/place.odb SDC=$(FLOW_SDC) OUT=$(FLOW)/place_congestion.rpt $(OPENROAD) flow/congestion.tcl > $@ 2>&1 \
	  || (tail -20 $@; false)

$(FLOW)/place.def: $(FLOW)/place.odb
	IN=$< OUT=$@ $(OPENROAD) flow/write_def.tcl > /dev/null
$(FLOW)/place.png: $(FLOW)/place.def flow/layout_image.py
	FLOW_HOME=$(FLOW_HOME) klayout -zz -rd layout_def=$< -rd image=$@ -r flow/layout_image.py

place: $(FLOW)/place.odb $(foreach mode,$(MODES),$(FLOW)/place_$(mode).rpt) $(FLOW)/place_route.rpt $(FLOW)/place.png

# the project's own floorplan, scan and threshold checks
CHECK_ODB ?= $(FLOW)/gpl.odb
check-floorplan: $(CHECK_ODB)
	openroad -no_init -exit -python scripts/check_floorplan.py $(CHECK_ODB)
check-slvt: $(FLOW)/place.odb
	openroad -no_init -exit -python scripts/check_slvt.py $(FLOW)/place.odb

clean::
	rm -rf $(FLOW)
