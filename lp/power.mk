# MACRO POWER
# Sign-off's power by instance, summed by macro group, beside the clock-pin power that the specification derives
# from the counts of the workload run. The activity covers the whole run, not the cycles figure, so the cycles and
# the predictions written come from the summary line of sign-off's own workload run.
SIGNOFF_OUT ?= build/signoff/$(LEVEL)
MACRO_POWER_TABLE ?= $(SIGNOFF_OUT)/power/instances.tsv
MACRO_POWER_WORKLOAD ?= $(SIGNOFF_OUT)/bench/run.test=workload,seed=1.log
MACRO_POWER_DIR := $(BUILD)/macro-power
MACRO_POWER_PERIOD_NS ?= 0.709
MACRO_POWER_COUNTS = --lanes 8 --workload-log $(MACRO_POWER_WORKLOAD) --period-ns $(MACRO_POWER_PERIOD_NS) \
	--records 18079 --restores 668 --beats-in 18082 --beats-out 96 --values 1094

.PHONY: macro-power macro-power-bad

macro-power:
	mkdir -p $(MACRO_POWER_DIR)
	set -o pipefail; $(PYTHON) scripts/macro_power.py $(MACRO_POWER_TABLE) $(MACRO_POWER_COUNTS) \
		--limits signoff/$(BASE_LEVEL).limits.toml | tee $(MACRO_POWER_DIR)/macro_power.rpt

# The script must fail on a copy of the table with its first macro row removed, and on a copy of the workload log
# without its summary line.
macro-power-bad:
	mkdir -p $(MACRO_POWER_DIR)
	awk -F'\t' '$$2 ~ /^fake/ && !done { done = 1; next } { print }' $(MACRO_POWER_TABLE) \
		> $(MACRO_POWER_DIR)/one_macro_less.tsv
	test $$(wc -l < $(MACRO_POWER_DIR)/one_macro_less.tsv) -eq $$(( $$(wc -l < $(MACRO_POWER_TABLE)) - 1 ))
	@if $(PYTHON) scripts/macro_power.py $(MACRO_POWER_DIR)/one_macro_less.tsv $(MACRO_POWER_COUNTS) \
		> $(MACRO_POWER_DIR)/one_macro_less.log; then \
		echo "macro_power.py passed a table with a macro missing"; exit 1; \
	elif ! grep -E '^FAIL .* macros, expected' $(MACRO_POWER_DIR)/one_macro_less.log; then \
		echo "macro_power.py failed for another reason:"; cat $(MACRO_POWER_DIR)/one_macro_less.log; exit 1; \
	fi
	grep -v '^BENCH summary:' $(MACRO_POWER_WORKLOAD) > $(MACRO_POWER_DIR)/no_summary.log
	@if $(PYTHON) scripts/macro_power.py $(MACRO_POWER_TABLE) \
		$(subst $(MACRO_POWER_WORKLOAD),$(MACRO_POWER_DIR)/no_summary.log,$(MACRO_POWER_COUNTS)) \
		> $(MACRO_POWER_DIR)/no_summary.out; then \
		echo "macro_power.py passed a workload log with no summary line"; exit 1; \
	elif ! grep -E '^FAIL .* no summary line' $(MACRO_POWER_DIR)/no_summary.out; then \
		echo "macro_power.py failed for another reason:"; cat $(MACRO_POWER_DIR)/no_summary.out; exit 1; \
	fi
