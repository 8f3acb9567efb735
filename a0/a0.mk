# THE BASE REVISION
# rbu_a0 takes rbu_lp's stages. Its global placement stage also inserts the spare cell groups, so that the scan
# stitch that follows puts the spare flops into their clocks' chains. The stage writes its list of groups, to which
# the floorplan check holds the placed and the final layout.
ifeq ($(DERIVATIVE),a0)
GLOBAL_STAGE_SCRIPT := flow/spares.tcl
FLOORPLAN_SPARES = --spares a0/settings.tcl $(FLOW_BUILD)/spares.tsv
CI_SPARE_STEPS := spare-report check-spares-bad

.PHONY: spare-report check-spares-bad

# SPARE REPORT
# Spares by type, region and clock, the chains that hold the spare flops, and the cell, hold buffer and SLVT
# shares of the final layout with and without the spares.
spare-report: $(BUILD)/flow/final.odb scripts/spare_report.py scripts/area_report.py
	mkdir -p $(MEASURE_DIR)
	set -o pipefail; $(PYTHON) scripts/spare_report.py $(FLOW_BUILD)/final.def --plan $(FLOW_BUILD)/spares.tsv \
		--chains $(FLOW_BUILD)/scan_chains.txt --outline $(FLOW_OUTLINE) | tee $(MEASURE_DIR)/spares.rpt

# Each spare check must fail on a copy of the final layout with its own fault: a group removed, every group
# within 40 um of one removed, every other group of each control region removed, a spare moved onto its
# neighbour, a spare input taken off its tie, and a spare flop taken out of its chain.
SPARE_FAULTS := remove-group:groups clear-around:spread thin-regions:density move-cell:places open-input:ties \
	bypass-flop:flops

check-spares-bad: $(BUILD)/flow/final.odb tests/cases/spare_faults.py
	mkdir -p $(FLOW_BUILD)/bad
	@for fault in $(SPARE_FAULTS); do \
	  name=$${fault%%:*}; check=$${fault##*:}; copy=$(FLOW_BUILD)/bad/spares_$$name; \
	  $(PYTHON) tests/cases/spare_faults.py $(FLOW_BUILD)/final.def $$copy.def --fault $$name || exit 1; \
	  if $(PYTHON) scripts/check_floorplan.py $$copy.def --outline $(FLOW_OUTLINE) $(FLOORPLAN_SETTINGS) > $$copy.log \
	      || ! grep -q "^FAIL spare $$check:" $$copy.log; then \
	    echo "check_floorplan.py passed the spare check '$$check' on a layout with the fault $$name"; exit 1; \
	  else grep "^FAIL spare $$check:" $$copy.log; fi; \
	done
endif

