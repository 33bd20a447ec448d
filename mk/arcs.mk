FLOW ?= build/flow
FLOW_HOME ?= /opt/orfs/flow

# the final layout's cells, from the DEF that the flow writes of final.odb for the GDS
ARCS_NETLIST ?= $(FLOW)/final.def
ARCS_CORNERS := SS TT FF
ARCS_THREADS ?= 4

# one process corner's libraries, as flow/libraries.tcl and flow/corner_libraries.tcl read them;
# SS comes first, as in the flow's two-corner sessions
ARCS_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
arcs_libraries = $(foreach vt,LVT RVT SLVT,\
  $(ARCS_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ARCS_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ARCS_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ARCS_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ARCS_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(ARCS_NLDM)/fakeram_256x64.lib

.PHONY: check-arcs
check-arcs: $(ARCS_NETLIST) scripts/check_corner_arcs.py
	python3 scripts/check_corner_arcs.py --threads $(ARCS_THREADS) \
	  $(foreach corner,$(ARCS_CORNERS),--corner $(corner) $(call arcs_libraries,$(corner))) \
	  --physical 'FILLER*_ASAP7_75t_*' --physical 'TAPCELL*_ASAP7_75t_*' --netlist $(ARCS_NETLIST)
