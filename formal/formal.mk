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

proofs: $(addprefix $(FORMAL_DIR)/,$(addsuffix /result,$(FORMAL_EQUAL) $(FORMAL_DIFFERENT)))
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
