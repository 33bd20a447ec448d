# the AHB command against a bist_start rise, swept core cycle by core cycle across the command's acceptance

START_DIR := $(SIM_DIR)/start
START_RUNS := +test=flush,+period_ns=1.072 +test=bist,+period_ns=1.072 +test=flush,+period_ns=0.937 \
  +test=bist,+period_ns=0.937

.PHONY: sim-start

$(START_DIR)/obj/Valaotra_btb_start_tb: $(SIM_DIR)/fakeram_256x64.v tb/icg_cell_model.sv $(SIM_RTL) tb/alaotra_btb_start_tb.sv
	mkdir -p $(START_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  --top-module alaotra_btb_start_tb -Mdir $(START_DIR)/obj -j 4 \
	  $(SIM_DIR)/fakeram_256x64.v tb/icg_cell_model.sv $(SIM_RTL) tb/alaotra_btb_start_tb.sv > $(START_DIR)/build.log 2>&1 \
	  || { tail -40 $(START_DIR)/build.log; exit 1; }

sim-start: $(START_DIR)/obj/Valaotra_btb_start_tb
	@failed=0; for run in $(START_RUNS); do \
	  args=$$(echo "$$run" | tr ',' ' '); name=$$(echo "$$run" | tr -d '+' | tr '=,.' '___'); \
	  rm -f $(START_DIR)/$$name.log; \
	  t0=$$(date +%s.%N); \
	  timeout 120 $(START_DIR)/obj/Valaotra_btb_start_tb $$args > $(START_DIR)/$$name.log 2>&1; \
	  t1=$$(date +%s.%N); \
	  if grep -v '^- ' $(START_DIR)/$$name.log | tail -n 1 | grep -qx 'BENCH PASS' \
	    && ! grep -q 'BENCH FAIL' $(START_DIR)/$$name.log; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-32s %s %6.2f s\n' "$$run" "$$verdict" $$(awk "BEGIN{print $$t1 - $$t0}"); \
	  grep -h '^sweep: [0-9]\|BENCH FAIL' $(START_DIR)/$$name.log | head -n 4 | sed 's/^/    /'; \
	done; exit $$failed

sim: sim-start
