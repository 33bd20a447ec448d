# scan shift simulation of the stitched netlist; SCAN_ODB selects another placed database
SCAN_ODB ?= $(FLOW)/place.odb
SCAN_DIR := build/scan
SCAN_SIMULATOR ?= icarus

.PHONY: scan-sim

scan-sim: $(SCAN_ODB)
	@mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/alaotra_btb.v
	IN=$(SCAN_ODB) OUT=$(SCAN_DIR)/alaotra_btb.v openroad -no_init -exit scripts/scan_shift.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }
	FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_shift.py $(SCAN_DIR)/alaotra_btb.v --out $(SCAN_DIR)/shift \
	  --simulator $(SCAN_SIMULATOR)

clean::
	rm -rf $(SCAN_DIR)
