# TOOLS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQCHECK ?= eqcheck
export SYNTH EQCHECK

TOP ?= rbu
BUILD ?= build
DESIGN_JSON ?= design.json
THREADS ?= 8

# Sources as design.json lists them
design_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGN_JSON) $(1))
RTL_FILES = $(if $(wildcard $(DESIGN_JSON)),$(call design_field,files))
RTL_INCLUDE = $(if $(wildcard $(DESIGN_JSON)),$(call design_field,inc))

# SYNTHESIS
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_SDC ?= constraints/rbu.sdc
SYNTH_PARAMETERS ?=
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_SDC) $(DESIGN_JSON) $(RTL_FILES)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl -top $(TOP) -out $(SYNTH_DIR) -sdc $(SYNTH_SDC) \
	    -threads $(THREADS) $(addprefix -include ,$(RTL_INCLUDE)) $(addprefix -parameter ,$(SYNTH_PARAMETERS)) \
	    $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E '^Note: \[FLOW-04[0-6]\]' $(SYNTH_DIR)/synth.log || true

# The ends of the accepted lane range, synthesized for the record only; the block is built at the default.
.PHONY: synth-lanes
synth-lanes:
	for lanes in 6 10; do \
	    $(MAKE) --no-print-directory synth SYNTH_DIR=$(BUILD)/synth-lanes$$lanes SYNTH_PARAMETERS=LANES=$$lanes || exit 1; \
	    grep -m 1 -E '^Note: \[FLOW-04[0-6]\]' $(BUILD)/synth-lanes$$lanes/synth.log || true; \
	done

# EQUIVALENCE
# Against the synthesized netlist by default; for a layout netlist give EQ_NETLIST and EQ_DIR. The synthesis
# stages can guide the search (EQ_HINTS=build/synth/stages), but with them the checker reported a difference on
# rbu that its own witness does not show, where the search without them ends in a checked proof.
EQ_DIR ?= $(BUILD)/eq
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_HINTS ?= none
EQ_BUDGET_S ?= 3600

.PHONY: eq
eq: $(EQ_NETLIST)
	mkdir -p $(EQ_DIR)
	EQ_TOP=$(TOP) EQ_THREADS=$(THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S) EQ_INCLUDE="$(RTL_INCLUDE)" \
	    tools/eqcheck/run.sh $(EQ_NETLIST) $(EQ_DIR) $(EQ_HINTS) $(RTL_FILES) > $(EQ_DIR)/run.log 2>&1 \
	    || (grep -E 'Verdict|run.sh' $(EQ_DIR)/run.log; exit 1)
	grep -E 'Verdict' $(EQ_DIR)/run.log

# Two gate netlists of the top against each other, registers free: $(EQ_NETLISTS) GOLDEN CANDIDATE FOLDER exits 0
# only on a proof.
EQ_NETLISTS_SCRIPT := tools/eqcheck/run_netlists.sh
EQ_NETLISTS = EQ_TOP=$(TOP) EQ_THREADS=$(THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S) $(EQ_NETLISTS_SCRIPT)

# PRESENCE
# CI stops here, not halfway through the flow, when the machine lacks a tool.
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQCHECK); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
