# BREACH COUNT SIMULATION
# The sequencer and the register block alone, with resolve and image breaches driven at their ports.
BREACH_DIR ?= $(BUILD)/breach
BREACH_TIMEOUT ?= 60
BREACH_SEED ?= 1
BREACH_BENCH := tests/breach/breach_count_tb.sv
BREACH_PATCH := tests/breach/premend.patch
BREACH_RTL := rtl/rbu_sequencer.sv rtl/rbu_regs.sv rtl/rbu_sync.sv

# Runs the bench into $(1)/sim.log and leaves the exit status in $(1)/status.
# $(1) run folder, $(2) design files
define breach_command
mkdir -p $(1); \
timeout $(BREACH_TIMEOUT) $(SIM) sim --timescale 1ns/1ps --threads 1 --top breach_count_tb \
  $(2) $(BREACH_BENCH) +seed=$(BREACH_SEED) > $(1)/sim.log 2>&1; \
echo $$? > $(1)/status
endef

# A run passes only on exit 0, a last line of BREACH PASS and no error from the simulator.
define breach_passed
[ "$$(cat $(1)/status)" = 0 ] && [ "$$(tail -n 1 $(1)/sim.log)" = "BREACH PASS" ] \
  && ! grep -q '^BREACH FAIL' $(1)/sim.log && ! grep -qE '^(ERROR|FATAL)|: (error|fatal):' $(1)/sim.log
endef

define breach_report
grep -E '^BREACH ' $(1)/sim.log | head -n 40; \
status=$$(cat $(1)/status); \
if [ "$$status" = 124 ]; then echo "BREACH FAIL: time-out after $(BREACH_TIMEOUT) s"; \
elif [ "$$status" != 0 ]; then echo "BREACH FAIL: simulator exit $$status"; tail -n 3 $(1)/sim.log; fi
endef

.PHONY: breach-count breach-count-bad

breach-count: $(BREACH_BENCH) $(BREACH_RTL)
	@echo "breach count of the RTL"
	@$(call breach_command,$(BREACH_DIR)/rtl,$(BREACH_RTL))
	@$(call breach_report,$(BREACH_DIR)/rtl)
	@$(call breach_passed,$(BREACH_DIR)/rtl)

# The patch gives the sequencer a one-bit pending image error, which loses the second image error of a run.
# The bad run must end, and must show a PROTOCOL_ERRORS read below the count driven.
breach-count-bad: $(BREACH_BENCH) $(BREACH_RTL) $(BREACH_PATCH)
	rm -rf $(BREACH_DIR)/bad
	mkdir -p $(BREACH_DIR)/bad/rtl
	cp $(BREACH_RTL) $(BREACH_DIR)/bad/rtl/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(BREACH_DIR)/bad < $(BREACH_PATCH)
	@$(call breach_command,$(BREACH_DIR)/bad,$(addprefix $(BREACH_DIR)/bad/,$(BREACH_RTL)))
	@if $(call breach_passed,$(BREACH_DIR)/bad); then \
	  echo "breach count passed with the one-bit pending image error"; exit 1; \
	fi
	@if [ "$$(cat $(BREACH_DIR)/bad/status)" = 124 ]; then \
	  echo "breach count timed out after $(BREACH_TIMEOUT) s with the one-bit pending image error"; exit 1; \
	fi
	@awk '/^BREACH FAIL cycle [0-9]+: PROTOCOL_ERRORS .* expected [0-9]+ read [0-9]+$$/ && $$(NF - 2) + 0 > $$NF + 0 \
	    { print; lost = 1 } END { exit !lost }' $(BREACH_DIR)/bad/sim.log || \
	  { echo "the bad run failed without a lost count"; $(call breach_report,$(BREACH_DIR)/bad); exit 1; }
