# testbench runs under Verilator, and the four-state reset check under Icarus

SIM_DIR := build/tb
SIM_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_PLUSARGS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
SIM_KIT_RAM = $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v

.PHONY: sim sim-build sim-icarus

# the kit model ORs a write into the old word; a corrected copy overwrites it
$(SIM_DIR)/fakeram_256x64.v: $(SIM_KIT_RAM)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	mkdir -p $(SIM_DIR)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@ || { rm -f $@; echo "write correction did not apply"; exit 1; }

# the kit's clock gate is modelled by tb/icg_cell_model.sv in these simulations
$(SIM_DIR)/obj/Valaotra_btb_tb: $(SIM_DIR)/fakeram_256x64.v tb/icg_cell_model.sv $(SIM_RTL) tb/alaotra_btb_tb.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  --top-module alaotra_btb_tb -Mdir $(SIM_DIR)/obj -j 4 \
	  $(SIM_DIR)/fakeram_256x64.v tb/icg_cell_model.sv $(SIM_RTL) tb/alaotra_btb_tb.sv > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -40 $(SIM_DIR)/build.log; exit 1; }

sim-build: $(SIM_DIR)/obj/Valaotra_btb_tb

# the resets run also starts from random flop and memory contents
sim: $(SIM_DIR)/obj/Valaotra_btb_tb
	@test -n "$(SIM_PLUSARGS)" || { echo "no bench runs in design.json"; exit 1; }
	@failed=0; start=$$(date +%s.%N); \
	for run in $(SIM_PLUSARGS); do \
	  args=$$(echo "$$run" | tr ',' ' '); name=$$(echo "$$run" | tr -d '+' | tr '=,' '__'); \
	  case "$$args" in *test=resets*) args="$$args +verilator+rand+reset+2 +verilator+seed+7";; esac; \
	  t0=$$(date +%s.%N); \
	  timeout 120 $(SIM_DIR)/obj/Valaotra_btb_tb $$args +period_ns=1.072 > $(SIM_DIR)/$$name.log 2>&1; \
	  t1=$$(date +%s.%N); \
	  if grep -v '^- ' $(SIM_DIR)/$$name.log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$$name.log; \
	  then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-28s %s %6.2f s\n' "$$run" "$$verdict" $$(awk "BEGIN{print $$t1 - $$t0}"); \
	  grep -h '^FIGURE\|BENCH FAIL' $(SIM_DIR)/$$name.log | head -n 5 | sed 's/^/    /'; \
	done; \
	printf 'all runs %6.2f s\n' $$(awk "BEGIN{print $$(date +%s.%N) - $$start}"); \
	exit $$failed

# four-state: no control output is X or Z once reset has acted; the second run drops the core reset and must fail
# Icarus cannot parse the model's edge-sensitive path delay, so its specify block is dropped
$(SIM_DIR)/icarus/fakeram_256x64.v: $(SIM_DIR)/fakeram_256x64.v
	mkdir -p $(SIM_DIR)/icarus
	sed '/^ *specify/,/^ *endspecify/d' $< > $@
	! grep -q specify $@

$(SIM_DIR)/icarus/xcheck.vvp: $(SIM_DIR)/icarus/fakeram_256x64.v tb/icg_cell_model.sv $(SIM_RTL) tb/alaotra_btb_xcheck_tb.sv
	iverilog -g2012 -o $@ -s alaotra_btb_xcheck_tb $(SIM_DIR)/icarus/fakeram_256x64.v tb/icg_cell_model.sv $(SIM_RTL) \
	  tb/alaotra_btb_xcheck_tb.sv > $(SIM_DIR)/icarus/build.log 2>&1 || { cat $(SIM_DIR)/icarus/build.log; exit 1; }

sim-icarus: $(SIM_DIR)/icarus/xcheck.vvp
	vvp -n $< > $(SIM_DIR)/icarus/xcheck.log 2>&1; grep '^XCHECK\|^checked' $(SIM_DIR)/icarus/xcheck.log
	test "$$(grep '^XCHECK' $(SIM_DIR)/icarus/xcheck.log | tail -n 1)" = "XCHECK PASS"
	vvp -n $< +skip_core_reset > $(SIM_DIR)/icarus/xcheck_bad.log 2>&1; grep '^XCHECK' $(SIM_DIR)/icarus/xcheck_bad.log
	grep -q '^XCHECK FAIL' $(SIM_DIR)/icarus/xcheck_bad.log
	@echo "four-state check passes on the RTL and fails without the core reset"

# the performance bin's core reset: the bench holds rst_n for 12 clk cycles, the efficiency bin's minimum
# at 1.072 ns; a copy that holds it for PERFORMANCE_RESET_CYCLES runs the reset and AHB tests at 0.937 ns
PERFORMANCE_RESET_CYCLES ?= 13
PERFORMANCE_DIR := $(SIM_DIR)/performance_$(PERFORMANCE_RESET_CYCLES)
PERFORMANCE_RUNS := +test=resets +test=resets,+seed=4 +test=ahb
$(PERFORMANCE_DIR)/alaotra_btb_tb.sv: tb/alaotra_btb_tb.sv
	mkdir -p $(@D)
	sed 's/localparam int RESET_CLK_CYCLES = 12;/localparam int RESET_CLK_CYCLES = $(PERFORMANCE_RESET_CYCLES);/' $< > $@
	grep -q 'RESET_CLK_CYCLES = $(PERFORMANCE_RESET_CYCLES);' $@
$(PERFORMANCE_DIR)/obj/Valaotra_btb_tb: $(SIM_DIR)/fakeram_256x64.v tb/icg_cell_model.sv $(SIM_RTL) \
  $(PERFORMANCE_DIR)/alaotra_btb_tb.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  --top-module alaotra_btb_tb -Mdir $(PERFORMANCE_DIR)/obj -j 4 \
	  $(SIM_DIR)/fakeram_256x64.v tb/icg_cell_model.sv $(SIM_RTL) $(PERFORMANCE_DIR)/alaotra_btb_tb.sv \
	  > $(PERFORMANCE_DIR)/build.log 2>&1 || { tail -40 $(PERFORMANCE_DIR)/build.log; exit 1; }
sim-performance-reset: $(PERFORMANCE_DIR)/obj/Valaotra_btb_tb
	@failed=0; for run in $(PERFORMANCE_RUNS); do \
	  args=$$(echo "$$run" | tr ',' ' '); name=$$(echo "$$run" | tr -d '+' | tr '=,' '__'); \
	  case "$$args" in *test=resets*) args="$$args +verilator+rand+reset+2 +verilator+seed+7";; esac; \
	  timeout 120 $(PERFORMANCE_DIR)/obj/Valaotra_btb_tb $$args +period_ns=0.937 > $(PERFORMANCE_DIR)/$$name.log 2>&1; \
	  if grep -v '^- ' $(PERFORMANCE_DIR)/$$name.log | tail -n 1 | grep -qx 'BENCH PASS' \
	    && ! grep -q 'BENCH FAIL' $(PERFORMANCE_DIR)/$$name.log; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  echo "$$run at 0.937 ns, rst_n low $(PERFORMANCE_RESET_CYCLES) cycles: $$verdict"; \
	  grep -h 'BENCH FAIL' $(PERFORMANCE_DIR)/$$name.log | head -n 3 | sed 's/^/    /'; \
	done; exit $$failed
.PHONY: sim-performance-reset

# the update-path bench: every prediction and train_ready checked each cycle against its own reference,
# on the runs that sign-off's extra bench makes
UPDATE_DIR := $(SIM_DIR)/update
UPDATE_RUNS := +test=order +test=coalesce +test=ota +test=mix +test=fill +test=fill,+seed=2 +test=fill,+seed=3 +test=region
$(UPDATE_DIR)/obj/Valaotra_btb_update_tb: $(SIM_DIR)/fakeram_256x64.v tb/icg_cell_model.sv $(SIM_RTL) tb/alaotra_btb_update_tb.sv
	mkdir -p $(UPDATE_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  --top-module alaotra_btb_update_tb -Mdir $(UPDATE_DIR)/obj -j 4 \
	  $(SIM_DIR)/fakeram_256x64.v tb/icg_cell_model.sv $(SIM_RTL) tb/alaotra_btb_update_tb.sv > $(UPDATE_DIR)/build.log 2>&1 \
	  || { tail -40 $(UPDATE_DIR)/build.log; exit 1; }
sim-update: $(UPDATE_DIR)/obj/Valaotra_btb_update_tb
	@failed=0; for run in $(UPDATE_RUNS); do \
	  args=$$(echo "$$run" | tr ',' ' '); name=$$(echo "$$run" | tr -d '+' | tr '=,' '__'); \
	  timeout 60 $(UPDATE_DIR)/obj/Valaotra_btb_update_tb $$args +period_ns=1.072 > $(UPDATE_DIR)/$$name.log 2>&1; \
	  if grep -v '^- ' $(UPDATE_DIR)/$$name.log | tail -n 1 | grep -qx 'BENCH PASS' \
	    && ! grep -q 'BENCH FAIL' $(UPDATE_DIR)/$$name.log; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-22s %s\n' "$$run" "$$verdict"; \
	  grep -h '^run \|^checked\|BENCH FAIL' $(UPDATE_DIR)/$$name.log | head -n 4 | sed 's/^/    /'; \
	done; exit $$failed
.PHONY: sim-update
