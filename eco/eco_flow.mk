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

# METAL-ONLY ECO STAGES
# A metal revision starts from its base level's final routed database, fill included, which the base level's own
# flow builds. The mapping compares the netlist of the changed RTL with the base's final netlist and writes the
# patch on spare cell types, and the base netlist with the patch applied must be proved equal to the reference
# before the layout is touched. The patch stage connects the spares and routes the changed nets; the timing stage
# reads the new paths on the flow's own extraction, mends misses with spare buffers and delay cells, and writes
# the final database. The report, the GDS and the views are the flow's own stages.
ifneq ($(METAL_ECO),)
BASE_FLOW := $(BASE_BUILD)/flow
ECO_SETTINGS := eco/$(ECO)/settings.tcl
METAL_ECO_COMMON := flow/metal_eco_common.tcl $(FLOW_COMMON) $(ECO_SETTINGS)
METAL_ECO_PLATFORM := $(FLOW_HOME)/platforms/asap7
METAL_ECO_LIBERTY = $(wildcard $(foreach family,INVBUF SIMPLE AO OA,$(METAL_ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_$(family)_LVT_SS_nldm_*.lib.gz)) \
	$(METAL_ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64,$(METAL_ECO_PLATFORM)/lib/NLDM/$(macro).lib)
METAL_ECO_SPARES = $(shell echo 'source $(FLOW_LEVEL_SETTINGS); puts "$$spare_prefix $$spare_group"' | tclsh)
METAL_ECO_FROZEN_LAYERS := M8 M9 V7 V8
export ECO_SETTINGS

# What CI runs of the metal revision's flow, after its sources, bench and synthesis.
CI_METAL_FLOW_STEPS := flow-final metal-eco-proof-bad metal-eco-record-bad check-final check-route scan-sim reset-sim-final early \
	flow-eq

.PHONY: metal-eco-base metal-eco-map metal-eco-proof metal-eco-proof-bad metal-eco-record metal-eco-record-bad
metal-eco-base:
	$(MAKE) --no-print-directory LEVEL=$(BASE_LEVEL) flow-final

$(BASE_FLOW)/final.odb $(BASE_FLOW)/final.def $(BASE_FLOW)/final.v $(BASE_FLOW)/scan_chains.txt: metal-eco-base ;

# MAPPING AND PROOF
$(FLOW_BUILD)/metal_eco_patch.tcl $(FLOW_BUILD)/metal_eco_patched.v: $(call flow_stamp,metal_eco_map)
	@mkdir -p $(FLOW_BUILD)
	set -o pipefail; spares="$(METAL_ECO_SPARES)"; \
	$(PYTHON) scripts/metal_eco_map.py $(FLOW_NETLIST) --base $(BASE_FLOW)/final.v --liberty $(METAL_ECO_LIBERTY) \
		--spare-prefix $${spares%% *} --spare-group "$${spares#* }" --prefix $(ECO) \
		--tcl $(FLOW_BUILD)/metal_eco_patch.tcl --netlist $(FLOW_BUILD)/metal_eco_patched.v \
		--report $(FLOW_BUILD)/metal_eco_map.rpt > $(FLOW_BUILD)/metal_eco_map.log 2>&1 \
		|| { tail -5 $(FLOW_BUILD)/metal_eco_map.log; exit 1; }
	grep -E '^patch:' $(FLOW_BUILD)/metal_eco_map.rpt
$(call flow_stamp,metal_eco_map): scripts/metal_eco_map.py scripts/eco_cones.py $(FLOW_NETLIST) $(BASE_FLOW)/final.v \
	$(FLOW_LEVEL_SETTINGS)

$(FLOW_BUILD)/metal_eco_proof.ok: $(FLOW_BUILD)/metal_eco_patched.v $(FLOW_NETLIST) $(EQ_NETLISTS_SCRIPT)
	rm -f $@
	$(EQ_NETLISTS) $(FLOW_NETLIST) $(FLOW_BUILD)/metal_eco_patched.v $(FLOW_BUILD)/metal_eco_proof \
		> $(FLOW_BUILD)/metal_eco_proof.log 2>&1 || { tail -3 $(FLOW_BUILD)/metal_eco_proof.log; exit 1; }
	tail -1 $(FLOW_BUILD)/metal_eco_proof.log
	sha256sum $(FLOW_NETLIST) $(FLOW_BUILD)/metal_eco_patched.v > $@

metal-eco-map: $(FLOW_BUILD)/metal_eco_patch.tcl
metal-eco-proof: $(FLOW_BUILD)/metal_eco_proof.ok

# The proof must fail on the base netlist without the patch.
metal-eco-proof-bad: $(BASE_FLOW)/final.v $(FLOW_NETLIST)
	mkdir -p $(FLOW_BUILD)/bad
	@if $(EQ_NETLISTS) $(FLOW_NETLIST) $(BASE_FLOW)/final.v $(FLOW_BUILD)/bad/metal_eco_proof \
		> $(FLOW_BUILD)/bad/metal_eco_proof.log 2>&1; then \
		echo "the proof passed the base netlist without the patch"; exit 1; \
	else tail -1 $(FLOW_BUILD)/bad/metal_eco_proof.log; fi

# LAYOUT STAGES
$(FLOW_BUILD)/metal_eco_patch.odb: export METAL_ECO_START = $(BASE_FLOW)/final.odb
$(FLOW_BUILD)/metal_eco_patch.odb: $(call flow_stamp,metal_eco_patch)
	$(call flow_stage,flow/metal_eco.tcl,metal_eco_patch)
$(call flow_stamp,metal_eco_patch): flow/metal_eco.tcl $(METAL_ECO_COMMON) $(FLOW_BUILD)/metal_eco_patch.tcl \
	$(FLOW_BUILD)/metal_eco_proof.ok $(BASE_FLOW)/final.odb

$(eval $(call extract_stage,metal_eco_patch))

$(FLOW_BUILD)/final.odb: $(call flow_stamp,metal_eco_timing)
	$(call flow_stage,flow/metal_eco_timing.tcl,metal_eco_timing)
$(call flow_stamp,metal_eco_timing): flow/metal_eco_timing.tcl $(METAL_ECO_COMMON) flow/corners.tcl \
	$(FLOW_BUILD)/metal_eco_patch.odb $(FLOW_BUILD)/metal_eco_patch.spef $(FLOW_SDC)

# The chains are the base's: a spare flop that the revision uses stays where it is in its chain.
$(FLOW_BUILD)/scan_chains.txt: $(BASE_FLOW)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# RECORD
# The new paths read again on the final extraction, then the record: the patch, every connection changed, the
# spares used with their places, the layers whose wires changed against the base DEF, and the new paths' timing.
$(FLOW_BUILD)/metal_eco_paths.rpt: export METAL_ECO_FROM = final
$(FLOW_BUILD)/metal_eco_paths.rpt: export METAL_ECO_READ_ONLY = 1
$(FLOW_BUILD)/metal_eco_paths.rpt: export METAL_ECO_REPORT = metal_eco_paths
$(FLOW_BUILD)/metal_eco_paths.rpt: $(call flow_stamp,metal_eco_paths)
	$(call flow_stage,flow/metal_eco_timing.tcl,metal_eco_paths)
$(call flow_stamp,metal_eco_paths): flow/metal_eco_timing.tcl $(METAL_ECO_COMMON) flow/corners.tcl \
	$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef $(FLOW_SDC)

METAL_ECO_RECORD = $(PYTHON) scripts/metal_eco_record.py --base-def $(BASE_FLOW)/final.def \
	--tech-lef $(METAL_ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef --frozen-layers $(METAL_ECO_FROZEN_LAYERS) \
	--map $(FLOW_BUILD)/metal_eco_map.rpt --patch $(FLOW_BUILD)/metal_eco_patch.rpt \
	--timing $(FLOW_BUILD)/metal_eco_timing.rpt --paths $(FLOW_BUILD)/metal_eco_paths.rpt \
	--pending signoff/pending --key $(LEVEL).metal_eco

$(FLOW_BUILD)/metal_eco.rpt: scripts/metal_eco_record.py $(BASE_FLOW)/final.def $(FLOW_BUILD)/final.def \
		$(FLOW_BUILD)/metal_eco_paths.rpt signoff/pending
	$(METAL_ECO_RECORD) --def $(FLOW_BUILD)/final.def --output $@

# The record must fail on a copy of the final DEF with a spare cell moved by one site, on one with an M8 supply
# stripe moved, and on a copy of the new paths' report with two misses added under a pending row of one miss.
metal-eco-record-bad: $(FLOW_BUILD)/metal_eco.rpt tests/cases/metal_eco_faults.py
	mkdir -p $(FLOW_BUILD)/bad
	@for fault in moved-cell moved-stripe; do \
	  $(PYTHON) tests/cases/metal_eco_faults.py $(FLOW_BUILD)/final.def $(FLOW_BUILD)/bad/$$fault.def --fault $$fault \
	    || exit 1; \
	  if $(METAL_ECO_RECORD) --def $(FLOW_BUILD)/bad/$$fault.def --output $(FLOW_BUILD)/bad/$$fault.rpt \
	      > $(FLOW_BUILD)/bad/$$fault.log; then \
	    echo "metal_eco_record.py passed the fault $$fault"; exit 1; \
	  else grep '^FAIL' $(FLOW_BUILD)/bad/$$fault.rpt; fi; \
	done
	cp $(FLOW_BUILD)/metal_eco_paths.rpt $(FLOW_BUILD)/bad/more_misses_paths.rpt
	printf '%s\n' 'miss: setup func bad_path_a -1.0 ps' 'miss: hold func bad_path_b -1.0 ps' \
		>> $(FLOW_BUILD)/bad/more_misses_paths.rpt
	grep -v '^$(LEVEL)\.metal_eco ' signoff/pending > $(FLOW_BUILD)/bad/more_misses_pending
	printf '%s\n' '$(LEVEL).metal_eco [1 miss]  one new path missed' >> $(FLOW_BUILD)/bad/more_misses_pending
	@if $(METAL_ECO_RECORD) --def $(FLOW_BUILD)/final.def --paths $(FLOW_BUILD)/bad/more_misses_paths.rpt \
	    --pending $(FLOW_BUILD)/bad/more_misses_pending --output $(FLOW_BUILD)/bad/more_misses.rpt \
	    > $(FLOW_BUILD)/bad/more_misses.log \
	    || ! grep -q "over $(LEVEL).metal_eco's 1 miss" $(FLOW_BUILD)/bad/more_misses.rpt; then \
	  echo "metal_eco_record.py passed two misses more than the paths report holds under a row of one miss"; exit 1; \
	else grep '^FAIL' $(FLOW_BUILD)/bad/more_misses.rpt; fi

metal-eco-record: $(FLOW_BUILD)/metal_eco.rpt
flow-final: $(FLOW_BUILD)/metal_eco.rpt $(FLOW_BUILD)/scan_chains.txt
endif
