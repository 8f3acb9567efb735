# SCAN SHIFT SIMULATION
# The routed netlist runs in the simulator with the kit's cell models (renamed for each threshold voltage,
# written into the run folder) and the project's macro and clock gate models.
# The flow's folder as flow/flow.mk sets it, which is read after this file.
FLOW_BUILD ?= $(BUILD)/flow
SCAN_NETLIST ?= $(FLOW_BUILD)/final.v
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
SCAN_DIR ?= $(BUILD)/scan-sim
SCAN_BAD_DIR ?= $(BUILD)/scan-sim-bad
SCAN_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_THREADS ?= 4
SCAN_TIMEOUT ?= 300
SCAN_BAD_CHAIN ?= 7
SCAN_BAD_STAGE ?= 300
SCAN_BAD_MODE ?= swap

SCAN_SOURCES := tests/scan/scan_tb.sv tests/scan/scan_prepare.py $(wildcard tb/macros/*.v)

# Folder, netlist and chain file. The log ends with the simulator's exit status, 124 after a time-out.
define scan_sim_run
	@mkdir -p $(1) && rm -f $(1)/cells.v $(1)/scan_chains.svh $(1)/sim.log
	$(PYTHON) tests/scan/scan_prepare.py --netlist $(2) --chains $(3) --cells $(SCAN_CELLS) --models tb/macros \
	    --top $(TOP) --out $(1)
	timeout $(SCAN_TIMEOUT) $(SIM) sim --top scan_tb -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) -I $(1) \
	    $(1)/cells.v $(wildcard tb/macros/*.v) $(2) tests/scan/scan_tb.sv > $(1)/sim.log 2>&1; \
	echo "simulator exit $$?" >> $(1)/sim.log
endef

.PHONY: scan-sim scan-sim-bad

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SOURCES)
	$(call scan_sim_run,$(SCAN_DIR),$(SCAN_NETLIST),$(SCAN_CHAINS))
	@log=$(SCAN_DIR)/sim.log; grep '^chain ' $$log; \
	passed=$$(grep -c '^chain .* PASS$$' $$log); status=$$(tail -n 1 $$log); \
	if [ "$$status" = "simulator exit 0" ] && grep -qx 'SCAN PASS' $$log && [ "$$passed" -eq 16 ]; then \
	  echo "scan-sim: 16 of 16 chains pass"; \
	else \
	  grep -m 5 -i -e 'error' -e 'fatal' $$log; \
	  echo "scan-sim: FAIL, $$passed of 16 chains pass, $$status$$([ "$$status" = "simulator exit 124" ] && echo ' (time-out)')"; \
	  exit 1; \
	fi

# The check must fail on a copy of the netlist with one chain broken, on that chain alone.
scan-sim-bad: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SOURCES) tests/scan/scan_break.py
	@mkdir -p $(SCAN_BAD_DIR)
	$(PYTHON) tests/scan/scan_break.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BAD_DIR)/broken.v \
	    --chain $(SCAN_BAD_CHAIN) --stage $(SCAN_BAD_STAGE) --mode $(SCAN_BAD_MODE)
	$(call scan_sim_run,$(SCAN_BAD_DIR)/run,$(SCAN_BAD_DIR)/broken.v,$(SCAN_CHAINS))
	@log=$(SCAN_BAD_DIR)/run/sim.log; status=$$(tail -n 1 $$log); \
	failed=$$(grep -c '^chain .* FAIL' $$log); \
	if [ "$$status" = "simulator exit 1" ] && [ "$$failed" -eq 1 ] && grep -q '^chain *$(SCAN_BAD_CHAIN) .* FAIL' $$log; then \
	  grep '^chain .* FAIL' $$log; \
	  echo "scan-sim-bad: the broken chain $(SCAN_BAD_CHAIN) fails, as it must"; \
	else \
	  grep '^chain ' $$log; \
	  echo "scan-sim-bad: FAIL, expected chain $(SCAN_BAD_CHAIN) alone to fail, $$status"; \
	  exit 1; \
	fi
