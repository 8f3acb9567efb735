# PLACE AND ROUTE STAGES
# The router's name comes from tools/tools.mk; OpenROAD itself draws the pictures.
PNR ?= openroad
OPENROAD ?= openroad
PYTHON ?= python3

FLOW_BUILD := $(BUILD)/flow
FLOW_NETLIST := $(BUILD)/synth/$(TOP).v
FLOW_SDC ?= constraints/rbu.sdc
FLOW_OUTLINE ?= flow/outline.tcl
FLOW_TOP := $(TOP)
export FLOW_BUILD FLOW_NETLIST FLOW_SDC FLOW_OUTLINE FLOW_LEVEL_SETTINGS FLOW_TOP

FLOW_COMMON := flow/common.tcl flow/settings.tcl $(FLOW_SETTINGS_SOURCED) $(FLOW_LEVEL_SETTINGS) $(FLOW_OUTLINE)

# CONTENT STAMPS
# A stage depends on a stamp that holds the hashes of its inputs. The stamp is rewritten only when a hash
# changes, so a stage is redone when the content of an input changes, not its date (a fresh checkout, a copy).
flow_stamp = $(FLOW_BUILD)/stamps/$(1).sha

.PHONY: FORCE
FORCE:

$(FLOW_BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each stage reads the database of the one before and writes its own, with a log and its run time. A third
# argument names another program for the stage.
define flow_stage
	@mkdir -p $(FLOW_BUILD)
	@start=$$(date +%s); \
	$(or $(3),$(PNR)) -exit -no_init $(1) > $(FLOW_BUILD)/$(2).log 2>&1; status=$$?; \
	echo "$(2): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(FLOW_BUILD)/times.log; \
	if [ $$status -ne 0 ]; then tail -20 $(FLOW_BUILD)/$(2).log; exit 1; fi
endef

.PHONY: outline flow flow-floorplan flow-macros flow-pins flow-grid flow-scan flow-place flow-ir \
	flow-congestion flow-picture check-floorplan check-floorplan-bad \
	flow-cts flow-groute flow-route flow-eco flow-final flow-gds layout-picture measure measure-bad

outline: $(FLOW_NETLIST) flow/outline.py flow/settings.tcl
	$(PYTHON) flow/outline.py $(FLOW_NETLIST) --output $(FLOW_OUTLINE)

$(FLOW_BUILD)/1_floorplan.odb: $(call flow_stamp,1_floorplan)
	$(call flow_stage,flow/floorplan.tcl,1_floorplan)
$(call flow_stamp,1_floorplan): flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_NETLIST)

$(FLOW_BUILD)/2_macros.odb: $(call flow_stamp,2_macros)
	$(call flow_stage,flow/macros.tcl,2_macros)
$(call flow_stamp,2_macros): flow/macros.tcl $(FLOW_COMMON) $(FLOW_BUILD)/1_floorplan.odb

$(FLOW_BUILD)/3_pins.odb: $(call flow_stamp,3_pins)
	$(call flow_stage,flow/pins.tcl,3_pins)
$(call flow_stamp,3_pins): flow/pins.tcl $(FLOW_COMMON) $(FLOW_BUILD)/2_macros.odb

$(FLOW_BUILD)/4_grid.odb: $(call flow_stamp,4_grid)
	$(call flow_stage,flow/grid.tcl,4_grid)
$(call flow_stamp,4_grid): flow/grid.tcl $(FLOW_COMMON) $(FLOW_BUILD)/3_pins.odb

$(FLOW_BUILD)/5_1_scan.odb: $(call flow_stamp,5_1_scan)
	$(call flow_stage,flow/scan_swap.tcl,5_1_scan)
$(call flow_stamp,5_1_scan): flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW_BUILD)/4_grid.odb

# A level may run a script of its own for this stage, one that runs global.tcl and then adds to its result
# (rbu_a0's spare cells, a0/a0.mk).
GLOBAL_STAGE_SCRIPT ?= flow/global.tcl
GLOBAL_STAGE_INPUTS ?=

$(FLOW_BUILD)/5_2_global.odb: $(call flow_stamp,5_2_global)
	$(call flow_stage,$(GLOBAL_STAGE_SCRIPT),5_2_global)
$(call flow_stamp,5_2_global): flow/global.tcl $(GLOBAL_STAGE_SCRIPT) $(GLOBAL_STAGE_INPUTS) $(FLOW_COMMON) \
	$(FLOW_BUILD)/5_1_scan.odb $(FLOW_SDC)

$(FLOW_BUILD)/5_3_stitch.odb: $(call flow_stamp,5_3_stitch)
	$(call flow_stage,flow/scan_stitch.tcl,5_3_stitch)
$(call flow_stamp,5_3_stitch): flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_BUILD)/5_2_global.odb

$(FLOW_BUILD)/6_place.odb: $(call flow_stamp,6_place)
	$(call flow_stage,flow/place.tcl,6_place)
$(call flow_stamp,6_place): flow/place.tcl $(FLOW_COMMON) $(FLOW_BUILD)/5_3_stitch.odb $(FLOW_SDC)

$(FLOW_BUILD)/ir.rpt: $(call flow_stamp,ir)
	$(call flow_stage,flow/ir.tcl,ir)
$(call flow_stamp,ir): flow/ir.tcl $(FLOW_COMMON) $(FLOW_BUILD)/6_place.odb

flow-floorplan: $(FLOW_BUILD)/1_floorplan.odb
flow-macros: $(FLOW_BUILD)/2_macros.odb
flow-pins: $(FLOW_BUILD)/3_pins.odb
flow-grid: $(FLOW_BUILD)/4_grid.odb
flow-scan: $(FLOW_BUILD)/5_3_stitch.odb
flow-place: $(FLOW_BUILD)/6_place.odb
flow-ir: $(FLOW_BUILD)/ir.rpt
flow-congestion: $(FLOW_BUILD)/6_place.odb
	$(call flow_stage,flow/congestion.tcl,congestion)
flow: flow-place check-floorplan

flow-picture: $(FLOW_BUILD)/6_place.odb
	mkdir -p doc
	PICTURE_DEF=$(FLOW_BUILD)/6_place.def PICTURE_PNG=doc/layout_placed$(LEVEL_SUFFIX).png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1
	PICTURE_DEF=$(FLOW_BUILD)/4_grid.def PICTURE_PNG=$(FLOW_BUILD)/grid.png PICTURE_GRID=1 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init flow/picture.tcl >> $(FLOW_BUILD)/picture.log 2>&1

# A level's own settings file overrides the common one, as in the flow. A level with spare cells also holds the
# layout to its spare groups (a0/a0.mk).
FLOORPLAN_SETTINGS := $(addprefix --settings ,flow/settings.tcl $(FLOW_SETTINGS_SOURCED) $(FLOW_LEVEL_SETTINGS))
ifneq ($(FLOORPLAN_SPARES),)
FLOORPLAN_SETTINGS += $(FLOORPLAN_SPARES)
endif

check-floorplan: $(FLOW_BUILD)/6_place.odb
	$(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/6_place.def --outline $(FLOW_OUTLINE) $(FLOORPLAN_SETTINGS)

# The check must fail on a copy of the placed design with one log macro turned by 90 degrees. An ECO level has
# no placement stage of its own and turns a macro of its final layout.
FLOORPLAN_BAD_STAGE := $(if $(ECO),final,6_place)

check-floorplan-bad: $(FLOW_BUILD)/$(FLOORPLAN_BAD_STAGE).odb
	$(PYTHON) tests/cases/turn_macro.py $(FLOW_BUILD)/$(FLOORPLAN_BAD_STAGE).def $(FLOW_BUILD)/bad/turned_macro.def
	@if $(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/bad/turned_macro.def --outline $(FLOW_OUTLINE) $(FLOORPLAN_SETTINGS) \
		> $(FLOW_BUILD)/bad/turned_macro.log; then \
		echo "check_floorplan.py passed a turned macro"; exit 1; \
	else grep FAIL $(FLOW_BUILD)/bad/turned_macro.log; fi

# CLOCK TREE, ROUTING AND FINISH
# A derivative has its own tree, global route and repair stages (lp/lp.mk).
FLOW_CLOCK := flow/corners.tcl flow/clock.tcl

ifeq ($(DERIVATIVE),)
$(FLOW_BUILD)/7_cts.odb: $(call flow_stamp,7_cts)
	$(call flow_stage,flow/cts.tcl,7_cts)
$(call flow_stamp,7_cts): flow/cts.tcl $(FLOW_COMMON) $(FLOW_CLOCK) $(FLOW_BUILD)/6_place.odb $(FLOW_SDC)

$(FLOW_BUILD)/8_1_groute.odb: $(call flow_stamp,8_1_groute)
	$(call flow_stage,flow/global_route.tcl,8_1_groute)
$(call flow_stamp,8_1_groute): flow/global_route.tcl $(FLOW_COMMON) $(FLOW_CLOCK) $(FLOW_BUILD)/7_cts.odb
endif

$(FLOW_BUILD)/8_2_route.odb: $(call flow_stamp,8_2_route)
	$(call flow_stage,flow/route.tcl,8_2_route)
$(call flow_stamp,8_2_route): flow/route.tcl $(FLOW_COMMON) $(FLOW_BUILD)/8_1_groute.odb

# EXTRACTION
# Each routed stage's parasitics come from its DEF, in OpenROAD's extractor with the kit's via resistances, as
# sign-off extracts them (tools/README.rst says why).
define extract_stage
$(FLOW_BUILD)/$(1).spef: export EXTRACT_STAGE = $(1)
$(FLOW_BUILD)/$(1).spef: $(call flow_stamp,$(1)_spef)
	$$(call flow_stage,flow/extract.tcl,$(1)_spef,$(OPENROAD))
$(call flow_stamp,$(1)_spef): flow/extract.tcl $(FLOW_COMMON) $(FLOW_BUILD)/$(1).def
endef
$(foreach stage,8_2_route 8_3_eco final,$(eval $(call extract_stage,$(stage))))

# The released levels' own ECO rounds and fill. A functional ECO level has stages of its own in eco/eco_flow.mk,
# and a derivative in its own folder.
ifeq ($(ECO)$(DERIVATIVE),)
# Two ECO rounds: the second judges the first one's buffers on their routed wires.
$(FLOW_BUILD)/8_3_eco.odb: export ECO_FROM = 8_2_route
$(FLOW_BUILD)/8_3_eco.odb: export ECO_TO = 8_3_eco
$(FLOW_BUILD)/8_3_eco.odb: $(call flow_stamp,8_3_eco)
	$(call flow_stage,flow/eco.tcl,8_3_eco)
$(call flow_stamp,8_3_eco): flow/eco.tcl $(FLOW_COMMON) $(FLOW_CLOCK) $(FLOW_BUILD)/8_2_route.odb \
	$(FLOW_BUILD)/8_2_route.spef $(FLOW_SDC)

$(FLOW_BUILD)/8_4_eco.odb: export ECO_FROM = 8_3_eco
$(FLOW_BUILD)/8_4_eco.odb: export ECO_TO = 8_4_eco
$(FLOW_BUILD)/8_4_eco.odb: $(call flow_stamp,8_4_eco)
	$(call flow_stage,flow/eco.tcl,8_4_eco)
$(call flow_stamp,8_4_eco): flow/eco.tcl $(FLOW_COMMON) $(FLOW_CLOCK) $(FLOW_BUILD)/8_3_eco.odb \
	$(FLOW_BUILD)/8_3_eco.spef $(FLOW_SDC)

$(FLOW_BUILD)/final.odb: $(call flow_stamp,9_final)
	$(call flow_stage,flow/finish.tcl,9_final)
$(call flow_stamp,9_final): flow/finish.tcl $(FLOW_COMMON) $(FLOW_BUILD)/8_4_eco.odb

endif

$(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb ;

# Timing of the final layout on its own parasitics, with the worst endpoints of each corner
$(FLOW_BUILD)/9_final.rpt: $(call flow_stamp,9_report)
	$(call flow_stage,flow/report.tcl,9_report)
$(call flow_stamp,9_report): flow/report.tcl $(FLOW_COMMON) flow/corners.tcl $(FLOW_BUILD)/final.odb \
	$(FLOW_BUILD)/final.spef $(FLOW_SDC)

# The fakeram and fakeregfile macros have no layout, so they stay empty black boxes in the GDS.
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

$(FLOW_BUILD)/final.gds: $(call flow_stamp,9_gds)
	@start=$$(date +%s); \
	$(KLAYOUT_PYTHON) flow/merge_gds.py $(FLOW_BUILD)/final.def $@ > $(FLOW_BUILD)/9_gds.log 2>&1; status=$$?; \
	echo "9_gds: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(FLOW_BUILD)/times.log; \
	tail -3 $(FLOW_BUILD)/9_gds.log; exit $$status
$(call flow_stamp,9_gds): flow/merge_gds.py $(FLOW_BUILD)/final.def

flow-cts: $(FLOW_BUILD)/7_cts.odb
flow-groute: $(FLOW_BUILD)/8_1_groute.odb
flow-route: $(FLOW_BUILD)/8_2_route.odb
flow-eco: $(FLOW_BUILD)/8_4_eco.odb
flow-final: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/9_final.rpt
flow-gds: $(FLOW_BUILD)/final.gds

LAYOUT_PICTURE := doc/layout$(LEVEL_SUFFIX).png

layout-picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(FLOW_BUILD)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init flow/picture.tcl > $(FLOW_BUILD)/picture_final.log 2>&1

# MEASUREMENT
# Clock arrivals at every corner and mode, read on the final layout and its extracted parasitics, then judged
# with the cell areas against the specification's limits. Sign-off holds clock slew to 60 ps at the typical
# corner, and the report holds every pin of the clock network to that limit there.
MEASURE_DIR ?= $(BUILD)/measure
MEASURE_CORNERS := slow typical fast
CLOCK_SLEW_MAX ?= 60
MEASURE_MODES := func shift
MEASURE_TABLES := $(foreach corner,$(MEASURE_CORNERS),$(foreach mode,$(MEASURE_MODES),$(MEASURE_DIR)/clock_$(corner)_$(mode).tsv))

$(MEASURE_DIR)/clock_%.tsv: scripts/clock_report.tcl $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.spef $(FLOW_SDC)
	@mkdir -p $(MEASURE_DIR)
	MEASURE_CORNER=$(word 1,$(subst _, ,$*)) MEASURE_MODE=$(word 2,$(subst _, ,$*)) MEASURE_CLOCK=clk \
	MEASURE_DEF=$(FLOW_BUILD)/final.def MEASURE_SPEF=$(FLOW_BUILD)/final.spef MEASURE_TSV=$@ \
		$(PNR) -exit -no_init scripts/clock_report.tcl > $(MEASURE_DIR)/clock_$*.log 2>&1 \
		|| (tail -5 $(MEASURE_DIR)/clock_$*.log; exit 1)

# The macro clock pins are also read after the tree, on its estimated wires, and after routing ahead of the ECO,
# at the slow and fast corners. Only the window is judged there: the tree must bring every pin into it, so that
# the ECO only trims. The reading after routing is printed and not judged.
MEASURE_STAGE_CORNERS := slow fast
MEASURE_STAGE_TABLES := $(if $(ECO),,$(foreach stage,tree route,$(foreach corner,$(MEASURE_STAGE_CORNERS),\
	$(MEASURE_DIR)/clock_$(stage)_$(corner).tsv)))

$(MEASURE_DIR)/clock_tree_%.tsv: scripts/clock_report.tcl $(FLOW_BUILD)/7_cts.odb $(FLOW_SDC)
	@mkdir -p $(MEASURE_DIR)
	MEASURE_CORNER=$* MEASURE_MODE=func MEASURE_CLOCK=clk MEASURE_DEF=$(FLOW_BUILD)/7_cts.def \
	MEASURE_SPEF=$(FLOW_BUILD)/7_cts_$*.spef MEASURE_TSV=$@ \
		$(PNR) -exit -no_init scripts/clock_report.tcl > $(MEASURE_DIR)/clock_tree_$*.log 2>&1 \
		|| (tail -5 $(MEASURE_DIR)/clock_tree_$*.log; exit 1)

$(MEASURE_DIR)/clock_route_%.tsv: scripts/clock_report.tcl $(FLOW_BUILD)/8_2_route.spef $(FLOW_SDC)
	@mkdir -p $(MEASURE_DIR)
	MEASURE_CORNER=$* MEASURE_MODE=func MEASURE_CLOCK=clk MEASURE_DEF=$(FLOW_BUILD)/8_2_route.def \
	MEASURE_SPEF=$(FLOW_BUILD)/8_2_route.spef MEASURE_TSV=$@ \
		$(PNR) -exit -no_init scripts/clock_report.tcl > $(MEASURE_DIR)/clock_route_$*.log 2>&1 \
		|| (tail -5 $(MEASURE_DIR)/clock_route_$*.log; exit 1)

# Every table must hold each macro clock pin of the layout that it was read on, and no other.
# The macro window of a level, after the tree or on the final layout, is an open item while signoff/pending
# lists LEVEL.clock.macro_window.tree or LEVEL.clock.macro_window.final.
MEASURE_PENDING = --pending signoff/pending --key $(LEVEL).clock.macro_window

# An ECO level keeps its base level's tree, which the base level's own tables judge after the tree and routing.
measure: $(MEASURE_TABLES) $(MEASURE_STAGE_TABLES) scripts/clock_report.py scripts/area_report.py
ifeq ($(ECO),)
	set -o pipefail; $(PYTHON) scripts/clock_report.py --def $(FLOW_BUILD)/7_cts.def --macros-only $(MEASURE_PENDING).tree \
		$(foreach corner,$(MEASURE_STAGE_CORNERS),tree:$(corner):func:$(MEASURE_DIR)/clock_tree_$(corner).tsv) \
		$(foreach corner,$(MEASURE_STAGE_CORNERS),route:$(corner):func:$(MEASURE_DIR)/clock_route_$(corner).tsv) \
		--unjudged route | tee $(MEASURE_DIR)/clock_stages.rpt
else
	@echo "clock after the tree and routing: judged at $(BASE_LEVEL) whose tree this level keeps"
endif
	set -o pipefail; $(PYTHON) scripts/clock_report.py --def $(FLOW_BUILD)/final.def $(MEASURE_PENDING).final \
		--clock-slew-max $(CLOCK_SLEW_MAX) --slew-key $(LEVEL).clock.slew --skew-key $(LEVEL).clock.skew \
		$(foreach corner,$(MEASURE_CORNERS),$(foreach mode,$(MEASURE_MODES),$(corner):$(mode):$(MEASURE_DIR)/clock_$(corner)_$(mode).tsv)) \
		| tee $(MEASURE_DIR)/clock.rpt
	set -o pipefail; $(PYTHON) scripts/area_report.py $(FLOW_BUILD)/final.def --outline $(FLOW_OUTLINE) \
		| tee $(MEASURE_DIR)/area.rpt

# Each report must fail on a bad input: a copy of the slow table with one macro clock pin made 100 ps late,
# another with one macro clock pin 15 ps after the register mean, another without one macro clock pin, a copy
# of the typical table with one register clock pin at 75 ps of slew, and the final layout held to limits that it
# can't meet. Under a pending row the clock report must fail on: every macro pin 40 ps after the mean against a
# figure of one pin at +12.4 ps, the slew copy against a figure of 64.7 ps, a copy of the slow table with one
# register clock pin 100 ps late against a skew figure of 61.0 ps, a figure at a corner whose macro pins
# all lie on the mean, a figure over a copy whose macro pins all lie on the mean, and a row without figures.
measure-bad: $(MEASURE_DIR)/clock_slow_func.tsv $(MEASURE_DIR)/clock_typical_func.tsv
	awk -F'\t' -v OFS='\t' '$$1 == "macro" && !done { $$4 += 100; done = 1 } { print }' $< > $(MEASURE_DIR)/bad_late_macro.tsv
	@if $(PYTHON) scripts/clock_report.py --def $(FLOW_BUILD)/final.def slow:func:$(MEASURE_DIR)/bad_late_macro.tsv > $(MEASURE_DIR)/bad_clock.log; then \
		echo "clock_report.py passed a macro clock 100 ps late"; exit 1; \
	else grep FAIL $(MEASURE_DIR)/bad_clock.log; fi
	awk -F'\t' -v OFS='\t' 'NR == FNR { if ($$1 == "flop") { sum += $$4; count++ } next } \
		$$1 == "macro" && !done { $$4 = sum / count + 15; done = 1 } { print }' $< $< > $(MEASURE_DIR)/bad_macro_offset.tsv
	@if $(PYTHON) scripts/clock_report.py --def $(FLOW_BUILD)/final.def slow:func:$(MEASURE_DIR)/bad_macro_offset.tsv > $(MEASURE_DIR)/bad_offset.log \
		|| ! grep -q 'macro pins lie over' $(MEASURE_DIR)/bad_offset.log; then \
		echo "clock_report.py passed a macro clock 15 ps from the register mean"; exit 1; \
	else grep FAIL $(MEASURE_DIR)/bad_offset.log; fi
	awk -F'\t' '$$1 == "macro" && !done { done = 1; next } { print }' $< > $(MEASURE_DIR)/bad_missing_macro.tsv
	@if $(PYTHON) scripts/clock_report.py --def $(FLOW_BUILD)/final.def slow:func:$(MEASURE_DIR)/bad_missing_macro.tsv > $(MEASURE_DIR)/bad_missing.log \
		|| ! grep -q 'macro clock pins, expected' $(MEASURE_DIR)/bad_missing.log; then \
		echo "clock_report.py passed a tree that misses a macro clock pin"; exit 1; \
	else grep FAIL $(MEASURE_DIR)/bad_missing.log; fi
	awk -F'\t' -v OFS='\t' '$$1 == "flop" && !done { $$6 = 75; done = 1 } { print }' $(word 2,$^) > $(MEASURE_DIR)/bad_clock_slew.tsv
	@if $(PYTHON) scripts/clock_report.py --def $(FLOW_BUILD)/final.def --clock-slew-max $(CLOCK_SLEW_MAX) \
		typical:func:$(MEASURE_DIR)/bad_clock_slew.tsv \
		> $(MEASURE_DIR)/bad_slew.log || ! grep -q 'of slew' $(MEASURE_DIR)/bad_slew.log; then \
		echo "clock_report.py passed a register clock pin at 75 ps of slew"; exit 1; \
	else grep FAIL $(MEASURE_DIR)/bad_slew.log; fi
	awk -F'\t' -v OFS='\t' 'NR == FNR { if ($$1 == "flop") { sum += $$4; count++ } next } \
		$$1 == "macro" { $$4 = sum / count } { print }' $< $< > $(MEASURE_DIR)/bad_window_listed.tsv
	printf '%s\n' '$(LEVEL).clock.macro_window [slow 1 pin +12.4 ps]  every macro pin of this copy lies on the mean' \
		> $(MEASURE_DIR)/bad_window_pending
	@if $(PYTHON) scripts/clock_report.py --def $(FLOW_BUILD)/final.def --macros-only \
		--pending $(MEASURE_DIR)/bad_window_pending --key $(LEVEL).clock.macro_window \
		slow:func:$(MEASURE_DIR)/bad_window_listed.tsv > $(MEASURE_DIR)/bad_window.log \
		|| ! grep -q 'but at slow every pin lies within the macro window' $(MEASURE_DIR)/bad_window.log; then \
		echo "clock_report.py passed a pending row under which nothing fails"; exit 1; \
	else grep FAIL $(MEASURE_DIR)/bad_window.log; fi
	awk -F'\t' -v OFS='\t' 'NR == FNR { if ($$1 == "flop") { sum += $$4; count++ } next } \
		$$1 == "macro" { $$4 = sum / count + 40 } { print }' $< $< > $(MEASURE_DIR)/bad_window_far.tsv
	printf '%s\n' '$(LEVEL).clock.macro_window [slow 1 pin +12.4 ps]  one macro pin of the real table lay outside' \
		> $(MEASURE_DIR)/bad_far_pending
	@if $(PYTHON) scripts/clock_report.py --def $(FLOW_BUILD)/final.def --macros-only \
		--pending $(MEASURE_DIR)/bad_far_pending --key $(LEVEL).clock.macro_window \
		slow:func:$(MEASURE_DIR)/bad_window_far.tsv > $(MEASURE_DIR)/bad_far.log \
		|| ! grep -q "over $(LEVEL).clock.macro_window's slow 1 pin +12.4 ps" $(MEASURE_DIR)/bad_far.log; then \
		echo "clock_report.py passed every macro pin 40 ps late under a row of one pin at +12.4 ps"; exit 1; \
	else grep FAIL $(MEASURE_DIR)/bad_far.log; fi
	printf '%s\n' '$(LEVEL).clock.slew [typical 64.7 ps]  one register clock pin of the real table lay over the limit' \
		> $(MEASURE_DIR)/bad_slew_pending
	@if $(PYTHON) scripts/clock_report.py --def $(FLOW_BUILD)/final.def --clock-slew-max $(CLOCK_SLEW_MAX) \
		--pending $(MEASURE_DIR)/bad_slew_pending --key $(LEVEL).clock.macro_window --slew-key $(LEVEL).clock.slew \
		typical:func:$(MEASURE_DIR)/bad_clock_slew.tsv > $(MEASURE_DIR)/bad_slew_listed.log \
		|| ! grep -q "over $(LEVEL).clock.slew's typical 64.7 ps" $(MEASURE_DIR)/bad_slew_listed.log; then \
		echo "clock_report.py passed a clock pin at 75 ps of slew under a row of 64.7 ps"; exit 1; \
	else grep FAIL $(MEASURE_DIR)/bad_slew_listed.log; fi
	awk -F'\t' -v OFS='\t' '$$1 == "flop" && !done { $$4 += 100; done = 1 } { print }' $< > $(MEASURE_DIR)/bad_skew.tsv
	printf '%s\n' '$(LEVEL).clock.skew [slow 61.0 ps]  the real table lay 1 ps over the limit' > $(MEASURE_DIR)/bad_skew_pending
	@if $(PYTHON) scripts/clock_report.py --def $(FLOW_BUILD)/final.def \
		--pending $(MEASURE_DIR)/bad_skew_pending --key $(LEVEL).clock.macro_window --skew-key $(LEVEL).clock.skew \
		slow:func:$(MEASURE_DIR)/bad_skew.tsv > $(MEASURE_DIR)/bad_skew.log \
		|| ! grep -q "over $(LEVEL).clock.skew's slow 61.0 ps" $(MEASURE_DIR)/bad_skew.log; then \
		echo "clock_report.py passed a register clock pin 100 ps late under a skew row of 61.0 ps"; exit 1; \
	else grep FAIL $(MEASURE_DIR)/bad_skew.log; fi
	awk -F'\t' -v OFS='\t' 'NR == FNR { if ($$1 == "flop") { sum += $$4; count++ } next } \
		$$1 == "macro" { $$4 = sum / count + (moved++ ? 0 : 15) } { print }' $< $< > $(MEASURE_DIR)/bad_window_one.tsv
	awk -F'\t' -v OFS='\t' 'NR == FNR { if ($$1 == "flop") { sum += $$4; count++ } next } \
		$$1 == "macro" { $$4 = sum / count } { print }' $(word 2,$^) $(word 2,$^) > $(MEASURE_DIR)/bad_window_typical.tsv
	printf '%s\n' '$(LEVEL).clock.macro_window [slow 1 pin +15.5 ps, typical 1 pin +12.0 ps]  no typical pin is outside' \
		> $(MEASURE_DIR)/bad_stale_pending
	@if $(PYTHON) scripts/clock_report.py --def $(FLOW_BUILD)/final.def --macros-only \
		--pending $(MEASURE_DIR)/bad_stale_pending --key $(LEVEL).clock.macro_window \
		slow:func:$(MEASURE_DIR)/bad_window_one.tsv typical:func:$(MEASURE_DIR)/bad_window_typical.tsv \
		> $(MEASURE_DIR)/bad_stale.log \
		|| ! grep -q 'but at typical every pin lies within the macro window' $(MEASURE_DIR)/bad_stale.log; then \
		echo "clock_report.py passed a figure at a corner where every macro pin lies within the window"; exit 1; \
	else grep FAIL $(MEASURE_DIR)/bad_stale.log; fi
	printf '%s\n' '$(LEVEL).clock.macro_window  one macro pin of this copy lies outside' > $(MEASURE_DIR)/bad_bare_pending
	@if $(PYTHON) scripts/clock_report.py --def $(FLOW_BUILD)/final.def --macros-only \
		--pending $(MEASURE_DIR)/bad_bare_pending --key $(LEVEL).clock.macro_window \
		slow:func:$(MEASURE_DIR)/bad_window_one.tsv > $(MEASURE_DIR)/bad_bare.log \
		|| ! grep -q 'gives no figures' $(MEASURE_DIR)/bad_bare.log; then \
		echo "clock_report.py passed a pending row without figures"; exit 1; \
	else grep FAIL $(MEASURE_DIR)/bad_bare.log; fi
	@if $(PYTHON) scripts/area_report.py $(FLOW_BUILD)/final.def --outline $(FLOW_OUTLINE) \
		--hold-share-max 0.1 --slvt-share-max 0.1 \
		> $(MEASURE_DIR)/bad_area.log; then \
		echo "area_report.py passed shares over tightened limits"; exit 1; \
	else grep FAIL $(MEASURE_DIR)/bad_area.log; fi

# Every stage writes its DEF beside its database.
$(FLOW_BUILD)/%.def: $(FLOW_BUILD)/%.odb ;
