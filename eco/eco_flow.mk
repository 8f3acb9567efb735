# FUNCTIONAL ECO STAGES
# An ECO level starts from its base level's routed database before fill, which the base level's own flow builds.
# The patch stage copies the changed registers' cones from the resynthesized netlist, places the new cells with
# every other cell locked and routes the changed nets. Two repair steps follow, each a session that reads the
# constraints once, then fill. Extraction, the timing report, the GDS and the views are the flow's own stages.
ifeq ($(ECO),eco1)
BASE_FLOW := $(BASE_BUILD)/flow
ECO_DIR := eco/$(ECO)
ECO_SETTINGS := $(ECO_DIR)/settings.tcl
ECO_LEVEL_SETTINGS := $(wildcard $(ECO_DIR)/settings$(BASE_SUFFIX).tcl)
ECO_BASE_NETLIST := $(BASE_BUILD)/synth/$(TOP).v
ECO_REGISTERS = $(shell echo 'source $(ECO_SETTINGS); puts $$eco_registers' | tclsh)
ECO_STAGE_COMMON := $(FLOW_COMMON) $(ECO_SETTINGS) $(ECO_LEVEL_SETTINGS)
export ECO_SETTINGS ECO_LEVEL_SETTINGS

.PHONY: eco-base
eco-base:
	$(MAKE) --no-print-directory LEVEL=$(BASE_LEVEL) synth flow-eco

$(BASE_FLOW)/8_4_eco.odb $(BASE_FLOW)/scan_chains.txt $(ECO_BASE_NETLIST): eco-base ;

$(FLOW_BUILD)/eco_cones.tcl: scripts/eco_cones.py $(FLOW_NETLIST) $(ECO_BASE_NETLIST) $(ECO_SETTINGS)
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_cones.py $(FLOW_NETLIST) --base $(ECO_BASE_NETLIST) --registers $(ECO_REGISTERS) --output $@

$(FLOW_BUILD)/eco_patch.odb: export ECO_START = $(BASE_FLOW)/8_4_eco.odb
$(FLOW_BUILD)/eco_patch.odb: export ECO_CHAINS_IN = $(BASE_FLOW)/scan_chains.txt
$(FLOW_BUILD)/eco_patch.odb: $(call flow_stamp,eco_patch)
	$(call flow_stage,flow/eco_patch.tcl,eco_patch)
$(call flow_stamp,eco_patch): flow/eco_patch.tcl $(ECO_STAGE_COMMON) $(FLOW_BUILD)/eco_cones.tcl $(BASE_FLOW)/8_4_eco.odb \
	$(BASE_FLOW)/scan_chains.txt

$(FLOW_BUILD)/scan_chains.txt: $(FLOW_BUILD)/eco_patch.odb ;

$(foreach stage,eco_patch eco_hold,$(eval $(call extract_stage,$(stage))))

$(FLOW_BUILD)/eco_hold.odb: export ECO_FROM = eco_patch
$(FLOW_BUILD)/eco_hold.odb: export ECO_TO = eco_hold
$(FLOW_BUILD)/eco_hold.odb: export ECO_STEP = hold
$(FLOW_BUILD)/eco_hold.odb: $(call flow_stamp,eco_hold)
	$(call flow_stage,flow/eco_repair.tcl,eco_hold)
$(call flow_stamp,eco_hold): flow/eco_repair.tcl $(ECO_STAGE_COMMON) $(FLOW_CLOCK) $(FLOW_BUILD)/eco_patch.odb \
	$(FLOW_BUILD)/eco_patch.spef $(FLOW_SDC)

$(FLOW_BUILD)/eco_setup.odb: export ECO_FROM = eco_hold
$(FLOW_BUILD)/eco_setup.odb: export ECO_TO = eco_setup
$(FLOW_BUILD)/eco_setup.odb: export ECO_STEP = setup
$(FLOW_BUILD)/eco_setup.odb: $(call flow_stamp,eco_setup)
	$(call flow_stage,flow/eco_repair.tcl,eco_setup)
$(call flow_stamp,eco_setup): flow/eco_repair.tcl $(ECO_STAGE_COMMON) $(FLOW_CLOCK) $(FLOW_BUILD)/eco_hold.odb \
	$(FLOW_BUILD)/eco_hold.spef $(FLOW_SDC)

$(FLOW_BUILD)/final.odb: export ECO_FROM = eco_setup
$(FLOW_BUILD)/final.odb: $(call flow_stamp,9_final)
	$(call flow_stage,flow/eco_finish.tcl,9_final)
$(call flow_stamp,9_final): flow/eco_finish.tcl $(FLOW_COMMON) flow/corners.tcl $(FLOW_BUILD)/eco_setup.odb

.PHONY: eco-patch eco-repair
eco-patch: $(FLOW_BUILD)/eco_patch.odb
eco-repair: $(FLOW_BUILD)/eco_setup.odb
endif

# SESSIONS OF ONE READING
# A routed stage of the ECO (the final layout by default) read once with the scan enable free and once with it
# held at 0, each in a session of its own, with the slew and capacitance violators of each reading.
ifeq ($(ECO),eco1)
ECO_CHECK_STAGE ?= final
ECO_CHECK_DIR := $(FLOW_BUILD)/check_$(ECO_CHECK_STAGE)

.PHONY: eco-check
eco-check: $(FLOW_BUILD)/$(ECO_CHECK_STAGE).odb $(FLOW_BUILD)/$(ECO_CHECK_STAGE).spef flow/eco_check.tcl
	@mkdir -p $(ECO_CHECK_DIR)
	@for free in 1 0; do \
		ECO_CHECK_STAGE=$(ECO_CHECK_STAGE) ECO_CHECK_SCAN_FREE=$$free ECO_CHECK_REPORT=$(ECO_CHECK_DIR)/free$$free.rpt \
		ECO_CHECK_LIMITS=$(ECO_CHECK_DIR)/limits_free$$free.rpt $(PNR) -exit -no_init flow/eco_check.tcl \
			> $(ECO_CHECK_DIR)/free$$free.log 2>&1 || { tail -5 $(ECO_CHECK_DIR)/free$$free.log; exit 1; }; \
		cat $(ECO_CHECK_DIR)/free$$free.rpt; \
	done
endif
