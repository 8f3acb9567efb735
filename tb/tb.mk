# Top-level testbench, built once in Verilator and run once per entry of TB_RUNS.
# make bench                every run at the level's lane count, as many at a time as make -j allows
# make bench RUN=name       one run
# make bench-lanes          the workload, one rollback and the full-log run of rbu at 6 lanes

BUILD ?= build
TB_DIR ?= $(BUILD)/tb
TB_OBJ := $(TB_DIR)/obj
TB_BIN := $(TB_OBJ)/Vrbu_tb
TB_PERIOD ?= 0.709
TB_JOBS ?= 4
# The bench's own runs also check the AHB crossing from inside the design, which the sign-off's runs of the same
# bench leave out. The single large test function builds in minutes without C++ optimization, and in about 20
# minutes with it.
TB_DEFINES ?= +define+RBU_TB_INTERNAL_CHECKS
TB_CFLAGS ?= -O0
TB_SOURCES := $(TB_SRC)/rbu_tb.sv $(wildcard $(TB_SRC)/*.svh) $(ECO_SOURCES)
# A derivative's own kit cells in its RTL take their models from its folder.
TB_MACROS := $(wildcard tb/macros/*.v) $(foreach dir,$(DERIVATIVE_DIRS),$(wildcard $(dir)/models/*.v))

# LEVEL AND LANES
# The bench takes the defines of the level's design file, which give rbu10 its own top and lane count. The
# lane count of rbu can be changed through a define that overrides the parameter, so the default build and
# rbu10's carry no override. TB_LANES is what the throughput check expects.
TB_LEVEL_LANES_rbu := 8
TB_LEVEL_LANES_rbu10 := 10
TB_LEVEL_LANES_rbu_eco1 := 8
TB_LEVEL_LANES_rbu10_eco1 := 10
TB_LEVEL_LANES_rbu_lp := 8
TB_LEVEL_LANES_rbu_fast := 8
TB_LEVEL_LANES_rbu_a0 := 8
TB_LEVEL_LANES_rbu_a1 := 8
TB_LEVEL_LANES := $(TB_LEVEL_LANES_$(LEVEL))
TB_LANES ?= $(TB_LEVEL_LANES)
TB_LEVEL_DEFINES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; \
	defines = json.load(open(sys.argv[1]))["bench"].get("defines") or {}; \
	print(" ".join(f"+define+{name}={value}" for name, value in defines.items()))' $(DESIGN_JSON)))
ifneq ($(TB_LANES),$(TB_LEVEL_LANES))
ifneq ($(LEVEL),rbu)
$(error the bench of $(LEVEL) runs at $(TB_LEVEL_LANES) lanes only; other lane counts build with LEVEL=rbu)
endif
endif
TB_LANE_DEFINE := $(if $(filter-out $(TB_LEVEL_LANES),$(TB_LANES)),+define+RBU_TB_LANES=$(TB_LANES))

# The design files are those of the level's design file.
TB_RTL := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
TB_DESIGN := $(TB_RTL) $(TB_MACROS)
TB_DESIGN_DEPS := $(DESIGN_JSON) $(TB_RTL) $(TB_MACROS)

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

# The lane count and the level's defines are kept in a file that changes only with them, so that a new count
# rebuilds the bench.
TB_LANE_STAMP := $(strip $(TB_LANES) $(TB_LEVEL_DEFINES))

$(TB_DIR)/lanes: tb-always
	@mkdir -p $(TB_DIR)
	@echo $(TB_LANE_STAMP) | cmp -s - $@ || echo $(TB_LANE_STAMP) > $@

$(TB_BIN): $(TB_SOURCES) $(TB_DESIGN_DEPS) $(TB_DIR)/lanes
	@test -n "$(TB_RTL)" || { echo "no design files in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(TB_OBJ)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module rbu_tb -I$(TB_SRC) -j $(TB_JOBS) --output-split-cfuncs 3000 --Mdir $(TB_OBJ) -o Vrbu_tb \
	  $(TB_DEFINES) $(TB_LEVEL_DEFINES) $(TB_LANE_DEFINE) -CFLAGS $(TB_CFLAGS) \
	  $(TB_DESIGN) $(TB_SRC)/rbu_tb.sv > $(TB_DIR)/build.log 2>&1 || (tail -n 40 $(TB_DIR)/build.log; false)

.PHONY: bench bench-build bench-throughput bench-throughput-bad tb-always
bench-build: $(TB_BIN)

TB_SELECTED := $(if $(RUN),$(RUN),$(TB_RUNS))
bench: $(addprefix $(TB_DIR)/run-,$(TB_SELECTED)) $(if $(filter workload,$(TB_SELECTED)),bench-throughput)

# LISTED MISSES
# A level may list runs that fail for a known cause, each with the start of its first failure message, in
# DERIVATIVE/bench_misses.tsv. Such a run must fail with that message: it then prints MISS and does not stop the
# target. A listed run that passes, or fails otherwise, fails the target.
TB_MISSES ?= $(wildcard $(DERIVATIVE)/bench_misses.tsv)

$(TB_DIR)/run-%: $(TB_BIN) tb-always
	@$(TB_BIN) $(TB_ARGS_$*) +period_ns=$(TB_PERIOD) > $(TB_DIR)/$*.log 2>&1; \
	first="$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $(TB_DIR)/$*.log)"; \
	miss="$$(if [ -n "$(TB_MISSES)" ]; then awk -F'\t' -v run=$* '$$1 == run { print $$2 }' $(TB_MISSES); fi)"; \
	if [ "$$(grep -v "^- " $(TB_DIR)/$*.log | tail -n 1)" = "BENCH PASS" ] && [ -z "$$first" ]; then \
		if [ -n "$$miss" ]; then echo "FAIL $*: passes, but $(TB_MISSES) lists it as a miss"; false; else echo "PASS $*"; fi; \
	elif [ -n "$$miss" ] && [ "$${first#*$$miss}" != "$$first" ]; then echo "MISS $*: listed in $(TB_MISSES), $$first"; \
	else echo "FAIL $*: $$first"; false; fi

# The list must not pass a run whose failure differs from the one listed: a copy of the list with each message
# changed must fail the target.
.PHONY: bench-misses-bad
bench-misses-bad: $(TB_BIN)
	@test -n "$(TB_MISSES)" || { echo "bench-misses-bad: $(LEVEL) lists no bench misses"; exit 1; }
	@mkdir -p $(TB_DIR)/misses-bad
	awk -F'\t' -v OFS='\t' '/^#/ { print; next } { $$2 = "no such failure " $$2; print }' $(TB_MISSES) \
		> $(TB_DIR)/misses-bad/bench_misses.tsv
	@run=$$(awk -F'\t' '!/^#/ { print $$1; exit }' $(TB_MISSES)); \
	if $(MAKE) --no-print-directory bench RUN=$$run TB_MISSES=$(TB_DIR)/misses-bad/bench_misses.tsv \
		TB_DIR=$(TB_DIR) > $(TB_DIR)/misses-bad/bench.log 2>&1; then \
		echo "the bench passed run $$run with a listed message that it does not print"; exit 1; \
	else grep "^FAIL $$run" $(TB_DIR)/misses-bad/bench.log; fi

tb-always:

# THROUGHPUT
# Both figures of a workload log must be exactly one record per lane per cycle: $(1) is the log, $(2) the lanes.
tb_throughput = awk -v lanes=$(2) '$$1 == "FIGURE" && $$2 ~ /^(capture|restore)_per_cycle$$/ { \
	  figures++; print "throughput " $$2 " " $$3 " records per cycle at " lanes " lanes"; if ($$3 != lanes) wrong++ } \
	  END { if (figures != 2 || wrong) { print "throughput check failed: " figures + 0 " figures, " wrong + 0 " off the lane count"; exit 1 } }' $(1)

bench-throughput: $(TB_DIR)/run-workload
	@$(call tb_throughput,$(TB_DIR)/workload.log,$(TB_LANES))

# LANE COUNTS
# The low end of the accepted range on rbu, built in its own folder beside TB_DIR. The high end is the level
# rbu10, whose bench runs every test at ten lanes.
TB_LANE_COUNTS := 6
TB_LANE_RUNS := workload rollback1 logfull

.PHONY: bench-lanes $(addprefix bench-lanes,$(TB_LANE_COUNTS))
bench-lanes: $(addprefix bench-lanes,$(TB_LANE_COUNTS)) bench-throughput-bad

$(addprefix bench-lanes,$(TB_LANE_COUNTS)): bench-lanes%:
	@test "$(LEVEL)" = rbu || { echo "bench-lanes changes the lane count of rbu: run it with LEVEL=rbu"; exit 1; }
	@$(MAKE) --no-print-directory bench TB_LANES=$* TB_DIR=$(TB_DIR)-lanes$* RUN="$(TB_LANE_RUNS)"

# The check must refuse the 6-lane figures when it is told to expect 8 lanes.
bench-throughput-bad: bench-lanes6
	@if $(call tb_throughput,$(TB_DIR)-lanes6/workload.log,8) > $(TB_DIR)-lanes6/throughput-bad.log; then \
		echo "throughput check passed 6-lane figures as 8 lanes"; exit 1; \
	else echo "bench-throughput-bad: the check refused the 6-lane figures at 8 lanes"; fi

# STATUS LATENCY
# Each event of the interface's status latency table once, with the cycle in which the design sets its STATUS bit
# and the hclk edges at which IRQ_STATUS and irq follow, beside the interface's figures. The run reads the design's
# status bits and log reads, so it needs the bench's own build. Every row must agree with the interface.
TB_LATENCY_ROWS := 12

.PHONY: status-latency
status-latency: $(TB_BIN)
	@$(TB_BIN) +test=latency +seed=12 +period_ns=$(TB_PERIOD) > $(TB_DIR)/latency.log 2>&1; \
	grep '^LATENCY' $(TB_DIR)/latency.log | sed 's/^LATENCY | //' > $(TB_DIR)/status_latency.txt; \
	cat $(TB_DIR)/status_latency.txt; \
	rows=$$(grep -c -v '^event' $(TB_DIR)/status_latency.txt); \
	if [ "$$rows" != $(TB_LATENCY_ROWS) ]; then echo "status-latency: $$rows rows, $(TB_LATENCY_ROWS) expected"; false; \
	elif [ "$$(grep -v '^- ' $(TB_DIR)/latency.log | tail -n 1)" = "BENCH PASS" ] && \
		! grep -q -e 'BENCH FAIL' -e '%Error' $(TB_DIR)/latency.log; then \
		echo "status-latency: every latency of $(LEVEL) at $(TB_PERIOD) ns is the interface's"; \
	else grep -m 3 -e 'BENCH FAIL' -e '%Error' $(TB_DIR)/latency.log; false; fi

# The status windows of run registers must fail when the bench expects one bit a cycle early or late, or
# IRQ_STATUS or irq an hclk edge early or late. Each shift must print its own window's message.
TB_SHIFTS := $(foreach bit,0 1 2 3,status$(bit)-later status$(bit)-earlier) \
	$(foreach bit,0 1 2,irq_status$(bit)-later irq_status$(bit)-earlier) irq-later irq-earlier
$(foreach bit,0 1 2 3,$(eval TB_SHIFT_status$(bit)-later := +status_shift_bit=$(bit) +status_shift=1))
$(foreach bit,0 1 2 3,$(eval TB_SHIFT_status$(bit)-earlier := +status_shift_bit=$(bit) +status_shift=-1))
$(foreach bit,0 1 2,$(eval TB_SHIFT_irq_status$(bit)-later := +irq_status_shift_bit=$(bit) +irq_status_shift=1))
$(foreach bit,0 1 2,$(eval TB_SHIFT_irq_status$(bit)-earlier := +irq_status_shift_bit=$(bit) +irq_status_shift=-1))
TB_SHIFT_irq-later := +irq_shift=1
TB_SHIFT_irq-earlier := +irq_shift=-1
tb_shift_message = $(if $(filter status%,$(1)),status window: STATUS reads,$(if $(filter irq_status%,$(1)),status window: IRQ_STATUS reads,status window: irq))

.PHONY: bench-status-shifts
bench-status-shifts: $(addprefix $(TB_DIR)/shift-,$(TB_SHIFTS))

$(TB_DIR)/shift-%: $(TB_BIN) tb-always
	@$(TB_BIN) $(TB_ARGS_registers) $(TB_SHIFT_$*) +max_errors=1000 +period_ns=$(TB_PERIOD) > $(TB_DIR)/shift-$*.log 2>&1; \
	line="$$(grep -F 'BENCH FAIL cycle' $(TB_DIR)/shift-$*.log | grep -m 1 -F '$(call tb_shift_message,$*)')"; \
	if [ "$$(grep -v '^- ' $(TB_DIR)/shift-$*.log | tail -n 1)" = "BENCH PASS" ]; then echo "FAIL shift $*: run registers passed"; false; \
	elif [ -z "$$line" ]; then echo "FAIL shift $*: no failure with '$(call tb_shift_message,$*)'"; false; \
	else echo "shift $*: fails as it must, $${line#BENCH FAIL }"; fi

# PERIODS
# The AHB runs take their timing from the clocks, so reset and registers must pass at every period, including those
# that no level uses: 667 ps drifts 1 ps an hclk period, and 625, 600 and 500 ps give five, three and one phase.
TB_PERIODS := 0.709 0.667 0.625 0.600 0.500
TB_PERIOD_RUNS := reset registers

.PHONY: bench-periods
bench-periods: $(foreach period,$(TB_PERIODS),$(foreach run,$(TB_PERIOD_RUNS),$(TB_DIR)/period-$(period)-$(run)))

$(TB_DIR)/period-%: $(TB_BIN) tb-always
	@period=$(word 1,$(subst -, ,$*)); run=$(word 2,$(subst -, ,$*)); log=$(TB_DIR)/period-$*.log; \
	case $$run in reset) args="$(TB_ARGS_reset)";; registers) args="$(TB_ARGS_registers)";; esac; \
	$(TB_BIN) $$args +period_ns=$$period > $$log 2>&1; \
	first="$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log)"; \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && [ -z "$$first" ]; then \
		echo "PASS $$run at $$period ns, $$(grep -o 'nearest hclk edge to a clk edge [0-9]* ps' $$log)"; \
	else echo "FAIL $$run at $$period ns: $$first"; false; fi
