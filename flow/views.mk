# HAND-OFF VIEWS
# Every view comes from the final layout in FLOW_BUILD. Each timing corner is a session of its own, because a
# session with several corners loaded gives the fast model the slow clock-to-output delays.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_BAD_DIR ?= $(BUILD)/views-bad
VIEWS_CORNERS ?= slow fast typical
VIEWS_MODES := func shift
VIEWS_THREADS ?= 4
VIEWS_ODB ?= $(FLOW_BUILD)/final.odb
VIEWS_DEF ?= $(FLOW_BUILD)/final.def
VIEWS_GDS ?= $(FLOW_BUILD)/final.gds
VIEWS_SCRIPTS := flow/views.tcl flow/corners.tcl $(FLOW_COMMON)
VIEWS_SPEF ?= $(FLOW_BUILD)/final.spef

VIEWS_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pins.csv \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner)_latency.csv)
VIEWS_PIN_REFERENCE := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/port_reference/$(corner)_pin.csv)

.PHONY: views views-bad $(addprefix views-,$(VIEWS_CORNERS))

define views_session
	@mkdir -p $(VIEWS_DIR)
	@start=$$(date +%s); \
	$(1) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_SDC) VIEWS_THREADS=$(VIEWS_THREADS) \
		$(PNR) -exit -no_init flow/views.tcl > $(VIEWS_DIR)/$(2).log 2>&1; status=$$?; \
	echo "$(2): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(VIEWS_DIR)/times.log; \
	if [ $$status -ne 0 ]; then tail -20 $(VIEWS_DIR)/$(2).log; exit 1; fi
endef

# TIMING AND PARASITICS, ONE CORNER A SESSION
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_SCRIPTS) $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_SDC)
	$(call views_session,VIEWS_VIEW=timing VIEWS_CORNER=$*,timing_$*)

$(addprefix views-,$(VIEWS_CORNERS)): views-%: $(VIEWS_DIR)/$(TOP)_%.lib

# SIGN-OFF CONSTRAINTS, RESOLVED FOR EACH MODE
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_SCRIPTS) $(VIEWS_ODB) $(FLOW_SDC) $(VIEWS_DIR)/$(TOP)_slow.spef $(VIEWS_DIR)/$(TOP)_fast.spef
	$(call views_session,VIEWS_VIEW=sdc VIEWS_MODE=$*,sdc_$*)

# CLOCK LATENCY AT THE PORTS, ONE CORNER A SESSION
# The latency file comes with the ports' worst slacks as the hand-off SDC counts them. The same budgets counted
# from the clock pins are timed in a session of their own (port_reference/CORNER_pin.csv), for the record only.
$(VIEWS_DIR)/$(TOP)_%_latency.csv: $(VIEWS_SCRIPTS) $(VIEWS_ODB) $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_DIR)/$(TOP)_func.sdc \
		$(VIEWS_DIR)/$(TOP)_pins.csv
	$(call views_session,VIEWS_VIEW=latency VIEWS_CORNER=$* VIEWS_REFERENCE=register,latency_$*)

$(VIEWS_DIR)/port_reference/%_pin.csv: $(VIEWS_SCRIPTS) $(VIEWS_ODB) $(VIEWS_DIR)/$(TOP)_%.spef \
		$(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_pins.csv
	$(call views_session,VIEWS_VIEW=latency VIEWS_CORNER=$* VIEWS_REFERENCE=pin,port_pin_$*)

.PHONY: port-reference
port-reference: $(VIEWS_PIN_REFERENCE) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner)_latency.csv)
	@for corner in $(VIEWS_CORNERS); do \
		echo "$$corner, from the reference register:"; cat $(VIEWS_DIR)/port_reference/$${corner}_register.csv; \
		echo "$$corner, from the clock pins:"; cat $(VIEWS_DIR)/port_reference/$${corner}_pin.csv; \
	done

# LAYOUT AND NETLIST
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_SCRIPTS) $(VIEWS_ODB)
	$(call views_session,VIEWS_VIEW=abstract,abstract)

$(VIEWS_DIR)/$(TOP)_pins.csv: $(VIEWS_SCRIPTS) $(VIEWS_ODB)
	$(call views_session,VIEWS_VIEW=pins,pins)

$(VIEWS_DIR)/$(TOP).v: $(VIEWS_SCRIPTS) $(VIEWS_ODB)
	$(call views_session,VIEWS_VIEW=netlist,netlist)

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# CONSISTENCY
views: $(VIEWS_FILES) scripts/check_views.py $(VIEWS_DEF)
	@$(PYTHON) scripts/check_views.py $(VIEWS_DIR) --top $(TOP) --def $(VIEWS_DEF) --corners $(VIEWS_CORNERS) --design $(DESIGN_JSON) \
		> $(VIEWS_DIR)/check.log; status=$$?; cat $(VIEWS_DIR)/check.log; exit $$status

# The check must fail on a copy of the views whose LEF lacks one pin, on one whose slow and fast Liberty are
# swapped, on one whose functional SDC counts port delays from the clock pins, and on one whose pin order has
# lost its header.
views-bad: views
	rm -rf $(VIEWS_BAD_DIR)
	mkdir -p $(VIEWS_BAD_DIR)/missing_pin $(VIEWS_BAD_DIR)/swapped_corners $(VIEWS_BAD_DIR)/pin_reference \
		$(VIEWS_BAD_DIR)/unstamped
	for name in $(notdir $(VIEWS_FILES)); do \
		for case in missing_pin swapped_corners pin_reference unstamped; do \
			ln -s $(abspath $(VIEWS_DIR))/$$name $(VIEWS_BAD_DIR)/$$case/$$name; \
		done; \
	done
	rm $(VIEWS_BAD_DIR)/missing_pin/$(TOP).lef
	sed '/^  PIN scan_in\[3\]$$/,/^  END scan_in\[3\]$$/d' $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_BAD_DIR)/missing_pin/$(TOP).lef
	! grep -q 'PIN scan_in\[3\]' $(VIEWS_BAD_DIR)/missing_pin/$(TOP).lef
	ln -sf $(abspath $(VIEWS_DIR))/$(TOP)_fast.lib $(VIEWS_BAD_DIR)/swapped_corners/$(TOP)_slow.lib
	ln -sf $(abspath $(VIEWS_DIR))/$(TOP)_slow.lib $(VIEWS_BAD_DIR)/swapped_corners/$(TOP)_fast.lib
	rm $(VIEWS_BAD_DIR)/pin_reference/$(TOP)_func.sdc
	sed '0,/^set_output_delay .*-reference_pin/s/-reference_pin \[get_pins {[^}]*}\] //' $(VIEWS_DIR)/$(TOP)_func.sdc \
		> $(VIEWS_BAD_DIR)/pin_reference/$(TOP)_func.sdc
	! cmp -s $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_BAD_DIR)/pin_reference/$(TOP)_func.sdc
	rm $(VIEWS_BAD_DIR)/unstamped/$(TOP)_pins.csv
	sed '1d' $(VIEWS_DIR)/$(TOP)_pins.csv > $(VIEWS_BAD_DIR)/unstamped/$(TOP)_pins.csv
	@for case in missing_pin swapped_corners pin_reference unstamped; do \
		if $(PYTHON) scripts/check_views.py $(VIEWS_BAD_DIR)/$$case --top $(TOP) --def $(VIEWS_DEF) --corners $(VIEWS_CORNERS) --design $(DESIGN_JSON) \
			> $(VIEWS_BAD_DIR)/$$case.log; then \
			echo "check_views.py passed the $$case case"; exit 1; \
		else grep FAIL $(VIEWS_BAD_DIR)/$$case.log; fi; \
	done

# RELEASED VIEWS
# views/ holds the abstract views that chip integration reads. Sign-off's rebuilt check holds each equal to the
# one in VIEWS_DIR, so the copy is renewed only from a build of the commit that it is released with.
RELEASED_VIEWS := $(TOP).lef $(TOP)_pins.csv $(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).lib) \
	$(foreach mode,$(VIEWS_MODES),$(TOP)_$(mode).sdc)

.PHONY: release-views
# An ECO level's views keep the top's name inside and take the level's name in views/.
release-views: views
	mkdir -p views
	for name in $(RELEASED_VIEWS); do cp $(VIEWS_DIR)/$$name views/$(LEVEL)$${name#$(TOP)}; done

# POWER OF EACH MODE
# Estimates at TT for the integration notes: the functional mode with its clocks alone running (activity 0), and
# shift with every net toggling every other cycle (activity 0.5). Sign-off's figure for the workload stands apart.
VIEWS_POWER := $(VIEWS_DIR)/power/func_0.rpt $(VIEWS_DIR)/power/shift_0.5.rpt

.PHONY: power-modes
power-modes: $(VIEWS_POWER)
	@for report in $^; do head -1 $$report; grep -E '^(Sequential|Combinational|Clock|Macro|Pad|Total)' $$report; done

$(VIEWS_DIR)/power/func_0.rpt: $(VIEWS_SCRIPTS) $(VIEWS_ODB) $(VIEWS_SPEF)
	$(call views_session,VIEWS_VIEW=power VIEWS_CORNER=typical VIEWS_MODE=func VIEWS_ACTIVITY=0,power_func)

$(VIEWS_DIR)/power/shift_0.5.rpt: $(VIEWS_SCRIPTS) $(VIEWS_ODB) $(VIEWS_SPEF)
	$(call views_session,VIEWS_VIEW=power VIEWS_CORNER=typical VIEWS_MODE=shift VIEWS_ACTIVITY=0.5,power_shift)
