FLOW_HOME ?= /opt/orfs/flow
THREADS := 8
FLOW := build/flow

# The speed bins, one layout for both: the performance bin runs the core clock at 937 ps and the
# efficiency bin at 1072 ps (the requirements' 933 MHz). The flow builds and repairs at the faster
# bin's period; sign-off judges the final layout at each bin's period. The constraints read the period
# from CORE_PERIOD_PS and have no default for it.
BINS := performance efficiency
PERIOD_PS_performance := 937
PERIOD_PS_efficiency := 1072
SIGNOFF_CONFIG_performance := signoff/alaotra_btb.toml
SIGNOFF_CONFIG_efficiency := signoff/alaotra_btb_efficiency.toml
CORE_PERIOD_PS := $(PERIOD_PS_performance)
export CORE_PERIOD_PS
RTL_FILES := $(sort $(wildcard rtl/*.sv))

# the platform's own list, with DFFHQx4 added, since it has no scan twin; synthesis maps to LVT
# and RVT only, and timing repair brings in SLVT where a path needs it. The RVT XOR and XNOR cells
# carry an extra arc at FF that the flow's two-corner sessions drop and sign-off times, up to 6 ps
# of hold apart (run corner_arcs), so the flow uses their LVT twins
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_ROOT=$(CURDIR) \
  WORK_HOME=$(CURDIR)/$(FLOW)/orfs RTL_FILES="$(addprefix $(CURDIR)/,$(RTL_FILES))" NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(SYNTH_DONT_USE)" ABC_CLOCK_PERIOD_IN_PS=$(CORE_PERIOD_PS)
ORFS_RESULTS := $(FLOW)/orfs/results/asap7/alaotra_btb/base
ORFS_REPORTS := $(FLOW)/orfs/reports/asap7/alaotra_btb/base
REPAIR_TNS ?= 100
OPENROAD := FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow THREADS=$(THREADS) REPAIR_TNS=$(REPAIR_TNS) \
  openroad -no_init -exit
FLOW_SDC := $(CURDIR)/constraints/alaotra_btb_flow.sdc
TCL_COMMON := flow/libraries.tcl flow/settings.tcl flow/layer_rc.tcl

# A stage runs again only when the content of its inputs changes: each stage's .inputs file holds
# their digests and is rewritten only when one of them differs.
define content
$(FLOW)/$(1).inputs: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; echo 'core period $(CORE_PERIOD_PS) ps'; } > $$@.new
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
$(eval $(call content,floorplan,$(FLOW)/synth.v flow/floorplan.tcl $(TCL_COMMON) constraints/alaotra_btb.sdc constraints/alaotra_btb_flow.sdc))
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
$(eval $(call content,gpl,$(FLOW)/grid.odb flow/gpl.tcl flow/stitch.tcl $(TCL_COMMON) constraints/alaotra_btb.sdc constraints/alaotra_btb_flow.sdc))
$(FLOW)/gpl.odb: $(FLOW)/gpl.inputs
	IN=$(FLOW)/grid.odb SDC=$(FLOW_SDC) OUT=$@ $(OPENROAD) flow/gpl.tcl > $(FLOW)/gpl.log 2>&1 \
	  || (tail -20 $(FLOW)/gpl.log; false)
gpl: $(FLOW)/gpl.odb

# timing repair and detailed placement
$(eval $(call content,place,$(FLOW)/gpl.odb flow/place.tcl $(TCL_COMMON) constraints/alaotra_btb.sdc constraints/alaotra_btb_flow.sdc))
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

# the grid check seen to fail: the upper arm's extra M8 pairs cut back to int(half / 21.6), four, which
# leave the top macro row's upper part on the stock pitch
GRID_TEST := $(FLOW)/grid_test
test-grid-check: $(FLOW)/scan.odb
	@mkdir -p $(GRID_TEST)
	sed 's|^set arm_straps .*|set arm_straps [expr {int($$half / 21.6)}]|' flow/grid.tcl > $(GRID_TEST)/grid.tcl
	grep -q 'int($$half / 21.6)' $(GRID_TEST)/grid.tcl
	IN=$(FLOW)/scan.odb OUT=$(GRID_TEST)/grid.odb $(OPENROAD) $(GRID_TEST)/grid.tcl > $(GRID_TEST)/grid.log 2>&1 \
	  || (tail -20 $(GRID_TEST)/grid.log; false)
	! openroad -no_init -exit -python scripts/check_floorplan.py $(GRID_TEST)/grid.odb > $(GRID_TEST)/check.log 2>&1
	grep "the arm's grid is not doubled there" $(GRID_TEST)/check.log
	@echo "the grid check fails on the upper arm with four extra M8 pairs"
.PHONY: test-grid-check

clean::
	rm -rf $(FLOW)

# clock tree, with timing repair against the propagated tree
POST_CTS_TCL := $(TCL_COMMON) flow/clock_settings.tcl flow/figures.tcl
$(eval $(call content,cts,$(FLOW)/place.odb flow/cts.tcl flow/clock_balance.tcl flow/restitch.tcl $(POST_CTS_TCL) constraints/alaotra_btb.sdc constraints/alaotra_btb_flow.sdc,$(REPAIR_TNS)))
$(FLOW)/cts.odb: $(FLOW)/cts.inputs
	IN=$(FLOW)/place.odb SDC=$(FLOW_SDC) OUT=$@ PRE_REPAIR=$(FLOW)/cts_tree.odb $(OPENROAD) flow/cts.tcl > $(FLOW)/cts.log 2>&1 \
	  || (tail -20 $(FLOW)/cts.log; false)
cts: $(FLOW)/cts.odb

# global route with repair, then detailed route and fill
$(eval $(call content,grt,$(FLOW)/cts.odb flow/grt.tcl $(POST_CTS_TCL) constraints/alaotra_btb.sdc constraints/alaotra_btb_flow.sdc,$(REPAIR_TNS)))
$(FLOW)/grt.odb: $(FLOW)/grt.inputs
	IN=$(FLOW)/cts.odb SDC=$(FLOW_SDC) OUT=$@ REPORTS=$(FLOW) $(OPENROAD) flow/grt.tcl > $(FLOW)/grt.log 2>&1 \
	  || (tail -20 $(FLOW)/grt.log; false)
grt: $(FLOW)/grt.odb

$(eval $(call content,route,$(FLOW)/grt.odb flow/drt.tcl))
$(FLOW)/route.odb: $(FLOW)/route.inputs
	IN=$(FLOW)/grt.odb OUT=$@ REPORTS=$(FLOW) $(OPENROAD) flow/drt.tcl > $(FLOW)/route.log 2>&1 \
	  || (tail -20 $(FLOW)/route.log; false)

$(eval $(call content,fill,$(FLOW)/route.odb flow/fill.tcl flow/fillers.tcl))
$(FLOW)/fill.odb: $(FLOW)/fill.inputs
	IN=$(FLOW)/route.odb OUT=$@ $(OPENROAD) flow/fill.tcl > $(FLOW)/fill.log 2>&1 \
	  || (tail -20 $(FLOW)/fill.log; false)
route: $(FLOW)/fill.odb

# parasitics of a routed database, in a session that writes no database
$(FLOW)/%.spef: $(FLOW)/%.odb flow/extract.tcl
	IN=$< OUT=$@ $(OPENROAD) flow/extract.tcl > $(FLOW)/$*_extract.log 2>&1 \
	  || (tail -20 $(FLOW)/$*_extract.log; false)

# ECO on the routed database for the last violations
$(eval $(call content,eco,$(FLOW)/fill.odb $(FLOW)/fill.spef flow/eco.tcl flow/eco_route.tcl scripts/eco_access.py flow/fillers.tcl flow/latch.tcl flow/clock_balance.tcl $(POST_CTS_TCL) constraints/alaotra_btb.sdc constraints/alaotra_btb_flow.sdc,$(REPAIR_TNS)))
$(FLOW)/eco.odb: $(FLOW)/eco.inputs
	IN=$(FLOW)/fill.odb SPEF=$(FLOW)/fill.spef SDC=$(FLOW_SDC) OUT=$@ REPORTS=$(FLOW) $(OPENROAD) flow/eco.tcl \
	  > $(FLOW)/eco.log 2>&1 || (tail -20 $(FLOW)/eco.log; false)
eco: $(FLOW)/eco.odb

# the ECO's access check, seen to fail: a routed database given a kept wire end on a scan pin's M2
# shape, with a worker edge through it, must be named (exit 1, not 2 for a database it cannot read)
test-eco-access:
	openroad -no_init -exit -python tests/cases/eco_access/split_end.py $(FLOW)/fill.odb $(FLOW)/split_end.odb
	openroad -no_init -exit -python scripts/eco_access.py $(FLOW)/split_end.odb; test $$? -eq 1
	openroad -no_init -exit -python scripts/eco_access.py $(FLOW)/missing.odb; test $$? -eq 2
.PHONY: test-eco-access

# threshold swaps after the ECO, with the wires as routed: first for the hold misses in func at the
# fast corner, then for the clock tree's slew and skew at the slow corner (flow/patch_clock.tcl), then
# for the setup and slew misses, one mode at a time at the slow corner, as sign-off times them
PATCH_MODES := func bist
$(eval $(call content,patch,$(FLOW)/eco.odb $(FLOW)/eco.spef flow/patch.tcl flow/patch_hold.tcl flow/patch_clock.tcl \
  flow/hold_guard.tcl flow/corner_libraries.tcl flow/open_corner.tcl $(POST_CTS_TCL) constraints/alaotra_btb.sdc \
  constraints/alaotra_btb_flow.sdc $(foreach mode,$(PATCH_MODES),constraints/alaotra_btb_$(mode).sdc)))
$(FLOW)/final.odb: $(FLOW)/patch.inputs
	IN=$(FLOW)/eco.odb SPEF=$(FLOW)/eco.spef SDC=$(FLOW_SDC) CORNER=fast OUT=$(FLOW)/patch_guard.txt \
	  $(OPENROAD) flow/hold_guard.tcl > $(FLOW)/patch_guard.log 2>&1 || { tail -20 $(FLOW)/patch_guard.log; exit 1; }
	grep '^hold guard' $(FLOW)/patch_guard.log
	IN=$(FLOW)/eco.odb SPEF=$(FLOW)/eco.spef SDC=$(CURDIR)/constraints/alaotra_btb_func.sdc MODE=func CORNER=fast \
	  OUT=$(FLOW)/patch_hold.odb $(OPENROAD) flow/patch_hold.tcl > $(FLOW)/patch_hold.log 2>&1 \
	  || { tail -20 $(FLOW)/patch_hold.log; exit 1; }
	grep '^patch hold' $(FLOW)/patch_hold.log
	IN=$(FLOW)/patch_hold.odb SPEF=$(FLOW)/eco.spef SDC=$(CURDIR)/constraints/alaotra_btb_func.sdc MODE=func CORNER=slow \
	  GUARD=$(FLOW)/patch_guard.txt OUT=$(FLOW)/patch_clock.odb $(OPENROAD) flow/patch_clock.tcl > $(FLOW)/patch_clock.log 2>&1 \
	  || { tail -20 $(FLOW)/patch_clock.log; exit 1; }
	grep '^patch clock' $(FLOW)/patch_clock.log
	in=$(FLOW)/patch_clock.odb; for mode in $(PATCH_MODES); do \
	  IN=$$in SPEF=$(FLOW)/eco.spef SDC=$(CURDIR)/constraints/alaotra_btb_$$mode.sdc MODE=$$mode CORNER=slow \
	    GUARD=$(FLOW)/patch_guard.txt OUT=$(FLOW)/patch_$$mode.odb $(OPENROAD) flow/patch.tcl > $(FLOW)/patch_$$mode.log 2>&1 \
	    || { tail -20 $(FLOW)/patch_$$mode.log; exit 1; }; \
	  grep '^patch' $(FLOW)/patch_$$mode.log; in=$(FLOW)/patch_$$mode.odb; \
	done; \
	cp $$in $@
patch: $(FLOW)/final.odb

# final reports by mode and corner, one corner a session, on extracted parasitics
FINAL_MODES := func bist shift
FINAL_CORNERS := slow fast
FINAL_REPORTS := $(foreach mode,$(FINAL_MODES),$(foreach corner,$(FINAL_CORNERS),$(FLOW)/final_$(mode)_$(corner).rpt))
$(foreach mode,$(FINAL_MODES),$(foreach corner,$(FINAL_CORNERS),$(eval $(call content,final_$(mode)_$(corner),\
  $(FLOW)/final.odb $(FLOW)/final.spef flow/final_report.tcl flow/corner_libraries.tcl flow/open_corner.tcl $(TCL_COMMON) \
  constraints/alaotra_btb.sdc constraints/alaotra_btb_$(mode).sdc))))
$(FLOW)/final_%.rpt: $(FLOW)/final_%.inputs
	IN=$(FLOW)/final.odb SPEF=$(FLOW)/final.spef SDC=$(CURDIR)/constraints/alaotra_btb_$(word 1,$(subst _, ,$*)).sdc \
	  MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) flow/final_report.tcl > $@ 2>&1 || (tail -20 $@; false)
	@grep '^final' $@

# GDS with the platform's layer map, the cells kept as instances
$(FLOW)/final.def $(FLOW)/fill.def: $(FLOW)/%.def: $(FLOW)/%.odb
	IN=$< OUT=$@ $(OPENROAD) flow/write_def.tcl > /dev/null
$(FLOW)/%.gds: $(FLOW)/%.def flow/stream.py
	FLOW_HOME=$(FLOW_HOME) klayout -zz -rd layout_def=$< -rd layout_gds=$@ -rd top=alaotra_btb -r flow/stream.py \
	  > $(FLOW)/$*_stream.log 2>&1 || (tail -20 $(FLOW)/$*_stream.log; false)
$(FLOW)/final.png: $(FLOW)/final.def flow/layout_image.py
	FLOW_HOME=$(FLOW_HOME) klayout -zz -rd layout_def=$< -rd image=$@ -r flow/layout_image.py

gds: $(FLOW)/final.gds
final: $(FLOW)/final.gds $(FINAL_REPORTS) $(FLOW)/final.png

.PHONY: cts grt route eco patch gds final

SDC_FILES := $(wildcard constraints/*.sdc)

# feed points of the grid under the bumps, for the drop analysis; the file is committed
bumps: $(FLOW)/grid.odb scripts/bumps.py
	openroad -no_init -exit -python scripts/bumps.py $(FLOW)/grid.odb signoff/bumps.toml
.PHONY: bumps

# clock skew, insertion delay and clock-path slew of the final layout, by mode and corner
CHECK_CORNERS := slow typical fast
CLOCK_CHECKS := $(foreach mode,$(FINAL_MODES),$(foreach corner,$(CHECK_CORNERS),$(FLOW)/clocks_$(mode)_$(corner).rpt))
$(FLOW)/clocks_%.rpt: $(FLOW)/final.odb $(FLOW)/final.spef scripts/check_clocks.tcl $(SDC_FILES)
	IN=$(FLOW)/final.odb SPEF=$(FLOW)/final.spef SDC=$(CURDIR)/constraints/alaotra_btb_$(word 1,$(subst _, ,$*)).sdc \
	  MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit scripts/check_clocks.tcl > $@.new 2>&1; status=$$?; mv $@.new $@.log; \
	  grep -E '^(clock|FAIL|check-clocks)' $@.log; [ $$status -eq 0 ] && cp $@.log $@
check-clocks: $(CLOCK_CHECKS)
.PHONY: check-clocks

# the same figures on the tree before routing, at SS in each mode, on the tree stage's placement
# estimate and on global route's; a report for judging a tree, not a check of the final layout
TREE_CLOCKS := $(foreach stage,cts grt,$(foreach mode,$(FINAL_MODES),$(FLOW)/tree_clocks_$(stage)_$(mode).rpt))
$(FLOW)/tree_clocks_%.rpt: scripts/check_clocks.tcl $(SDC_FILES)
	stage=$(word 1,$(subst _, ,$*)); mode=$(word 2,$(subst _, ,$*)); \
	  case $$stage in cts) estimate=placement;; grt) estimate=global_routing;; esac; \
	  IN=$(FLOW)/$$stage.odb SDC=$(CURDIR)/constraints/alaotra_btb_$$mode.sdc MODE=$$mode CORNER=slow \
	  ESTIMATE=$$estimate FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow THREADS=4 REPAIR_TNS=$(REPAIR_TNS) \
	  openroad -no_init -exit scripts/check_clocks.tcl > $@ 2>&1; grep -E '^(clock|FAIL|check-clocks)' $@
tree-clocks:
	rm -f $(TREE_CLOCKS)
	$(MAKE) -k $(TREE_CLOCKS)
.PHONY: tree-clocks

# the whole build to GDS and views, the sign-off command at each bin's period and the project's own
# checks; a failed check does not stop the others, and the target fails at the end.
# SIGNOFF_ARGS=--record writes each bin's figures to runs/signoff.csv under its configuration's name,
# as a change that moves them needs
SIGNOFF_ARGS ?=
signoff: $(FLOW)/synth.v final views
	status=0; \
	$(foreach bin,$(BINS),echo "sign-off, $(bin) bin, $(PERIOD_PS_$(bin)) ps"; \
	  signoff run $(SIGNOFF_CONFIG_$(bin)) -j $(THREADS) -D flow=$(FLOW) $(SIGNOFF_ARGS) || status=1;) \
	$(MAKE) CHECK_ODB=$(FLOW)/final.odb check-floorplan || status=1; \
	openroad -no_init -exit -python scripts/check_slvt.py $(FLOW)/final.odb || status=1; \
	$(MAKE) -k check-clocks || status=1; \
	$(MAKE) SCAN_ODB=$(FLOW)/final.odb scan-sim || status=1; \
	$(MAKE) sim-icarus || status=1; \
	$(MAKE) check-arcs || status=1; \
	$(MAKE) -j4 check-views || status=1; \
	$(MAKE) check-pin-order || status=1; \
	$(MAKE) check-hold-coverage || status=1; \
	$(MAKE) check-handoff-timing || status=1; \
	rm -f $(FLOW)/port_hold_final.tsv; $(MAKE) $(FLOW)/port_hold_final.tsv || status=1; \
	exit $$status
.PHONY: signoff
