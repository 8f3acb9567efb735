# FOUR-STATE RESET SIMULATION
RESET_SIM_DIR ?= $(BUILD)/reset-sim
RESET_SIM_THREADS ?= 4
RESET_SIM_TIMEOUT ?= 300
RESET_SIM_BENCH := tests/reset/rbu_reset_tb.sv
RESET_SIM_MACROS := $(wildcard tb/macros/*.v) $(foreach dir,$(DERIVATIVE_DIRS),$(wildcard $(dir)/models/*.v))
RESET_SIM_NETLIST_MACROS := $(filter-out %/ICGx1_ASAP7_75t_L.v $(addsuffix /models/%,$(DERIVATIVE_DIRS)),$(RESET_SIM_MACROS))
RESET_SIM_NETLIST ?= $(if $(SYNTH_NETLIST),$(SYNTH_NETLIST),$(BUILD)/synth/$(TOP).v)
RESET_SIM_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_SIM_DESIGN_FILES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
# The bench defines of the design file pick the level's top and lane count in both benches.
RESET_SIM_DEFINES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; \
	defines = json.load(open(sys.argv[1]))["bench"].get("defines") or {}; \
	print(" ".join(f"+define+{name}={value}" for name, value in defines.items()))' $(DESIGN_JSON)))

# The removed reset leaves image_out_valid unknown until the first replay.
RESET_SIM_BAD_DIR := $(RESET_SIM_DIR)/bad
RESET_SIM_BAD_FILE := rbu_checkpoint.sv
RESET_SIM_BAD_SIGNAL := image_out_valid

# Runs the reset bench into $(1)/sim.log and leaves the exit status in $(1)/status.
# $(1) run folder, $(2) design and model files with their options
define reset_sim_command
mkdir -p $(1); \
timeout $(RESET_SIM_TIMEOUT) $(SIM) sim --timescale 1ns/1ps --threads $(RESET_SIM_THREADS) --top rbu_reset_tb \
  $(RESET_SIM_DEFINES) $(2) $(RESET_SIM_BENCH) > $(1)/sim.log 2>&1; \
echo $$? > $(1)/status
endef

# A run passes only on exit 0, a last line of RESET-SIM PASS and no error from the simulator.
define reset_sim_passed
[ "$$(cat $(1)/status)" = 0 ] && [ "$$(grep -E '^RESET-SIM ' $(1)/sim.log | tail -n 1)" = "RESET-SIM PASS" ] \
  && ! grep -qE '^(ERROR|FATAL)|: (error|fatal):' $(1)/sim.log
endef

define reset_sim_report
grep -E '^RESET-SIM ' $(1)/sim.log | head -n 40; \
status=$$(cat $(1)/status); \
if [ "$$status" = 124 ]; then echo "RESET-SIM FAIL: time-out after $(RESET_SIM_TIMEOUT) s"; \
elif [ "$$status" != 0 ]; then echo "RESET-SIM FAIL: simulator exit $$status"; tail -n 3 $(1)/sim.log; fi
endef

.PHONY: reset-sim reset-sim-rtl reset-sim-netlist reset-sim-bad

reset-sim: reset-sim-rtl reset-sim-netlist

reset-sim-rtl: $(RESET_SIM_BENCH) $(RESET_SIM_DESIGN_FILES) $(RESET_SIM_MACROS)
	@test -n "$(RESET_SIM_DESIGN_FILES)" || { echo "RESET-SIM FAIL: no design files in $(DESIGN_JSON)"; exit 1; }
	@echo "reset simulation of the RTL"
	@$(call reset_sim_command,$(RESET_SIM_DIR)/rtl,$(RESET_SIM_DESIGN_FILES) $(RESET_SIM_MACROS))
	@$(call reset_sim_report,$(RESET_SIM_DIR)/rtl)
	@$(call reset_sim_passed,$(RESET_SIM_DIR)/rtl)

# The kit ships RVT cell models only, and the LVT and SLVT copies differ in the name suffix alone.
$(RESET_SIM_DIR)/cells/stamp: $(wildcard $(RESET_SIM_CELL_DIR)/asap7sc7p5t_*.v) tools/reset_sim.mk
	@test -n "$(filter %.v,$^)" || { echo "RESET-SIM FAIL: no ASAP7 cell models in $(RESET_SIM_CELL_DIR)"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)
	for model in $(filter %.v,$^); do \
	  name=$$(basename $$model); \
	  cp $$model $(@D)/$$name; \
	  sed 's/_75t_R\b/_75t_L/g' $$model > $(@D)/$${name/_RVT_/_LVT_}; \
	  sed 's/_75t_R\b/_75t_SL/g' $$model > $(@D)/$${name/_RVT_/_SLVT_}; \
	done
	touch $@

# The netlist takes the clock gate from the kit's models, not the bench's.
reset-sim-netlist: $(RESET_SIM_BENCH) $(RESET_SIM_NETLIST) $(RESET_SIM_DIR)/cells/stamp $(RESET_SIM_NETLIST_MACROS)
	@echo "reset simulation of $(RESET_SIM_NETLIST)"
	@$(call reset_sim_command,$(RESET_SIM_DIR)/netlist,-nospecify $(RESET_SIM_NETLIST) $(RESET_SIM_DIR)/cells/*.v $(RESET_SIM_NETLIST_MACROS))
	@$(call reset_sim_report,$(RESET_SIM_DIR)/netlist)
	@$(call reset_sim_passed,$(RESET_SIM_DIR)/netlist)

# The final netlist of a layout, whose stitched chains drive scan_out, so that scan_out is not judged there.
RESET_SIM_FINAL_NETLIST ?= $(FLOW_BUILD)/final.v

.PHONY: reset-sim-final
reset-sim-final: $(RESET_SIM_BENCH) $(RESET_SIM_FINAL_NETLIST) $(RESET_SIM_DIR)/cells/stamp $(RESET_SIM_NETLIST_MACROS)
	@echo "reset simulation of $(RESET_SIM_FINAL_NETLIST)"
	@$(call reset_sim_command,$(RESET_SIM_DIR)/final,+define+RBU_RESET_STITCHED -nospecify $(RESET_SIM_FINAL_NETLIST) \
		$(RESET_SIM_DIR)/cells/*.v $(RESET_SIM_NETLIST_MACROS))
	@$(call reset_sim_report,$(RESET_SIM_DIR)/final)
	@$(call reset_sim_passed,$(RESET_SIM_DIR)/final)

reset-sim-bad: $(RESET_SIM_BENCH) $(RESET_SIM_DESIGN_FILES) $(RESET_SIM_MACROS) tests/reset/drop_reset.py
	@test -n "$(RESET_SIM_DESIGN_FILES)" || { echo "RESET-SIM FAIL: no design files in $(DESIGN_JSON)"; exit 1; }
	rm -rf $(RESET_SIM_BAD_DIR)
	mkdir -p $(RESET_SIM_BAD_DIR)/rtl
	cp $(RESET_SIM_DESIGN_FILES) $(RESET_SIM_BAD_DIR)/rtl/
	python3 tests/reset/drop_reset.py $(RESET_SIM_BAD_DIR)/rtl/$(RESET_SIM_BAD_FILE) $(RESET_SIM_BAD_SIGNAL)
	@$(call reset_sim_command,$(RESET_SIM_BAD_DIR),$(addprefix $(RESET_SIM_BAD_DIR)/rtl/,$(notdir $(RESET_SIM_DESIGN_FILES))) $(RESET_SIM_MACROS))
	@if $(call reset_sim_passed,$(RESET_SIM_BAD_DIR)); then \
	  echo "reset simulation passed with the reset of $(RESET_SIM_BAD_SIGNAL) removed"; exit 1; \
	fi
	@grep -m 1 '^RESET-SIM FAIL .*unknown' $(RESET_SIM_BAD_DIR)/sim.log || \
	  { echo "the bad run failed without an unknown output"; $(call reset_sim_report,$(RESET_SIM_BAD_DIR)); exit 1; }

# TESTBENCH UNDER THE SIMULATOR
# The runs are the plusargs that the design file lists, named by test and seed. Each run compiles on
# its own with one thread, so make -j sets how many go at once.
BENCH_POPPY_DIR ?= $(RESET_SIM_DIR)/bench
BENCH_POPPY_TIMEOUT ?= 300
BENCH_POPPY_COMMA := ,
BENCH_POPPY_PLUSARGS := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; [print(p.replace(" ", ",")) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(DESIGN_JSON)))
bench_poppy_name = $(subst +test=,,$(word 1,$(subst $(BENCH_POPPY_COMMA), ,$(1))))-$(subst +seed=,,$(word 2,$(subst $(BENCH_POPPY_COMMA), ,$(1))))
BENCH_POPPY_RUNS := $(foreach args,$(BENCH_POPPY_PLUSARGS),$(call bench_poppy_name,$(args)))

.PHONY: bench-poppy bench-poppy-always

# Every run is tried and leaves its result, and the summary fails if any run failed or left none.
bench-poppy: $(addprefix $(BENCH_POPPY_DIR)/run-,$(BENCH_POPPY_RUNS))
	@test -n "$(BENCH_POPPY_RUNS)" || { echo "no testbench runs in $(DESIGN_JSON)"; exit 1; }
	@failed=0; \
	for run in $(BENCH_POPPY_RUNS); do \
	  if [ ! -s $(BENCH_POPPY_DIR)/$$run.result ]; then echo "FAIL $$run: no result"; failed=1; \
	  elif grep -q '^FAIL' $(BENCH_POPPY_DIR)/$$run.result; then failed=1; fi; \
	done; \
	echo "bench-poppy: $$(cat $(addprefix $(BENCH_POPPY_DIR)/,$(addsuffix .result,$(BENCH_POPPY_RUNS))) 2>/dev/null | grep -c '^PASS') of $(words $(BENCH_POPPY_RUNS)) runs passed"; \
	exit $$failed

define bench_poppy_rule
$(BENCH_POPPY_DIR)/run-$(call bench_poppy_name,$(1)): bench-poppy-always
	@mkdir -p $(BENCH_POPPY_DIR)
	@name=$(call bench_poppy_name,$(1)); log=$(BENCH_POPPY_DIR)/$$$$name.log; rm -f $(BENCH_POPPY_DIR)/$$$$name.result; \
	timeout $(BENCH_POPPY_TIMEOUT) $(SIM) sim --timescale 1ns/1ps --threads 1 --top rbu_tb -Itb $(RESET_SIM_DEFINES) \
	  $(RESET_SIM_DESIGN_FILES) $(RESET_SIM_MACROS) tb/rbu_tb.sv $(subst $(BENCH_POPPY_COMMA), ,$(1)) \
	  > $$$$log 2>&1; status=$$$$?; \
	if [ $$$$status -eq 0 ] && [ "$$$$(grep -v '^- ' $$$$log | tail -n 1)" = "BENCH PASS" ] \
	    && ! grep -q -e 'BENCH FAIL' -e '%Error' $$$$log && ! grep -qE '^(ERROR|FATAL)|: (error|fatal):' $$$$log; \
	then echo "PASS $$$$name"; \
	else echo "FAIL $$$$name (exit $$$$status): $$$$(grep -m 1 -E 'BENCH FAIL|%Error|^(ERROR|FATAL)|: (error|fatal):' $$$$log)"; fi \
	  | tee $(BENCH_POPPY_DIR)/$$$$name.result
endef

$(foreach args,$(BENCH_POPPY_PLUSARGS),$(eval $(call bench_poppy_rule,$(args))))

bench-poppy-always:
