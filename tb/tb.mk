# Top-level testbench, built once in Verilator and run once per entry of TB_RUNS.
# make bench            every run, as many at a time as make -j allows
# make bench RUN=name   one run
# make bench-lanes      the workload, one rollback and the full-log run at 6 and at 10 lanes

TB_DIR ?= build/tb
TB_OBJ := $(TB_DIR)/obj
TB_BIN := $(TB_OBJ)/Vrbu_tb
TB_PERIOD ?= 0.709
TB_JOBS ?= 4
# The bench's own runs also check the AHB crossing from inside the design, which the sign-off's runs of the same
# bench leave out. The single large test function builds in minutes without C++ optimization, and in about 20
# minutes with it.
TB_DEFINES ?= +define+RBU_TB_INTERNAL_CHECKS
TB_CFLAGS ?= -O0
TB_SOURCES := tb/rbu_tb.sv $(wildcard tb/*.svh)
TB_LANES ?= 8
# Any other lane count reaches the bench and the design through this define, so the default build is unchanged.
TB_LANE_DEFINE := $(if $(filter-out 8,$(TB_LANES)),+define+RBU_TB_LANES=$(TB_LANES))
TB_MACROS := $(wildcard tb/macros/*.v)

# Without rtl/rbu_files.f the bench builds against a port stub, which fails every run.
ifneq ($(wildcard rtl/rbu_files.f),)
TB_DESIGN := -f rtl/rbu_files.f $(TB_MACROS)
TB_DESIGN_DEPS := rtl/rbu_files.f $(wildcard rtl/*.sv) $(TB_MACROS)
else
TB_DESIGN := $(TB_DIR)/rbu_stub.sv
TB_DESIGN_DEPS := $(TB_DIR)/rbu_stub.sv
endif

TB_RUNS := workload rollback1 rollback2 images retarget window logfull ecc reset registers protocol cases

TB_ARGS_workload  := +test=workload +seed=1
TB_ARGS_rollback1 := +test=rollback +seed=1
TB_ARGS_rollback2 := +test=rollback +seed=2
TB_ARGS_images    := +test=images +seed=3
TB_ARGS_retarget  := +test=retarget +seed=4
TB_ARGS_window    := +test=window +seed=5
TB_ARGS_logfull   := +test=logfull +seed=6
TB_ARGS_ecc       := +test=ecc +seed=7
TB_ARGS_reset     := +test=reset +seed=8 +verilator+rand+reset+2 +verilator+seed+31
TB_ARGS_registers := +test=registers +seed=9
TB_ARGS_protocol  := +test=protocol +seed=10
TB_ARGS_cases     := +test=cases +seed=11

# The lane count is kept in a file that changes only with it, so that a new count rebuilds the bench.
$(TB_DIR)/lanes: tb-always
	@mkdir -p $(TB_DIR)
	@echo $(TB_LANES) | cmp -s - $@ || echo $(TB_LANES) > $@

$(TB_BIN): $(TB_SOURCES) $(TB_DESIGN_DEPS) $(TB_DIR)/lanes
	@mkdir -p $(TB_OBJ)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module rbu_tb -Itb -j $(TB_JOBS) --output-split-cfuncs 3000 --Mdir $(TB_OBJ) -o Vrbu_tb \
	  $(TB_DEFINES) $(TB_LANE_DEFINE) -CFLAGS $(TB_CFLAGS) \
	  $(TB_DESIGN) tb/rbu_tb.sv > $(TB_DIR)/build.log 2>&1 || (tail -n 40 $(TB_DIR)/build.log; false)

.PHONY: bench bench-build bench-throughput bench-throughput-bad tb-always
bench-build: $(TB_BIN)

TB_SELECTED := $(if $(RUN),$(RUN),$(TB_RUNS))
bench: $(addprefix $(TB_DIR)/run-,$(TB_SELECTED)) $(if $(filter workload,$(TB_SELECTED)),bench-throughput)

$(TB_DIR)/run-%: $(TB_BIN) tb-always
	@$(TB_BIN) $(TB_ARGS_$*) +period_ns=$(TB_PERIOD) > $(TB_DIR)/$*.log 2>&1; \
	if [ "$$(grep -v "^- " $(TB_DIR)/$*.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(TB_DIR)/$*.log; \
	then echo "PASS $*"; else echo "FAIL $*: $$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $(TB_DIR)/$*.log)"; false; fi

tb-always:

# THROUGHPUT
# Both figures of a workload log must be exactly one record per lane per cycle: $(1) is the log, $(2) the lanes.
tb_throughput = awk -v lanes=$(2) '$$1 == "FIGURE" && $$2 ~ /^(capture|restore)_per_cycle$$/ { \
	  figures++; print "throughput " $$2 " " $$3 " records per cycle at " lanes " lanes"; if ($$3 != lanes) wrong++ } \
	  END { if (figures != 2 || wrong) { print "throughput check failed: " figures + 0 " figures, " wrong + 0 " off the lane count"; exit 1 } }' $(1)

bench-throughput: $(TB_DIR)/run-workload
	@$(call tb_throughput,$(TB_DIR)/workload.log,$(TB_LANES))

# LANE COUNTS
# The ends of the accepted range, each built in its own folder beside TB_DIR.
TB_LANE_COUNTS := 6 10
TB_LANE_RUNS := workload rollback1 logfull

.PHONY: bench-lanes $(addprefix bench-lanes,$(TB_LANE_COUNTS))
bench-lanes: $(addprefix bench-lanes,$(TB_LANE_COUNTS)) bench-throughput-bad

$(addprefix bench-lanes,$(TB_LANE_COUNTS)): bench-lanes%:
	@$(MAKE) --no-print-directory bench TB_LANES=$* TB_DIR=$(TB_DIR)-lanes$* RUN="$(TB_LANE_RUNS)"

# The check must refuse the 10-lane figures when it is told to expect 8 lanes.
bench-throughput-bad: bench-lanes10
	@if $(call tb_throughput,$(TB_DIR)-lanes10/workload.log,8) > $(TB_DIR)-lanes10/throughput-bad.log; then \
		echo "throughput check passed 10-lane figures as 8 lanes"; exit 1; \
	else echo "bench-throughput-bad: the check refused the 10-lane figures at 8 lanes"; fi
