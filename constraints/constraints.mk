# CONSTRAINTS FOR THE TIMING VIEWS
# The views of each corner are written without the port drivers, which name the slow library and would count
# into every arc of the model.
VIEWS_SDC = $(BUILD)/views/$(TOP).sdc

.PHONY: views-sdc
views-sdc: $(VIEWS_SDC)

# FLOW_SDC is set here only where a level has constraints of its own (fast/fast.mk); flow/flow.mk gives the
# others constraints/rbu.sdc later, after this rule is read.
$(VIEWS_SDC): $(or $(FLOW_SDC),constraints/rbu.sdc)
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	! grep -q set_driving_cell $@
