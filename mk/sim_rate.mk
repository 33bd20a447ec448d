# training rate on ten two-block loops whose OTA lookups share one bank. It measures a listed miss and
# fails until the miss is fixed, so it is kept out of sim and ci

RATE_DIR ?= $(SIM_DIR)/rate
RATE_DEPTHS := 8 16 24
RATE_PERIODS := 1.072 0.937
RATE_UNITS := hold drop
RATE_PASSING_DEPTH := 16
RATE_BINARIES = $(foreach depth,$(RATE_DEPTHS),$(RATE_DIR)/ub$(depth)/obj/Valaotra_btb_rate_tb)

.PHONY: sim-rate sim-rate-build

$(RATE_DIR)/ub%/obj/Valaotra_btb_rate_tb: $(SIM_DIR)/fakeram_256x64.v tb/icg_cell_model.sv $(SIM_RTL) tb/alaotra_btb_rate_tb.sv
	mkdir -p $(RATE_DIR)/ub$*
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  --top-module alaotra_btb_rate_tb -GUB_DEPTH=$* -Mdir $(@D) -j 4 \
	  $(SIM_DIR)/fakeram_256x64.v tb/icg_cell_model.sv $(SIM_RTL) tb/alaotra_btb_rate_tb.sv \
	  > $(RATE_DIR)/ub$*/build.log 2>&1 || { tail -40 $(RATE_DIR)/ub$*/build.log; exit 1; }

sim-rate-build: $(RATE_BINARIES)

# the split runs put each loop's two OTA indices in different banks and must pass
sim-rate: $(RATE_BINARIES)
	@failed=0; start=$$(date +%s.%N); \
	runs=""; \
	for depth in $(RATE_DEPTHS); do for period in $(RATE_PERIODS); do for unit in $(RATE_UNITS); do \
	  runs="$$runs $$depth,$$period,$$unit,shared"; done; done; done; \
	for unit in $(RATE_UNITS); do runs="$$runs $(RATE_PASSING_DEPTH),1.072,$$unit,split"; done; \
	for run in $$runs; do \
	  set -- $$(echo "$$run" | tr ',' ' '); depth=$$1; period=$$2; unit=$$3; variant=$$4; \
	  name=ub$${depth}_$${period}_$${unit}_$${variant}; \
	  t0=$$(date +%s.%N); \
	  timeout 60 $(RATE_DIR)/ub$$depth/obj/Valaotra_btb_rate_tb +unit=$$unit +variant=$$variant +period_ns=$$period \
	    > $(RATE_DIR)/$$name.log 2>&1; \
	  t1=$$(date +%s.%N); \
	  if grep -v '^- ' $(RATE_DIR)/$$name.log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(RATE_DIR)/$$name.log; \
	  then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf 'UB_DEPTH %-3s %s ns  unit %-4s  %-6s  %s %6.2f s\n' $$depth $$period $$unit $$variant $$verdict \
	    $$(awk "BEGIN{print $$t1 - $$t0}"); \
	  grep -h '^FIGURE' $(RATE_DIR)/$$name.log | sed 's/^/    /'; \
	  grep -h '^BENCH FAIL:' $(RATE_DIR)/$$name.log | head -n 4 | sed 's/^/    /'; \
	done; \
	printf 'all runs %6.2f s\n' $$(awk "BEGIN{print $$(date +%s.%N) - $$start}"); \
	exit $$failed
