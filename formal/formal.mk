# MUTANT PROOFS
# Each mutant of the AHB slave and the core registers runs against the design in one miter. The proofs of
# reset_seen_stuck, address_load and releasing_reset must pass. wdata_load must fail, since the bench's cut-write case catches it,
# which shows that the miter can tell the two apart.
FORMAL_DIR ?= build/formal
FORMAL_TIMEOUT ?= 1200
FORMAL_EQUAL := reset_seen_stuck address_load releasing_reset
FORMAL_DIFFERENT := wdata_load
FORMAL_SOURCES := rtl/rbu_sync.sv rtl/rbu_reset_sync.sv rtl/rbu_ahb.sv rtl/rbu_regs.sv
FORMAL_MITER ?= formal/ahb_mutants.sv
FORMAL_PARAMETERS ?=

.PHONY: proofs

proofs: log-proof $(addprefix $(FORMAL_DIR)/,$(addsuffix /result,$(FORMAL_EQUAL) $(FORMAL_DIFFERENT)))
	@failed=; \
	for name in $(FORMAL_EQUAL); do \
	  grep -q '^PASS' $(FORMAL_DIR)/$$name/result || failed="$$failed $$name"; \
	done; \
	for name in $(FORMAL_DIFFERENT); do \
	  grep -q '^FAIL' $(FORMAL_DIR)/$$name/result || failed="$$failed $$name"; \
	done; \
	for name in $(FORMAL_EQUAL) $(FORMAL_DIFFERENT); do echo "$$name: $$(cat $(FORMAL_DIR)/$$name/result)"; done; \
	if [ -n "$$failed" ]; then echo "proofs failed:$$failed"; exit 1; fi

$(FORMAL_DIR)/%/result: $(FORMAL_MITER) formal/ahb_mutants.sby formal/mutate.py formal/share_registers.py \
		formal/step_enable.v formal/step_register.v $(FORMAL_SOURCES)
	rm -rf $(FORMAL_DIR)/$*
	python3 formal/mutate.py rtl $* $(FORMAL_DIR)/$*
	yosys -q -l $(FORMAL_DIR)/$*/miter.log -p "read_slang $(FORMAL_SOURCES) $(FORMAL_DIR)/$*/mutant.sv \
	  $(FORMAL_MITER) --top ahb_miter $(FORMAL_PARAMETERS); hierarchy -top ahb_miter; proc; memory -nomap; memory_map; opt_clean; \
	  select -set miter w:step_clk %co:+[CLK] t:\$$dff %i; setundef -zero -init t:\$$dff @miter %d; \
	  techmap -map formal/step_enable.v t:\$$dff @miter %d; techmap -map formal/step_register.v @miter; opt_clean; \
	  select -assert-none t:\$$dff t:\$$dffe t:\$$sdff t:\$$adff t:\$$mem* t:\$$dlatch; \
	  write_json $(FORMAL_DIR)/$*/full.json"
	python3 formal/share_registers.py $(FORMAL_DIR)/$*/full.json $(FORMAL_DIR)/$*/shared.json \
	  "$$(cat $(FORMAL_DIR)/$*/seeds.txt)" > $(FORMAL_DIR)/$*/shared.txt
	yosys -q -p "read_json $(FORMAL_DIR)/$*/shared.json; opt_clean; write_rtlil $(FORMAL_DIR)/$*/miter.il"
	cp formal/ahb_mutants.sby $(FORMAL_DIR)/$*/
	cd $(FORMAL_DIR)/$* && timeout $(FORMAL_TIMEOUT) sby -f ahb_mutants.sby > sby.log 2>&1 || true
	if [ -f $(FORMAL_DIR)/$*/ahb_mutants/status ]; then cp $(FORMAL_DIR)/$*/ahb_mutants/status $@; \
	else echo "ERROR no verdict (see $(FORMAL_DIR)/$*/sby.log)" > $@; fi

# LOG WRITE ENABLE
# The harness of formal/log_harness.py: a walk reads only records written since their last read, proved by
# k-induction under the log's environment rules; without the walk's target rule a bounded check must find a read of
# an unwritten record, and the cover run must reach a read of a written one, so that the rules are not contradictory.
LOG_PROOF_DIR := $(FORMAL_DIR)-log
LOG_PROOF_SOURCES := rtl/rbu_log.sv rtl/rbu_secded_encode.sv rtl/rbu_secded_decode.sv
LOG_PROOF_TIMEOUT ?= 600

$(LOG_PROOF_DIR)/%/log.il: formal/log_harness.py $(LOG_PROOF_SOURCES)
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 formal/log_harness.py rtl $(@D)/log.sv $(if $(filter bad,$*),bad)
	yosys -q -l $(@D)/yosys.log -p "read_slang $(@D)/log.sv rtl/rbu_secded_encode.sv rtl/rbu_secded_decode.sv --top rbu_log; \
	  hierarchy -top rbu_log; proc; memory -nomap; memory_map; opt_clean; setundef -zero -init t:\$$dff; write_rtlil $@"

$(LOG_PROOF_DIR)/%/result: $(LOG_PROOF_DIR)/%/log.il formal/log_write.sby
	cp formal/log_write.sby $(@D)/
	cd $(@D) && timeout $(LOG_PROOF_TIMEOUT) sby -f log_write.sby $* > sby.log 2>&1 || true
	if [ -f $(@D)/log_write_$*/status ]; then cp $(@D)/log_write_$*/status $@; \
	else echo "ERROR no verdict (see $(@D)/sby.log)" > $@; fi

.PHONY: log-proof
log-proof: $(addprefix $(LOG_PROOF_DIR)/,prove/result bad/result cover/result)
	@for task in prove bad cover; do echo "log_write $$task: $$(cat $(LOG_PROOF_DIR)/$$task/result)"; done
	@grep -q '^PASS' $(LOG_PROOF_DIR)/prove/result && grep -q '^FAIL' $(LOG_PROOF_DIR)/bad/result \
		&& grep -q '^PASS' $(LOG_PROOF_DIR)/cover/result || { echo "log-proof failed"; exit 1; }

# LOG ENVIRONMENT RULES IN THE BENCH
# formal/log_rules.sv checks the rules that make log-proof assumes in every cycle of every bench run of the level,
# bound into each lane's log. A build with the full-log limit one record short must fail run logfull.
LOG_RULES_DIR := $(BUILD)/tb-log-rules
LOG_RULES_BAD_DIR := $(BUILD)/tb-log-rules-bad

.PHONY: log-rules log-rules-bad
log-rules:
	$(MAKE) --no-print-directory bench TB_DIR=$(LOG_RULES_DIR) TB_DESIGN="$(TB_DESIGN) formal/log_rules.sv"
	@if grep -l 'LOG RULE' $(LOG_RULES_DIR)/*.log; then echo "log-rules: a rule broke"; exit 1; fi
	@echo "log-rules: no rule broke in $$(ls $(LOG_RULES_DIR)/*.log | grep -vc build.log) runs"

log-rules-bad:
	@if $(MAKE) --no-print-directory bench RUN=logfull TB_DIR=$(LOG_RULES_BAD_DIR) \
		TB_DESIGN="$(TB_DESIGN) formal/log_rules.sv" TB_DEFINES="$(TB_DEFINES) +define+RBU_LOG_RULES_BAD" \
		> $(LOG_RULES_BAD_DIR).log 2>&1; then echo "log-rules-bad: run logfull passed a limit one record short"; exit 1; \
	elif grep -q 'LOG RULE' $(LOG_RULES_BAD_DIR)/logfull.log; then grep -m 1 'LOG RULE' $(LOG_RULES_BAD_DIR)/logfull.log; \
		echo "log-rules-bad: the short limit breaks, as it must"; \
	else tail -5 $(LOG_RULES_BAD_DIR).log; echo "log-rules-bad: failed without a rule message"; exit 1; fi
