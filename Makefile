# jobfish-rbu: RTL to GDS of the speculation and rollback unit
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
.DEFAULT_GOAL := help

# LEVELS
# LEVEL picks the level that a target builds: rbu, the eight-lane block, or rbu10, the ten-lane configuration. Each
# level has its own design file, outline, supply feed, settings, build folder and views, so that a build of one
# never rewrites a file of the other. A level named BASE_eco1 is the functional ECO eco1 on BASE's released routed
# database: it takes BASE's outline, settings and supply feed, and has its own design file, build folder and views.
# rbu_lp, the derivative with gated macro clocks, is rbu's RTL with eco1's patches and its own (lp/), laid out
# afresh on rbu's outline, floorplan and supply feed, with its own clock tree, routing and repair stages.
# rbu_fast, the faster speed grade, is rbu_lp implemented again with clk at the period that fast/fast.mk gives:
# rbu_lp's patches, models, settings and stages, then its own (fast/), in its own build folder.
# rbu_a0, the base revision with spare cells, is rbu_lp laid out again with its own patch (a0/) and a spare cell
# stage. rbu_a1 is the metal-only ECO a1 on rbu_a0's final database: rbu_a0's sources with eco/a1's patches, and
# only wires changed.
LEVEL ?= rbu
LEVELS := rbu rbu10 rbu_eco1 rbu10_eco1 rbu_lp rbu_fast rbu_a0 rbu_a1
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS), not $(LEVEL))
endif
ECO := $(if $(filter %_eco1,$(LEVEL)),eco1,$(if $(filter rbu_a1,$(LEVEL)),a1))
METAL_ECO := $(filter a1,$(ECO))
DERIVATIVE := $(if $(filter rbu_lp,$(LEVEL)),lp,$(if $(filter rbu_fast,$(LEVEL)),fast,$(if $(filter rbu_a0,$(LEVEL)),a0)))
# The folders whose patches and models a level takes after eco1's, in order.
DERIVATIVE_DIRS := $(if $(filter fast,$(DERIVATIVE)),lp fast,$(if $(filter a0,$(DERIVATIVE))$(METAL_ECO),lp a0,$(DERIVATIVE)))
BASE_LEVEL := $(if $(METAL_ECO),rbu_a0,$(patsubst %_a0,%,$(patsubst %_fast,%,$(patsubst %_lp,%,$(LEVEL:_eco1=)))))
TOP := $(if $(METAL_ECO),rbu,$(BASE_LEVEL))
ifeq ($(BASE_LEVEL),rbu)
BASE_BUILD := build
BASE_DESIGN_JSON := design.json
BASE_SUFFIX :=
THREADS ?= 8
else ifeq ($(BASE_LEVEL),rbu_a0)
# A metal revision keeps its base's outline, feed and settings, which are rbu's.
BASE_BUILD := build/rbu_a0
BASE_DESIGN_JSON := designs/rbu_a0.json
BASE_SUFFIX :=
THREADS ?= 8
else
BASE_BUILD := build/$(BASE_LEVEL)
BASE_DESIGN_JSON := designs/$(BASE_LEVEL).json
BASE_SUFFIX := _$(BASE_LEVEL)
THREADS ?= 6
endif
ifeq ($(ECO)$(DERIVATIVE),)
BUILD := $(BASE_BUILD)
DESIGN_JSON := $(BASE_DESIGN_JSON)
LEVEL_SUFFIX := $(BASE_SUFFIX)
else
BUILD := build/$(LEVEL)
DESIGN_JSON := designs/$(LEVEL).json
LEVEL_SUFFIX := _$(LEVEL)
endif
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
FLOW_OUTLINE := flow/outline$(BASE_SUFFIX).tcl
# A derivative of rbu has one settings file of its own on top of the common ones. rbu_fast's sources rbu_lp's
# first, which FLOW_SETTINGS_SOURCED names so that the stages and the floorplan check read it too.
FLOW_LEVEL_SETTINGS := $(if $(DERIVATIVE),$(DERIVATIVE)/settings.tcl,$(if $(METAL_ECO),a0/settings.tcl,$(wildcard flow/settings$(BASE_SUFFIX).tcl)))
FLOW_SETTINGS_SOURCED := $(if $(filter fast a0,$(DERIVATIVE))$(METAL_ECO),lp/settings.tcl)
BUMPS_FILE := signoff/bumps$(BASE_SUFFIX).toml
export LEVEL TOP

include fast/fast.mk
include a0/a0.mk
include eco/eco.mk

include tools/tools.mk
include tools/scan_sim.mk
include tools/reset_sim.mk
include tools/breach_sim.mk
include constraints/constraints.mk
include flow/flow.mk
include eco/eco_flow.mk
include lp/lp.mk
include fast/stages.mk
include lp/power.mk
include flow/views.mk
include tb/tb.mk
include model/model.mk
include formal/formal.mk

.PHONY: help function quality early model-tests flow-eq check-route check-route-bad correlation correlation-bad ci signoff \
	check-final check-root-bad bumps release integration-tables integration-tables-check integration-tables-bad

help:
	@echo "make bench        testbench runs on the RTL"
	@echo "make bench-lanes  workload, rollback and full-log runs of rbu at 6 lanes"
	@echo "make status-latency  each status event's STATUS cycle and IRQ_STATUS and irq edges beside the interface's"
	@echo "make bench-status-shifts  run registers with each status expectation a cycle or edge off, which must fail"
	@echo "make bench-periods  runs reset and registers at 709, 667, 625, 600 and 500 ps"
	@echo "make breach-count  PROTOCOL_ERRORS against the resolve and image breaches driven into the sequencer"
	@echo "make breach-count-bad  the breach count with a one-bit pending image error, which must fail"
	@echo "make model        protocol models (outside CI)"
	@echo "make proofs       proofs of the AHB mutants that the bench cannot tell apart"
	@echo "make synth        synthesis"
	@echo "make flow         floorplan to placement, with the floorplan check"
	@echo "make flow-final   through routing and fill; make flow-gds merges the GDS"
	@echo "make measure      clock and area figures on the final layout"
	@echo "make scan-sim     scan shift simulation of the routed netlist"
	@echo "make reset-sim    four-state reset simulation of the RTL and the synthesized netlist"
	@echo "make views        hand-off views in BUILD/views, with their consistency check"
	@echo "make integration-tables  pin, latency, layer and scan tables of doc/integration.rst from a build"
	@echo "make eq           equivalence of the synthesized netlist with the RTL"
	@echo "make signoff      every stage, the project's own checks and the sign-off"
	@echo "make release      make signoff with the sign-off at its release bars"
	@echo "make release-views  copy the released views from BUILD/views into views/"
	@echo "make ci           what CI runs, for both levels"
	@echo "make eco-src      the ECO's patched RTL and bench in BUILD/src (ECO levels)"
	@echo "make spare-report  spare cells by type, region and clock, and the shares with and without them (rbu_a0)"
	@echo "make check-spares-bad  the spare checks on faulty copies of the final layout, each of which must fail (rbu_a0)"
	@echo "make eco-bench-released  the ECO's run reset on the released RTL, which must fail (ECO levels)"
	@echo "make eco-check    one reading a session of an ECO stage, scan enable free and held (ECO levels)"
	@echo "make metal-eco-proof  the metal revision's patched base netlist against its reference (rbu_a1)"
	@echo "make metal-eco-record  the metal revision's record: connections, spares, changed layers, new paths (rbu_a1)"
	@echo "make reset-sim-final  four-state reset simulation of the final netlist"
	@echo "Each target builds the level that LEVEL names: rbu (the default, 8 lanes), rbu10 (10 lanes), the"
	@echo "functional ECO eco1 on either (rbu_eco1, rbu10_eco1), the derivatives rbu_lp and rbu_fast, the base"
	@echo "revision rbu_a0 with spare cells, or its metal revision rbu_a1."
	@echo "BUILD is build for rbu and build/LEVEL for every other level."

# SIGN-OFF GROUPS RUN IN CI
function: $(ECO_SOURCES)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-function

quality: $(ECO_SOURCES)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only coverage,mutants --out $(BUILD)/signoff-quality

# An ECO level has no placement stage of its own: its early check reads the patched database before repair.
EARLY_DEF := $(FLOW_BUILD)/$(if $(METAL_ECO),metal_eco_patch,$(if $(ECO),eco_patch,6_place)).def

early: $(EARLY_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(EARLY_DEF) --out $(BUILD)/signoff-early

model-tests:
	$(PYTHON) -m pytest -q tests

# The routed netlist against the RTL.
flow-eq: $(FLOW_BUILD)/final.odb
	$(MAKE) eq EQ_NETLIST=$(FLOW_BUILD)/final.v EQ_DIR=$(BUILD)/eq-final EQ_HINTS=none

ROUTE_STAGES := $(if $(METAL_ECO),metal_eco_patch metal_eco_timing,$(if $(ECO),eco_patch eco_hold eco_setup,$(if $(DERIVATIVE),8_2_route 8_3_hold_func 8_3_hold_shift 8_3_limits \
	$(if $(filter fast,$(DERIVATIVE)),8_3_pads 8_3_pads_hold) 8_4_setup 8_4_eco,8_2_route 8_3_eco 8_4_eco)))

check-route: $(FLOW_BUILD)/9_final.rpt
	$(PYTHON) scripts/check_route.py $(FLOW_BUILD) signoff/pending --stages $(ROUTE_STAGES) --level $(LEVEL)

# The route check must fail on a copy of the final report with a fast-corner hold slack made negative, and on one
# with the functional mode's fast hold slack at -5 ps under a pending row of -1.0 ps.
check-route-bad: $(FLOW_BUILD)/9_final.rpt
	mkdir -p $(FLOW_BUILD)/bad/route
	cp $(FLOW_BUILD)/$(firstword $(ROUTE_STAGES))_drc.rpt $(FLOW_BUILD)/bad/route/
	for stage in $(wordlist 2,$(words $(ROUTE_STAGES)),$(ROUTE_STAGES)); do \
		cp $(FLOW_BUILD)/$$stage.rpt $(FLOW_BUILD)/bad/route/; \
		if [ -f $(FLOW_BUILD)/$${stage}_drc.rpt ]; then cp $(FLOW_BUILD)/$${stage}_drc.rpt $(FLOW_BUILD)/bad/route/; fi; \
	done
	sed -E 's/(fast setup [^,]*, hold )([0-9])/\1-\2/' $(FLOW_BUILD)/9_final.rpt > $(FLOW_BUILD)/bad/route/9_final.rpt
	@if $(PYTHON) scripts/check_route.py $(FLOW_BUILD)/bad/route signoff/pending --stages $(ROUTE_STAGES) --level $(LEVEL) \
		> $(FLOW_BUILD)/bad/route/check.log; then \
		echo "check_route.py passed a negative hold slack"; exit 1; \
	else grep FAIL $(FLOW_BUILD)/bad/route/check.log; fi
	sed -E 's/^(routed, func: .*fast setup [^,]*, hold )-?[0-9.]+/\1-5.0/' $(FLOW_BUILD)/9_final.rpt \
		> $(FLOW_BUILD)/bad/route/9_final.rpt
	grep -v '^$(LEVEL)\.route\.hold\.func\.fast ' signoff/pending > $(FLOW_BUILD)/bad/route/pending
	printf '%s\n' '$(LEVEL).route.hold.func.fast [-1.0 ps]  the real report read -1.0 ps' >> $(FLOW_BUILD)/bad/route/pending
	@if $(PYTHON) scripts/check_route.py $(FLOW_BUILD)/bad/route $(FLOW_BUILD)/bad/route/pending --stages $(ROUTE_STAGES) \
		--level $(LEVEL) > $(FLOW_BUILD)/bad/route/check_listed.log \
		|| ! grep -q "$(LEVEL).route.hold.func.fast -5.0 ps, below its row's -1.0 ps" $(FLOW_BUILD)/bad/route/check_listed.log; then \
		echo "check_route.py passed a hold slack of -5 ps under a row of -1.0 ps"; exit 1; \
	else grep FAIL $(FLOW_BUILD)/bad/route/check_listed.log; fi

# FLOW AGAINST SIGN-OFF
# The flow's slack at sign-off's 20 worst setup and hold endpoints of the main mode. The check must fail on a
# copy of the flow's endpoints with the worst hold slack raised by 1 ps, and on one with it raised by 20 ps under a
# pending row of 0.60 ps in hold.
SIGNOFF_OUT ?= build/signoff/$(LEVEL)

correlation: $(FLOW_BUILD)/9_final.rpt
	mkdir -p $(MEASURE_DIR)
	set -o pipefail; $(PYTHON) scripts/correlation.py $(FLOW_BUILD)/9_final_endpoints.tsv $(SIGNOFF_OUT)/timing/func \
		--pending signoff/pending --key $(LEVEL).correlation | tee $(MEASURE_DIR)/correlation.rpt

correlation-bad: $(FLOW_BUILD)/9_final.rpt
	mkdir -p $(FLOW_BUILD)/bad
	awk -F'\t' -v OFS='\t' 'NR > 1 && $$1 == "hold" && !done { $$4 += 1; done = 1 } { print }' \
		$(FLOW_BUILD)/9_final_endpoints.tsv > $(FLOW_BUILD)/bad/endpoints.tsv
	@if $(PYTHON) scripts/correlation.py $(FLOW_BUILD)/bad/endpoints.tsv $(SIGNOFF_OUT)/timing/func \
		> $(FLOW_BUILD)/bad/correlation.log; then \
		echo "correlation.py passed a hold slack 1 ps off"; exit 1; \
	else grep FAIL $(FLOW_BUILD)/bad/correlation.log; fi
	awk -F'\t' -v OFS='\t' 'NR > 1 && $$1 == "hold" && !done { $$4 += 20; done = 1 } { print }' \
		$(FLOW_BUILD)/9_final_endpoints.tsv > $(FLOW_BUILD)/bad/endpoints_far.tsv
	printf '%s\n' '$(LEVEL).correlation [hold 0.60 ps]  the flow read hold 0.60 ps above sign-off' \
		> $(FLOW_BUILD)/bad/correlation_pending
	@if $(PYTHON) scripts/correlation.py $(FLOW_BUILD)/bad/endpoints_far.tsv $(SIGNOFF_OUT)/timing/func \
		--pending $(FLOW_BUILD)/bad/correlation_pending --key $(LEVEL).correlation > $(FLOW_BUILD)/bad/correlation_far.log \
		|| ! grep -q "over $(LEVEL).correlation's hold 0.60 ps" $(FLOW_BUILD)/bad/correlation_far.log; then \
		echo "correlation.py passed a hold gap of 20 ps under a row of 0.60 ps"; exit 1; \
	else grep FAIL $(FLOW_BUILD)/bad/correlation_far.log; fi

# CONTINUOUS INTEGRATION
# The checks that need no level run first. Four chains then run side by side, each into its own log: rbu and its
# ECO at 8 threads, rbu10 and its ECO at 6, the derivatives rbu_lp and rbu_fast at 8, and the base revision rbu_a0
# with its metal revision rbu_a1 at 8. rbu10's coverage and mutants need only its sources, and run at the end of the
# derivatives' chain. Once all have ended, the time of every step comes first, then the last lines of a chain that
# failed, and then the logs whole, so that a failure shows at the head of the output. An ECO level's chain needs its
# base level's routed database, which the chain's first level builds; the derivatives build their own. Coverage and
# mutants of the derivatives and revisions run in make signoff only.
CI_LEVEL_STEPS = function bench \
	$(if $(filter rbu,$(LEVEL)),bench-lanes status-latency bench-status-shifts bench-periods breach-count breach-count-bad) \
	quality \
	synth reset-sim reset-sim-bad \
	flow-final check-final check-floorplan-bad check-root-bad check-route check-route-bad scan-sim scan-sim-bad \
	early flow-eq $(if $(filter rbu10,$(LEVEL)),log-rules log-rules-bad)
CI_ECO_STEPS = eco-src function bench $(if $(filter rbu_eco1,$(LEVEL)),bench-periods) eco-bench-released synth \
	flow-final check-final check-route scan-sim reset-sim reset-sim-final early flow-eq
CI_DERIVATIVE_STEPS = eco-src function bench synth reset-sim flow-final check-final check-route check-route-bad scan-sim \
	early flow-eq $(if $(wildcard $(DERIVATIVE)/bench_misses.tsv),bench-misses-bad) \
	$(if $(filter fast,$(DERIVATIVE)),fast-sdc-check fast-sdc-bad) $(if $(filter a0,$(DERIVATIVE)),$(CI_SPARE_STEPS))
CI_METAL_ECO_STEPS = eco-src function bench eco-bench-released synth reset-sim $(CI_METAL_FLOW_STEPS)
# CI_ONLY keeps the named steps of a level and CI_SKIP drops them, so that a step can run in another chain.
CI_ONLY ?=
CI_SKIP ?=
CI_STEPS = $(filter-out $(CI_SKIP),$(if $(CI_ONLY),$(filter $(CI_ONLY),$(CI_ALL_STEPS)),$(CI_ALL_STEPS)))
CI_ALL_STEPS = $(if $(METAL_ECO),$(CI_METAL_ECO_STEPS),$(if $(ECO),$(CI_ECO_STEPS),$(if $(DERIVATIVE),$(CI_DERIVATIVE_STEPS),$(CI_LEVEL_STEPS))))
CI_TAIL ?= 60

.PHONY: ci-level

ci:
	@$(MAKE) -s --no-print-directory model-tests
	@$(MAKE) -s --no-print-directory proofs
	@mkdir -p build/rbu10 build/rbu_lp build/rbu_a0; status=0; \
	{ $(MAKE) --no-print-directory ci-level LEVEL=rbu && $(MAKE) --no-print-directory ci-level LEVEL=rbu_eco1; } \
		> build/ci.log 2>&1 & rbu=$$!; \
	{ $(MAKE) --no-print-directory ci-level LEVEL=rbu10 CI_SKIP=quality \
		&& $(MAKE) --no-print-directory ci-level LEVEL=rbu10_eco1; } \
		> build/rbu10/ci.log 2>&1 & rbu10=$$!; \
	{ $(MAKE) --no-print-directory ci-level LEVEL=rbu_lp && $(MAKE) --no-print-directory ci-level LEVEL=rbu_fast \
		&& $(MAKE) --no-print-directory ci-level LEVEL=rbu10 CI_ONLY=quality; } \
		> build/rbu_lp/ci.log 2>&1 & derivatives=$$!; \
	{ $(MAKE) --no-print-directory ci-level LEVEL=rbu_a0 && $(MAKE) --no-print-directory ci-level LEVEL=rbu_a1; } \
		> build/rbu_a0/ci.log 2>&1 & revisions=$$!; \
	failed=; wait $$rbu || failed=build/ci.log; wait $$rbu10 || failed="$$failed build/rbu10/ci.log"; \
	wait $$derivatives || failed="$$failed build/rbu_lp/ci.log"; wait $$revisions || failed="$$failed build/rbu_a0/ci.log"; \
	echo "=== steps"; grep -h '^ci-step' build/ci.log build/rbu10/ci.log build/rbu_lp/ci.log build/rbu_a0/ci.log; \
	for log in $$failed; do status=1; echo "=== last $(CI_TAIL) lines of $$log"; tail -n $(CI_TAIL) $$log; done; \
	echo "=== rbu, rbu_eco1"; cat build/ci.log; echo "=== rbu10, rbu10_eco1"; cat build/rbu10/ci.log; \
	echo "=== rbu_lp, rbu_fast"; cat build/rbu_lp/ci.log; echo "=== rbu_a0, rbu_a1"; cat build/rbu_a0/ci.log; \
	echo "=== CI $$([ $$status = 0 ] && echo PASS || echo FAIL)"; exit $$status

ci-level:
	@for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$step || { echo "ci-step $(LEVEL) $$step FAILED after $$(( $$(date +%s) - start )) s"; exit 1; }; \
		echo "ci-step $(LEVEL) $$step $$(( $$(date +%s) - start )) s"; \
	done

# SUPPLY FEED POINTS
# Sign-off's feed points come from the bump list of the IR stage; the generated file is committed.
bumps: $(FLOW_BUILD)/ir.rpt scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py --vdd $(FLOW_BUILD)/ir_VDD.vsrc --vss $(FLOW_BUILD)/ir_VSS.vsrc \
		--output $(BUMPS_FILE)

# INTEGRATION TABLES
# The generated tables of doc/integration.rst. The inputs are not make prerequisites, so that the target can read
# another build's files without trying to rebuild them. The script fails on a missing one.
INTEGRATION_VIEWS ?= $(VIEWS_DIR)
INTEGRATION_PINS ?= $(INTEGRATION_VIEWS)/$(TOP)_pins.csv
INTEGRATION_LATENCY ?= SS=$(INTEGRATION_VIEWS)/$(TOP)_slow_latency.csv TT=$(INTEGRATION_VIEWS)/$(TOP)_typical_latency.csv \
	FF=$(INTEGRATION_VIEWS)/$(TOP)_fast_latency.csv
INTEGRATION_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
INTEGRATION_LEF ?= $(INTEGRATION_VIEWS)/$(TOP).lef
INTEGRATION_RUN ?=
INTEGRATION_TABLES ?= doc/integration_tables$(LEVEL_SUFFIX).rst
INTEGRATION_BAD_DIR ?= $(BUILD)/integration-bad

integration-tables: scripts/integration_tables.py
	$(PYTHON) scripts/integration_tables.py --pins $(INTEGRATION_PINS) --latency $(INTEGRATION_LATENCY) \
		--chains $(INTEGRATION_CHAINS) --lef $(INTEGRATION_LEF) --run "$(INTEGRATION_RUN)" --output $(INTEGRATION_TABLES)

# The committed tables against those of this build, all but the generated header line.
integration-tables-check: scripts/integration_tables.py
	mkdir -p $(INTEGRATION_BAD_DIR)
	$(MAKE) --no-print-directory integration-tables INTEGRATION_TABLES=$(INTEGRATION_BAD_DIR)/rebuilt_tables.rst
	@if diff <(tail -n +2 $(INTEGRATION_TABLES)) <(tail -n +2 $(INTEGRATION_BAD_DIR)/rebuilt_tables.rst) \
		> $(INTEGRATION_BAD_DIR)/tables.diff; then echo "PASS integration tables: equal to this build's"; \
	else head -20 $(INTEGRATION_BAD_DIR)/tables.diff; echo "FAIL integration tables: differ from this build's"; exit 1; fi

# The generator must fail on a copy of the pin order whose first pin stands on an unknown side.
integration-tables-bad: scripts/integration_tables.py
	rm -rf $(INTEGRATION_BAD_DIR)
	mkdir -p $(INTEGRATION_BAD_DIR)
	awk -F, -v OFS=, '/^#/ { print; next } !header { header = 1; print; next } !done { $$3 = "top"; done = 1 } { print }' \
		$(INTEGRATION_PINS) > $(INTEGRATION_BAD_DIR)/rbu_pins.csv
	grep -q '^[^,]*,[^,]*,top,' $(INTEGRATION_BAD_DIR)/rbu_pins.csv
	@if $(PYTHON) scripts/integration_tables.py --pins $(INTEGRATION_BAD_DIR)/rbu_pins.csv --latency $(INTEGRATION_LATENCY) \
		--chains $(INTEGRATION_CHAINS) --lef $(INTEGRATION_LEF) --output $(INTEGRATION_BAD_DIR)/integration_tables.rst \
		> $(INTEGRATION_BAD_DIR)/check.log 2>&1; then \
		echo "integration_tables.py passed a pin on an unknown side"; exit 1; \
	elif ! grep "unknown side 'top'" $(INTEGRATION_BAD_DIR)/check.log; then \
		echo "integration_tables.py failed for another reason:"; cat $(INTEGRATION_BAD_DIR)/check.log; exit 1; \
	fi

check-final: $(FLOW_BUILD)/final.odb
	$(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/final.def --outline $(FLOW_OUTLINE) $(FLOORPLAN_SETTINGS) --clock-root

# The floorplan check must fail on a copy of the final layout with the clock root moved to the die centre.
check-root-bad: $(FLOW_BUILD)/final.odb
	mkdir -p $(FLOW_BUILD)/bad
	centre=$$(awk '/^DIEAREA / { printf "%d %d", ($$3 + $$7) / 2, ($$4 + $$8) / 2; exit }' $(FLOW_BUILD)/final.def) && \
	test -n "$$centre" && \
	awk -v centre="$$centre" '/^    - clock_root / && !done { sub(/\( [0-9]+ [0-9]+ \)/, "( " centre " )"); done = 1 } { print }' \
		$(FLOW_BUILD)/final.def > $(FLOW_BUILD)/bad/moved_root.def && \
	grep -q "^    - clock_root .*( $$centre )" $(FLOW_BUILD)/bad/moved_root.def
	@if $(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/bad/moved_root.def --outline $(FLOW_OUTLINE) \
		$(FLOORPLAN_SETTINGS) --clock-root > $(FLOW_BUILD)/bad/moved_root.log; then \
		echo "check_floorplan.py passed a clock root on the log field"; exit 1; \
	else grep FAIL $(FLOW_BUILD)/bad/moved_root.log; fi

# SIGN-OFF
# Every stage from the sources, the project's own checks, then the sign-off in both modes at every corner.
# The comparison of the flow with sign-off, and a derivative's macro power, read the sign-off's reports after it.
# Each check runs even when one before it failed; the target fails if any did.
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS := check-final check-floorplan-bad check-root-bad check-route check-route-bad measure measure-bad \
	scan-sim scan-sim-bad reset-sim reset-sim-bad views views-bad integration-tables-check integration-tables-bad bench \
	$(if $(ECO),reset-sim-final eco-bench-released) $(if $(DERIVATIVE),reset-sim-final) $(CI_SPARE_STEPS)

signoff:
	$(MAKE) synth
	$(MAKE) flow-final flow-gds
	@failed=; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	for check in correlation correlation-bad $(if $(DERIVATIVE),macro-power macro-power-bad); do \
		$(MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check ran; the sign-off's verdict is in $(SIGNOFF_OUT)/report.json"

# RELEASE
# One whole make signoff with the sign-off at its release bars, where nothing may be open. The verdict line is
# read as well, so that an open item fails the release even where the sign-off exits 0.
release:
	$(MAKE) signoff SIGNOFF_FLAGS="$(strip $(SIGNOFF_FLAGS) --release)"
	@verdict=$$($(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		print(report["verdict"], "release" if report["release"] is True else "not-release")' $(SIGNOFF_OUT)/report.json); \
	echo "release verdict: $$verdict"; \
	[ "$$verdict" = "PASS release" ]
